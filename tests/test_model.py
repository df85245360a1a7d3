import filecmp
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
import xsfe_encode as encode
import xsfe_model as model
from xsfe_encode import Fault, PictureConfig


def good(seed, **options):
    settings = dict(width=128, height=4, nlx=5, slice_height=1, seed=seed)
    settings.update(options)
    return encode.encode(PictureConfig(**settings))


def decode_all(*pictures):
    data = []
    for picture in pictures:
        data += model.beats_from_bytes(picture.data)
    return model.decode(data)


def assert_round_trip(picture, precincts):
    assert len(precincts) == len(picture.precincts)
    for encoded, decoded in zip(picture.precincts, precincts):
        assert not decoded.droppable
        coefficients = decoded.coefficients
        for band, values in enumerate(encoded.coefficients):
            if values is None:
                assert band not in coefficients, (encoded.index, band)
                continue
            assert coefficients[band] == [int(value) for value in values], (encoded.index, band)
        for job in decoded.jobs:
            assert job.overrun is None
            for band in job.bands:
                assert job.counts[band] == [int(count) for count in encoded.counts[band]]


def good_precincts(result):
    return [precinct for precinct in result.precincts if not precinct.droppable]


# hand-assembled codestream

# the mode byte 0x80 is D = 2 in band 0 (significance coding), 0xc0 is D = 3 (prediction and significance), and
# the second precinct's first count word 0x0100 codes u = 1 for group 7, one below its predictor of 3
def hand_codestream(first_modes="80", height=4):
    main = bytes.fromhex(
        "ff10"
        "ff12001a" "00000000" "0000" "0000" "0040" f"{height:04x}" "0000" "0002"
        "01" "04" "08" "14" "84" "00" "11" "04"
        "ff1300040c11"
        "ff14000a" "0200" "0001" "0002" "0003"
        "ff2000040000")
    packets = bytes.fromhex("000100100100" "0180" "9a" "40") \
        + bytes.fromhex("8000002000" "33333332") \
        + bytes.fromhex("0001001001" "8000" "80" "80") \
        + bytes.fromhex("0000000800" "00")
    first = bytes.fromhex("000024" "03" "00" + first_modes) + packets + bytes(2)
    second_packets = bytes.fromhex("000100100100" "0100" "90" "40") + packets[10:]
    if height % 2:
        second_packets = second_packets[:19]
    second = len(second_packets).to_bytes(3, "big") + bytes.fromhex("03" "00" "c0") + second_packets
    return main + first + second + bytes.fromhex("ff11")


def test_hand_codestream():
    result = model.decode_bytes(hand_codestream())
    assert result.status == 0 and len(result.precincts) == 2
    for number, precinct in enumerate(result.precincts):
        tags = []
        for packet, base in enumerate((0x0008, 0x0099, 0x011A, 0x019B)):
            tags.append([base | (number << 9) | (0x1800 if group == 7 else 0) for group in range(8)])
        data = [[0] * 8 for _ in range(4)]
        data[0][7] = (0x0004_8002_0000_0006, 0x8002_0000_0000_0002)[number]
        data[2][0] = 0x8008
        for packet, job in enumerate(precinct.jobs):
            assert [tag for tag, _ in job.groups] == tags[packet]
            assert [value for _, value in job.groups] == data[packet]
    assert result.precincts[1].jobs[0].counts[0] == [1] * 7 + [2]
    assert result.precincts[0].jobs[1].counts[1] == [3] * 8


def test_hand_codestream_reads_bit_0_as_prediction():
    result = model.decode_bytes(hand_codestream(first_modes="40"))
    assert result.status == model.HEADER and result.drops == 1
    assert all(not job.groups for precinct in result.precincts for job in precinct.jobs)


def test_hand_codestream_of_odd_height():
    result = model.decode_bytes(hand_codestream(height=3))
    assert result.status == 0 and result.drops == 0 and not result.notes
    assert [[job.packet for job in precinct.jobs] for precinct in result.precincts] == [[0, 1, 2, 3], [0, 1]]
    assert result.precincts[1].jobs[0].groups == model.decode_bytes(hand_codestream()).precincts[1].jobs[0].groups


def test_band_sizes():
    assert model.band_groups(2048, 5) == [16, 16, 32, 64, 128, 256, 256, 256]
    assert model.band_widths(67, 1) == [34, 33, 34, 33]


# round trips

ROUND_TRIPS = [
    dict(width=64, height=2, nlx=5),
    dict(width=64, height=6, nlx=1, slice_height=3, raw="always"),
    dict(width=67, height=5, nlx=1, slice_height=2, long_headers=True, padding=(0, 9)),
    dict(width=129, height=6, nlx=2, slice_height=2, raw=0.5, source="random"),
    dict(width=255, height=8, nlx=3, slice_height=4, vertical=0.5, significance=0.5, source="random"),
    dict(width=301, height=6, nlx=4, slice_height=3, significance=0.0, long_headers=True),
    dict(width=512, height=8, nlx=5, slice_height=4, vertical=0.0, significance=1.0),
    dict(width=777, height=4, nlx=5, slice_height=2, bits_per_sample=4.0, raw=0.3, padding=(1, 5),
         segments={"soc": [(encode.CAP, bytes(2))], "pih": [(encode.COM, b"\0\1text")],
                   "wgt": [(0x16, bytes(4))]}),
    dict(width=1000, height=4, nlx=4, slice_height=2, bits_per_sample=0.5),
    dict(width=2048, height=6, nlx=5, slice_height=3, quantization=(3, 0)),
]


@pytest.mark.parametrize("options", ROUND_TRIPS, ids=lambda options: f"{options['width']}x{options['nlx']}")
def test_round_trip(options):
    picture = encode.encode(PictureConfig(seed=7, **options))
    result = model.decode_bytes(picture.data)
    assert result.status == 0 and result.drops == 0 and not result.notes
    assert_round_trip(picture, result.precincts)
    slice_height = options.get("slice_height", 2)
    for index, precinct in enumerate(result.precincts):
        assert precinct.number == index % model.TABLE_ENTRIES
        assert precinct.slice_index == index // slice_height
        assert precinct.slice_sequence == index // slice_height
        assert precinct.first_slice == (index < slice_height)
        assert precinct.picture_count == 0


def test_rate_control_meets_budget():
    picture = encode.encode(PictureConfig(width=2048, height=8, nlx=5, slice_height=4, seed=11))
    for precinct in picture.precincts:
        assert 900 <= precinct.end - precinct.offset <= 1024


def test_vertical_code_table():
    # predictor 5 above T = 2: odd u steps down, even u steps up, and past 2m the code counts up alone
    decoded = [model.vertical_count(u, 5, 2) for u in range(10)]
    assert decoded == [5, 4, 6, 3, 7, 2, 8, 9, 10, 11]
    assert [model.vertical_count(u, 4, 4) for u in range(3)] == [4, 5, 6]
    assert [encode.vertical_code(count, 5, 2) for count in range(2, 12)] == [5, 3, 1, 0, 2, 4, 6, 7, 8, 9]


def test_vertical_code_inverts():
    for truncation_position in range(16):
        for predictor in range(truncation_position, 16):
            for count in range(truncation_position, 16):
                code = encode.vertical_code(count, predictor, truncation_position)
                assert model.vertical_count(code, predictor, truncation_position) == count


def test_mode_bits_in_precinct_header():
    picture = good(41, width=256, height=4, slice_height=2, raw="never", precinct_modes={0: 2, 1: 1})
    result = model.decode_bytes(picture.data)
    assert result.status == 0 and result.drops == 0
    assert_round_trip(picture, result.precincts)
    modes = [picture.data[precinct.offset + 5:precinct.offset + 7] for precinct in picture.precincts]
    assert modes == [bytes([0xAA, 0xAA]), bytes([0x55, 0x55])]
    for packet in range(4):
        assert make_cases._subpacket_lengths(picture, 0, packet)[0] > 0
        assert make_cases._subpacket_lengths(picture, 1, packet)[0] == 0


@pytest.mark.parametrize("height", [1, 3, 5, 6])
def test_packets_of_absent_band_lines(height):
    picture = good(42, width=192, nlx=2, height=height, slice_height=2, significance=0.5)
    result = model.decode_bytes(picture.data)
    assert result.status == 0 and result.drops == 0 and not result.notes
    assert_round_trip(picture, result.precincts)
    packets = [[job.packet for job in precinct.jobs] for precinct in result.precincts]
    short = [[0, 1]] if height % 2 else []
    assert packets == [[0, 1, 2, 3]] * (height // 2) + short


def test_tags():
    picture = good(3, width=200, height=2)
    result = model.decode_bytes(picture.data)
    groups = model.band_groups(200, 5)
    encoded = picture.precincts[0]
    for job in result.precincts[0].jobs:
        expected = []
        for band in model.packet_bands(5, job.packet):
            for group in range(groups[band]):
                expected.append((band, group == groups[band] - 1))
        assert len(job.groups) == len(expected)
        for index, ((tag, _), (band, line_end)) in enumerate(zip(job.groups, expected)):
            assert tag & 7 == band
            assert (tag >> 3) & 15 == encoded.truncation[band]
            assert (tag >> 7) & 3 == job.packet
            assert (tag >> 9) & 3 == 0
            assert (tag >> 11) & 1 == int(line_end)
            assert (tag >> 12) & 1 == int(index == len(expected) - 1)
            assert tag >> 13 == 0


def test_precinct_numbers_wrap():
    picture = good(4, height=22, slice_height=11)
    result = model.decode_bytes(picture.data)
    assert [precinct.number for precinct in result.precincts] == [index % 8 for index in range(11)]
    for precinct in result.precincts:
        assert all((job.groups[0][0] >> 9) & 3 == precinct.number & 3 for job in precinct.jobs)


def test_pictures_are_counted():
    result = decode_all(good(1), good(2), good(3))
    assert [precinct.picture_count for precinct in result.precincts] == [0, 0, 1, 1, 2, 2]
    assert [precinct.slice_sequence for precinct in result.precincts] == [0, 1, 2, 3, 4, 5]


# planted faults

def test_flipped_bit_changes_groups():
    picture = good(5, width=256, height=2, raw="never")
    reference = model.decode_bytes(picture.data)
    start, stop = picture.precincts[0].packets[0]
    data = bytearray(picture.data)
    data[stop - 3] ^= 0x10
    corrupt = model.decode_bytes(bytes(data))
    assert corrupt.precincts[0].jobs[0].groups != reference.precincts[0].jobs[0].groups
    with pytest.raises(AssertionError):
        assert_round_trip(picture, corrupt.precincts)


def test_wrong_truncation_is_seen():
    picture = good(6, width=256, height=2)
    data = bytearray(picture.data)
    data[picture.precincts[0].offset + 3] += 1
    with pytest.raises(AssertionError):
        assert_round_trip(picture, model.decode_bytes(bytes(data)).precincts)


# errors

def test_length_error_drops_precinct_and_resumes():
    faulty = encode.encode(PictureConfig(width=256, height=18, nlx=5, slice_height=3, vertical=1.0,
                                         faults=[Fault("length", precinct=1, packet=2)], seed=8))
    result = model.decode_bytes(faulty.data)
    assert result.status == model.LENGTH and result.drops == 1
    dropped = result.precincts[1]
    assert dropped.dropped == "LENGTH"
    assert [job.complete for job in dropped.jobs] == [True, True, False, False]
    assert dropped.jobs[2].groups == []
    after = result.precincts[2]
    assert after.number == dropped.number and after.slice_index == 1
    assert len(result.precincts) == 2 + 6
    assert_round_trip(encode.EncodedPicture(faulty.config, b"", [], faulty.precincts[3:], [], []),
                      result.precincts[2:])


def test_oversize_packet():
    faulty = good(9, width=256, height=4, slice_height=2, faults=[Fault("oversize", precinct=0, packet=1)])
    result = decode_all(faulty, good(10))
    assert result.status == model.SIZE and result.drops == 1
    assert result.precincts[0].dropped == "SIZE"
    assert_round_trip(good(10), result.precincts[1:])


def test_oversize_precinct_length():
    faulty = good(12, width=256, height=4, slice_height=1, faults=[Fault("lprc", precinct=0)])
    result = model.decode_bytes(faulty.data)
    assert result.status == model.SIZE and result.drops == 1
    assert all(not job.groups for job in result.precincts[0].jobs)
    assert not result.precincts[1].droppable and result.precincts[1].number == 0


@pytest.mark.parametrize("fault", [
    Fault("pih", field="nly", amount=2),
    Fault("pih", field="nc", amount=3),
    Fault("pih", field="width", amount=2049),
    Fault("cdt", field="depth", amount=10),
    Fault("cdt", field="sampling", amount=0x21),
    Fault("wgt", amount=1),
], ids=lambda fault: f"{fault.kind}-{fault.field}")
def test_main_header_error_skips_picture(fault):
    result = decode_all(good(13, faults=[fault]), good(14))
    assert result.status == model.HEADER and result.drops == 0
    assert len(result.precincts) == 2
    assert result.precincts[0].picture_count == 0
    assert_round_trip(good(14), result.precincts)


def test_vertical_prediction_in_first_precinct():
    faulty = good(15, height=8, slice_height=2, faults=[Fault("vertical_first", precinct=2, amount=4)])
    result = decode_all(faulty, good(16))
    assert result.status == model.HEADER and result.drops == 1
    assert [precinct.dropped for precinct in result.precincts] == [None, None, "HEADER", None, None]


def test_missing_slice_header():
    faulty = good(17, height=6, faults=[Fault("missing_slh", precinct=2)])
    result = decode_all(faulty, good(18))
    assert result.status == model.MARKER and result.drops == 0
    assert len(result.precincts) == 4


def test_missing_start_of_codestream():
    faulty = good(19)
    result = decode_all(encode.EncodedPicture(faulty.config, faulty.data[2:], [], [], [], []), good(20))
    assert result.status == model.MARKER
    assert_round_trip(good(20), result.precincts)


def test_early_end_of_codestream():
    faulty = good(21, height=6, slice_height=1)
    data = faulty.data[:faulty.precincts[1].end] + bytes([0xFF, model.EOC])
    result = decode_all(encode.EncodedPicture(faulty.config, data, [], [], [], []), good(22))
    assert result.status == model.MARKER and result.drops == 0
    assert len(result.precincts) == 4


def test_last_before_end_of_codestream():
    faulty = good(23, width=512, height=4)
    cut = faulty.precincts[1].offset + 100
    result = decode_all(encode.EncodedPicture(faulty.config, faulty.data[:cut], [], [], [], []), good(24))
    assert result.status == model.TRUNCATED and result.drops == 1
    assert result.precincts[1].dropped == "TRUNCATED"
    assert_round_trip(good(24), result.precincts[2:])


def test_bad_keep_without_last():
    faulty = good(25, width=512, height=8, slice_height=2)
    beats = model.beats_from_bytes(faulty.data)
    beats[make_cases.beat_inside(faulty.precincts[1])].keep = 0x0F
    result = model.decode(beats)
    assert result.status == model.TRUNCATED and result.drops == 1
    assert [precinct.dropped for precinct in result.precincts] == [None, "TRUNCATED", None, None]


def test_bad_keep_with_last():
    faulty = good(26)
    beats = model.beats_from_bytes(faulty.data)
    beats[-1].keep = 0x05
    result = model.decode(beats + model.beats_from_bytes(good(27).data))
    cut_precinct = faulty.precincts[-1].end > 8 * (len(beats) - 1)
    assert result.status == model.TRUNCATED and result.drops == int(cut_precinct)
    assert_round_trip(good(27), result.precincts[2:])


def test_overrun_marks_groups():
    fault = Fault("overrun", precinct=0, packet=1)
    faulty = good(28, width=512, height=2, vertical=0.0, significance=0.0, raw="never", faults=[fault])
    clean = good(28, width=512, height=2, vertical=0.0, significance=0.0, raw="never")
    result = model.decode_bytes(faulty.data)
    reference = model.decode_bytes(clean.data)
    assert result.status == 0 and result.drops == 0
    job = result.precincts[0].jobs[1]
    assert job.overrun is not None and 0 < job.overrun < len(job.groups)
    for index, (tag, _) in enumerate(job.groups):
        assert (tag >> 13) & 1 == int(index >= job.overrun)
    expected_tags = [tag for tag, _ in reference.precincts[0].jobs[1].groups]
    assert [tag & 0x1FFF for tag, _ in job.groups] == expected_tags
    for packet in (0, 2, 3):
        assert result.precincts[0].jobs[packet].groups == reference.precincts[0].jobs[packet].groups


def test_padding_of_last_count_word_is_not_an_overrun():
    fault = Fault("overrun", precinct=0, packet=1, amount=1)
    faulty = good(28, width=512, height=2, vertical=0.0, significance=0.0, raw="never", faults=[fault])
    _, count, _, _ = make_cases._subpacket_lengths(faulty, 0, 1)
    result = model.decode_bytes(faulty.data)
    job = result.precincts[0].jobs[1]
    assert (job.overrun is None) == (count % 4 != 0)


# flush and reset

def test_flush_restarts_numbers():
    first = good(29, height=6)
    second = good(30, height=4)
    items = model.beats_from_bytes(first.data) + [model.Gap(100, model.FLUSH)] \
        + model.beats_from_bytes(second.data)
    result = model.decode(items)
    assert [precinct.dropped for precinct in result.precincts] == ["flush"] * 3 + [None] * 2
    assert [precinct.number for precinct in result.precincts] == [0, 1, 2, 0, 1]
    assert [precinct.picture_count for precinct in result.precincts] == [0, 0, 0, 1, 1]
    assert [precinct.segment for precinct in result.precincts] == [0, 0, 0, 1, 1]
    assert result.status == 0


def test_core_reset_clears_everything():
    first = good(31, height=8, faults=[Fault("length", precinct=0, packet=0)])
    second = good(32, height=4)
    beats = model.beats_from_bytes(first.data)[:-3]
    beats[-1].last = False
    items = beats + [model.Gap(100, model.CORE_RESET)] + model.beats_from_bytes(second.data)
    result = model.decode(items)
    assert result.gaps == [(model.LENGTH, 1)]
    assert result.status == 0 and result.drops == 0
    after = good_precincts(result)
    assert [precinct.number for precinct in after] == [0, 1]
    assert [precinct.picture_count for precinct in after] == [0, 0]
    assert [precinct.slice_sequence for precinct in after] == [0, 1]
    assert_round_trip(second, after)


def test_pause_splits_status():
    first = good(33, height=6, faults=[Fault("length", precinct=1, packet=0)])
    beats = model.beats_from_bytes(first.data)
    pause = make_cases.slice_beat(first, 2)
    items = beats[:pause] + [model.Gap(50)] + beats[pause:]
    result = model.decode(items)
    assert result.gaps == [(model.LENGTH, 1)]
    assert (result.tail_status, result.tail_drops) == (0, 0)
    assert [precinct.segment for precinct in result.precincts] == [0, 0, 1]


# bench files

def files_in(directory):
    return sorted(name for name in os.listdir(directory) if os.path.isfile(os.path.join(directory, name)))


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    make_cases.generate(str(directory))
    return directory


@pytest.mark.parametrize("folder", ["", make_cases.B0_FOLDER], ids=["a0", "b0"])
def test_case_files_are_current(generated, folder):
    written = os.path.join(generated, folder)
    committed = os.path.join(make_cases.CASES_DIRECTORY, folder)
    # the planted faults stand in a folder of their own, which the script does not write
    names = files_in(written)
    assert names == files_in(committed)
    _, mismatch, errors = filecmp.cmpfiles(committed, written, names, shallow=False)
    assert mismatch == [] and errors == []


@pytest.mark.parametrize("folder", ["", make_cases.B0_FOLDER], ids=["a0", "b0"])
def test_case_line_widths(folder):
    directory = os.path.join(make_cases.CASES_DIRECTORY, folder)
    for name in files_in(directory):
        if not name.endswith(".hex"):
            continue
        width = 19 if name.endswith(".stream.hex") else 25
        with open(os.path.join(directory, name)) as handle:
            lines = handle.read().splitlines()
        assert all(len(line) == width for line in lines), name
        if width == 19:
            assert lines[-1] == "f" + "0" * 18
        else:
            assert lines[-1][0] == "2"


# B0 stepping

def overrun_items(flush=True):
    fault = Fault("overrun", precinct=0, packet=1)
    faulty = good(28, width=512, height=2, vertical=0.0, significance=0.0, raw="never", faults=[fault])
    items = model.beats_from_bytes(faulty.data)
    if flush:
        items = items[:-1] + [model.Gap(100, model.FLUSH)] + items[-1:]
    return items + model.beats_from_bytes(good(29).data)


def test_b0_holds_where_a0_marks_overrun():
    a0 = model.decode(overrun_items())
    b0 = model.decode(overrun_items(), model.B0)
    overrun = a0.precincts[0].jobs[1]
    held = b0.precincts[0].jobs[1]
    assert overrun.overrun is not None and held.overrun is None
    assert held.hold == overrun.overrun
    assert held.groups == overrun.groups[:overrun.overrun]
    assert all(not (tag >> 13) & 1 for precinct in b0.precincts for job in precinct.jobs for tag, _ in job.groups)
    assert b0.precincts[0].dropped == "flush"
    assert (b0.holds, b0.gap_holds, b0.notes) == (1, [1], [])
    assert (a0.holds, a0.gap_holds) == (0, [0])
    assert [precinct.jobs for precinct in b0.precincts[1:]] == [precinct.jobs for precinct in a0.precincts[1:]]


def test_b0_hold_needs_a_flush():
    result = model.decode(overrun_items(flush=False), model.B0)
    assert any("held" in note for note in result.notes)


def test_b0_refuses_the_a0_overrun_stream():
    with pytest.raises(AssertionError, match="held"):
        make_cases.build(make_cases.Case("overrun", "", model.B0).add(make_cases.overrun().pictures[0][1]))


@pytest.mark.parametrize("run", [run for run in make_cases.RUNS if run is not make_cases.overrun],
                         ids=lambda run: run.__name__)
def test_b0_decodes_other_runs_alike(run):
    case = run()
    case.stepping = model.B0
    stream, expect, _ = make_cases.build(case)
    for suffix, lines in (("stream", stream), ("expect", expect)):
        with open(os.path.join(make_cases.CASES_DIRECTORY, f"{case.name}.{suffix}.hex")) as handle:
            assert handle.read().splitlines() == lines, suffix
