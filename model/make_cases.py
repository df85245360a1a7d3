import argparse
import dataclasses
import os
import random
import textwrap

import numpy as np

import xsfe_encode as encode
import xsfe_model as model
from xsfe_encode import Fault, PictureConfig

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
B0_FOLDER = "b0"

STREAM_END = 0xF
STREAM_GAP = 0x8
RECORD_GROUP = 0x0
RECORD_JOB = 0x1
RECORD_END = 0x2
NO_OVERRUN = 0x1FF


class Case:
    def __init__(self, name, summary, stepping=model.A0):
        self.name = name
        self.summary = summary
        self.stepping = stepping
        self.items = []
        self.markers = set()
        self.pictures = []

    def add(self, picture, cut=None, last=True, bad=None, bad_keep=0x3F, gaps=()):
        data = picture.data if cut is None else picture.data[:cut]
        beats = model.beats_from_bytes(data)
        if not last:
            if len(data) % 8:
                raise ValueError("a stream cut without its last beat must end on a beat boundary")
            beats[-1].last = False
        if bad is not None:
            beats[bad].keep = bad_keep
        inserts = dict(gaps)
        positions = {}
        for index, beat in enumerate(beats):
            if index in inserts:
                self.items.append(inserts[index])
            positions[index] = len(self.items)
            self.items.append(beat)
        for offset in picture.markers:
            if offset < len(data):
                self.markers.add((positions[offset // 8], offset % 8))
        origins = [(positions[precinct.offset // 8], precinct.offset % 8)
                   for precinct in picture.precincts if precinct.offset < len(data)]
        self.pictures.append((origins, picture))
        return self

    def gap(self, cycles, action=model.PAUSE):
        self.items.append(model.Gap(cycles, action))
        return self


def beat_inside(precinct, before=64, margin=16):
    # a beat in the middle of one packet, well after the precinct's start
    for start, stop in sorted(precinct.packets, key=lambda span: span[0] - span[1]):
        first = max(start + margin, precinct.offset + before)
        beat = -(-first // 8)
        if 8 * beat + 8 + margin <= stop:
            return beat
    raise ValueError(f"precinct {precinct.index} has no packet long enough")


def slice_beat(picture, slice_number):
    return picture.markers[1 + slice_number] // 8


def shorten_signs(picture):
    # the encoder leaves short_signs faults alone: each drops its amount of bytes from the end of a packet's sign
    # subpacket, and the packet's Lsgn and the precinct's Lprc are lowered to match
    header_bytes = model.packet_header_bytes(picture.config.long_headers)
    data_width, count_width, sign_width = model.packet_field_widths(picture.config.long_headers)
    shift = 8 * header_bytes - 1 - data_width - count_width - sign_width
    data = bytearray(picture.data)
    cuts = []
    for fault in picture.config.faults:
        if fault.kind != "short_signs":
            continue
        precinct = picture.precincts[fault.precinct]
        start, stop = precinct.packets[fault.packet]
        value = int.from_bytes(data[start:start + header_bytes], "big")
        if fault.amount >= (value >> shift) & ((1 << sign_width) - 1):
            raise ValueError(f"precinct {fault.precinct} has no more than {fault.amount} sign bytes")
        data[start:start + header_bytes] = (value - (fault.amount << shift)).to_bytes(header_bytes, "big")
        length = int.from_bytes(data[precinct.offset:precinct.offset + 3], "big")
        data[precinct.offset:precinct.offset + 3] = (length - fault.amount).to_bytes(3, "big")
        cuts.append((stop - fault.amount, fault.amount))
    for position, amount in sorted(cuts, reverse=True):
        del data[position:position + amount]

    def moved(offset):
        return offset - sum(amount for position, amount in cuts if position < offset)

    precincts = [dataclasses.replace(precinct, offset=moved(precinct.offset), end=moved(precinct.end),
                                     packets=[(moved(start), moved(stop)) for start, stop in precinct.packets])
                 for precinct in picture.precincts]
    return dataclasses.replace(picture, data=bytes(data), markers=[moved(offset) for offset in picture.markers],
                               precincts=precincts)


def short_signs_picture(width, seed):
    # packet 3 of every precinct loses 8 to 60 bytes of its signs
    amounts = random.Random(seed)
    faults = [Fault("short_signs", precinct=precinct, packet=3, amount=amounts.randint(8, 60))
              for precinct in range(16)]
    picture = encode.encode(PictureConfig(width=width, height=32, nlx=5, slice_height=8, raw="never",
                                          bits_per_sample=6.0, vertical=0.0, significance=0.5, faults=faults,
                                          seed=seed))
    return shorten_signs(picture)

def with_stray_bytes(picture, slice_number, count, value=0x30):
    # bytes that belong to no segment, just ahead of a slice header
    at = picture.markers[1 + slice_number]

    def moved(offset):
        return offset + count if offset >= at else offset

    precincts = []
    for precinct in picture.precincts:
        packets = [(moved(start), moved(stop - 1) + 1) for start, stop in precinct.packets]
        precincts.append(dataclasses.replace(precinct, offset=moved(precinct.offset), end=moved(precinct.end - 1) + 1,
                                             packets=packets))
    return dataclasses.replace(picture, data=picture.data[:at] + bytes([value] * count) + picture.data[at:],
                               markers=[moved(offset) for offset in picture.markers], precincts=precincts)


# runs

def workload():
    picture = encode.encode(PictureConfig(width=2048, height=48, nlx=5, slice_height=8, raw="never",
                                          vertical=0.85, significance=0.9, seed=11))
    return Case("workload", "Sustained load: 2048 samples wide at 2 bits per sample, 24 precincts "
                "in 3 slices, vertical prediction and significance coding in most bands.").add(picture)


def idle():
    return Case("idle", "No stream.")


def fetch_picture(planes, significance, raw):
    # packet 0's first code group has a bitplane count above T in planes, and nothing else starts in the beat
    # that completes packet 0: the sign subpacket starts in an earlier beat and packet 1 in the next one
    for seed in range(3, 400):
        picture = encode.encode(PictureConfig(width=256, height=2, nlx=5, slice_height=1, raw=raw,
                                              bits_per_sample=3.0, significance=significance, seed=seed))
        precinct = picture.precincts[0]
        lengths = _subpacket_lengths(picture, 0, 0)
        _, stop = precinct.packets[0]
        sign_start = stop - lengths[3]
        quiet_beat = stop % 8 == 0 and sign_start // 8 < (stop - 1) // 8
        flags_wanted = significance > 0 and raw != "always"
        if precinct.counts[0][0] - precinct.truncation[0] in planes and all(lengths[1:]) \
                and bool(lengths[0]) == flags_wanted and quiet_beat:
            return picture
    raise AssertionError(f"no seed gives a fetch codestream with {planes} above T")


def fetch():
    # each codestream pauses before the beat that completes its packet 0, long enough for the lanes to finish
    # the codestream before, so that the front end and the lanes are idle when that beat arrives
    case = Case("fetch", "Four codestreams of one precinct 256 samples wide, each with a pause before the beat "
                "that completes packet 0, in which nothing else starts. In the first, packet 0 has all four "
                "subpackets and its first code group fits the first word of each. In the others the first "
                "code group has 9 to 15 bitplanes above T, so its data take two words: with a significance "
                "subpacket, without one, and in a raw packet. The bench reports the worst of the four.")
    for planes, significance, raw in ((range(1, 9), 1.0, "never"), (range(9, 16), 1.0, "never"),
                                      (range(9, 16), 0.0, "never"), (range(9, 16), 0.0, "always")):
        picture = fetch_picture(planes, significance, raw)
        _, stop = picture.precincts[0].packets[0]
        case.add(picture, gaps=(((stop - 1) // 8, model.Gap(200, model.PAUSE)),))
    return case


def backpressure():
    first = encode.encode(PictureConfig(width=1000, height=12, nlx=5, slice_height=2, bits_per_sample=2.5,
                                        vertical=0.6, significance=0.6, raw=0.25, seed=21))
    second = encode.encode(PictureConfig(width=640, height=8, nlx=4, slice_height=1, long_headers=True,
                                         vertical=0.7, significance=0.5, raw="auto", padding=(0, 6), seed=22))
    return Case("backpressure", "Mixed modes at 1000 and 640 samples wide in 7 slices, for random "
                "lane_ready on every lane.").add(first).add(second)


def errors():
    faults = [
        Fault("length", precinct=4, packet=2),
        Fault("oversize", precinct=9, packet=1),
        Fault("lprc", precinct=15),
    ]
    picture = encode.encode(PictureConfig(width=320, height=42, nlx=5, slice_height=3, vertical=1.0,
                                          significance=0.8, faults=faults, seed=31))
    first = encode.encode(PictureConfig(width=512, height=12, nlx=5, slice_height=2, seed=41))
    second = encode.encode(PictureConfig(width=512, height=12, nlx=5, slice_height=2, seed=42))
    cut = 8 * beat_inside(first.precincts[3]) + 5
    bad = beat_inside(second.precincts[2])
    return Case("errors", "In the first codestream precinct 4 has a data length past Lprc in packet 2 (LENGTH) "
                "and precinct 5 predicts vertically, precinct 9 has a packet of more than 384 words and "
                "precinct 15 an Lprc above 6144 bytes (SIZE). Good slices follow each. The second codestream "
                "ends with cs_tlast inside precinct 3. The third has a beat with cs_tkeep 0x3F inside "
                "precinct 2 and then decodes from slice 2.") \
        .add(picture).add(first, cut=cut).add(second, bad=bad)


def header():
    def small(seed, **options):
        settings = dict(width=96, height=4, nlx=5, slice_height=1, seed=seed)
        settings.update(options)
        return encode.encode(PictureConfig(**settings))

    case = Case("header", "Nine small codestreams: Nly 2 in PIH, bit depth 10 in CDT, a WGT of the wrong "
                "length, vertical prediction in the first precinct of slice 1, and a missing slice header "
                "before the last slice, each followed by a good codestream. Three codestreams on the coding "
                "modes follow. The first is one slice of two precincts 256 samples wide, precinct 0 with "
                "D[b] = 2 in every band (significance coding) and precinct 1 with D[b] = 1 (vertical "
                "prediction) and precinct 0's coefficients again. The second is one slice of two precincts "
                "512 samples wide with Nlx 2, G[b] = P[b] = 0 and Q = 2, precinct 0 with no prediction and "
                "every count above T, and precinct 1 predicting every band with significance coding, with "
                "counts one below and one above their predictors in every band. The third is 192 samples "
                "wide and 3 lines high with Nlx 2 in slices of one precinct, so precinct 1, the last, "
                "carries packets 0 and 1 only, and EOC follows in the beat with cs_tlast. Eleven codestreams of three "
                "slices end the case, with bytes 0x30 between the last precinct of slice 0 and the slice header "
                "of slice 1: one byte at each of the eight byte positions of a beat, then two, three and four "
                "bytes that run into the next beat.")
    case.add(small(51, faults=[Fault("pih", field="nly", amount=2)]))
    case.add(small(52))
    case.add(small(53, faults=[Fault("cdt", field="depth", amount=10)]))
    case.add(small(54, nlx=3))
    case.add(small(155, faults=[Fault("wgt", amount=1)]))
    case.add(small(56, width=64, height=8, slice_height=2,
                   faults=[Fault("vertical_first", precinct=2, amount=1)]))
    case.add(small(57, width=80))
    case.add(small(58, height=6, faults=[Fault("missing_slh", precinct=2)]))
    case.add(small(59))
    case.add(coding_modes_picture()).add(prediction_picture()).add(odd_height_picture())
    for picture in stray_pictures():
        case.add(picture)
    return case


def mixed():
    case = Case("mixed", "Five codestreams with Nlx 1 to 5, odd widths, one odd height, long packet headers, "
                "raw packets, padding after packets and skipped CAP and COM segments.")
    case.add(encode.encode(PictureConfig(
        width=67, height=6, nlx=1, slice_height=2, long_headers=True, raw=0.3, padding=(0, 7),
        segments={"soc": [(encode.CAP, bytes(2))], "wgt": [(encode.COM, b"\0\1otranto")]}, seed=61)))
    case.add(encode.encode(PictureConfig(width=129, height=5, nlx=2, slice_height=1, raw=1.0, seed=62)))
    case.add(encode.encode(PictureConfig(
        width=255, height=4, nlx=3, slice_height=2, source="random", vertical=0.5, significance=0.5,
        padding=(3, 12), segments={"pih": [(encode.COM, b"\0\1levels")]}, seed=63)))
    case.add(encode.encode(PictureConfig(width=301, height=6, nlx=4, slice_height=3, long_headers=True,
                                         significance=0.0, seed=64)))
    case.add(encode.encode(PictureConfig(
        width=777, height=4, nlx=5, slice_height=2, bits_per_sample=3.0, raw=0.2, padding=(1, 4),
        segments={"cdt": [(encode.CAP, bytes(2))]}, seed=65)))
    return case


def overrun():
    faults = [Fault("overrun", precinct=1, packet=1), Fault("overrun", precinct=5, packet=0)]
    picture = encode.encode(PictureConfig(width=512, height=12, nlx=5, slice_height=2, raw="never",
                                          vertical=0.0, significance=0.0, faults=faults, seed=71))
    case = Case("overrun", "Precincts 1 and 5, each the last of its slice, move bytes from Lcnt to Ldat: "
                "half the count subpacket, rounded down to words, in packets 1 and 0. Two codestreams 1600 and "
                "2048 samples wide at 6 bits per sample follow, in which packet 3 of every precinct, 16 in "
                "each, has a sign subpacket 8 to 60 bytes shorter than its signs need.")
    return case.add(picture).add(short_signs_picture(1600, 126)).add(short_signs_picture(2048, 121))


def overrun_b0():
    faults = [Fault("overrun", precinct=1, packet=1), Fault("overrun", precinct=5, packet=0)]
    picture = encode.encode(PictureConfig(width=512, height=12, nlx=5, slice_height=2, raw="never",
                                          vertical=0.0, significance=0.0, faults=faults, seed=71))
    after = encode.encode(PictureConfig(width=256, height=4, nlx=5, slice_height=2, seed=72))
    end_of_codestream = (len(picture.data) - 2) // 8
    flushes = [(slice_beat(picture, 1), model.Gap(600, model.FLUSH)),
               (end_of_codestream, model.Gap(600, model.FLUSH))]
    case = Case("overrun", "The A0 overrun codestream with a flush before the beat that holds the slice header "
                "after precinct 1 and another before the beat that holds EOC, so that each hold ends "
                "in a flush. A clean codestream 256 samples wide follows.", stepping=model.B0)
    return case.add(picture, gaps=flushes).add(after)


def reset_core():
    first = encode.encode(PictureConfig(width=1024, height=16, nlx=5, slice_height=2, bits_per_sample=1.0,
                                        faults=[Fault("length", precinct=1, packet=3)], seed=81))
    second = encode.encode(PictureConfig(width=512, height=8, nlx=5, slice_height=2, seed=82))
    cut = 8 * beat_inside(first.precincts[5])
    return Case("reset_core", "A codestream at 1 bit per sample with a LENGTH error in precinct 1 stops "
                "inside precinct 5 for a core reset. A new codestream follows.") \
        .add(first, cut=cut, last=False).gap(800, model.CORE_RESET).add(second)


def reset_ring():
    picture = encode.encode(PictureConfig(width=768, height=16, nlx=5, slice_height=4, bits_per_sample=1.5,
                                          seed=91))
    return Case("reset_ring", "A codestream of 2 slices with a short pause inside slice 1 for a ring reset.") \
        .add(picture, gaps=[(slice_beat(picture, 1) + 6, model.Gap(300, model.RING_RESET))])


def registers():
    first = encode.encode(PictureConfig(width=1024, height=16, nlx=5, slice_height=2, bits_per_sample=1.0,
                                        faults=[Fault("length", precinct=2, packet=1)], seed=101))
    second = encode.encode(PictureConfig(width=512, height=8, nlx=5, slice_height=2, seed=102))
    return Case("registers", "A codestream at 1 bit per sample with a LENGTH error in precinct 2, a pause "
                "before slice 2 for register accesses, and a flush after its end. A new codestream "
                "follows.") \
        .add(first, gaps=[(slice_beat(first, 2), model.Gap(2000, model.PAUSE))]) \
        .gap(600, model.FLUSH).add(second)


def coding_modes_picture():
    # precinct 1 repeats precinct 0 at a fixed Q, so every predicted count equals its predictor and codes u = 0,
    # and the case does not depend on the vertical code's map
    picture = encode.encode(PictureConfig(width=256, height=4, nlx=5, slice_height=2, raw="never",
                                          quantization=(6, 0), precinct_modes={0: 2, 1: 1}, repeats={1: 0},
                                          seed=111))
    return picture


def prediction_steps(picture):
    first, second = picture.precincts
    steps = []
    for band in range(len(second.counts)):
        predictors = np.maximum(first.counts[band], second.truncation[band])
        differences = second.counts[band] - predictors
        margins = predictors - second.truncation[band]
        steps.append((int(np.sum((differences == -1) & (margins > 0))), int(np.sum(differences == 1))))
    return steps


def prediction_picture():
    # precinct 1 uses D[b] = 3, which both bit orders read alike, so the case depends only on the vertical code
    bands = 5
    for seed in range(121, 200):
        picture = encode.encode(PictureConfig(width=512, height=4, nlx=2, slice_height=2, raw="never",
                                              gains=[0] * bands, priorities=[0] * bands, quantization=(2, 0),
                                              precinct_modes={0: 0, 1: 3}, seed=seed))
        first = picture.precincts[0]
        above = all(np.all(counts > first.truncation[band]) for band, counts in enumerate(first.counts))
        if above and all(below and over for below, over in prediction_steps(picture)):
            break
    else:
        raise AssertionError("no seed gives counts one below and one above their predictors in every band")
    return picture


def odd_height_picture():
    return encode.encode(PictureConfig(width=192, height=3, nlx=2, slice_height=1, significance=0.0, seed=131))

def stray_pictures():
    # padding after each precinct moves slice 1's header to the byte position wanted
    def picture(seed, count, position):
        settings = dict(width=128, height=6, nlx=5, slice_height=1, seed=seed)
        shift = (position - encode.encode(PictureConfig(**settings)).markers[2]) % 8
        padded = encode.encode(PictureConfig(padding=(shift, shift), **settings))
        assert padded.markers[2] % 8 == position
        return with_stray_bytes(padded, 1, count)

    pictures = [picture(111 + position, 1, position) for position in range(8)]
    pictures += [picture(117 + count, count, 9 - count) for count in (2, 3, 4)]
    return pictures


def stalled():
    # the bench pauses the source before packet 3 of precinct 1, so that packets 0 to 2 are on lanes before
    # its LENGTH error is parsed, and that packet must start a beat, as must a slice header where it pauses
    def aligned(seeds, slice_number=None, **settings):
        faults = [Fault("length", precinct=1, packet=3)]
        for seed in seeds:
            picture = encode.encode(PictureConfig(faults=faults, seed=seed, **settings))
            starts = [picture.precincts[1].packets[3][0]]
            if slice_number is not None:
                starts.append(picture.markers[1 + slice_number])
            if all(start % 8 == 0 for start in starts):
                return picture
        raise AssertionError("no seed starts packet 3 of precinct 1 on a beat")

    first = encode.encode(PictureConfig(width=512, height=6, nlx=5, slice_height=3, vertical=0.0, seed=131))
    second = encode.encode(PictureConfig(width=2048, height=6, nlx=5, slice_height=3, bits_per_sample=1.0,
                                         vertical=0.0, seed=132))
    third = aligned(range(133, 1000), slice_number=1, width=512, height=6, nlx=5, slice_height=1)
    fourth = aligned(range(1001, 2000), width=2048, height=6, nlx=5, slice_height=2, bits_per_sample=1.0,
                     vertical=0.0)
    packet_three = [picture.precincts[1].packets[3][0] // 8 for picture in (third, fourth)]
    case = Case("stalled", "Four codestreams for lanes that hold a beat while a flush or an error drops its "
                "job: 3 precincts 512 samples wide and 3 precincts 2048 samples wide, each followed by a flush, "
                "then two with a LENGTH error in packet 3 of precinct 1. The first of these has one precinct a "
                "slice, with a pause before slice 1, and each has a pause before that packet 3, which starts a "
                "beat.")
    case.add(first).gap(600, model.FLUSH).add(second).gap(600, model.FLUSH)
    case.add(third, gaps=[(slice_beat(third, 1), model.Gap(40)), (packet_three[0], model.Gap(40))])
    return case.add(fourth, gaps=[(packet_three[1], model.Gap(40))])


RUNS = [workload, idle, fetch, backpressure, errors, header, mixed, overrun, reset_core,
        reset_ring, registers, stalled]

RUNS_B0 = [overrun_b0]

EXPECTED = {
    "workload": (0, 0),
    "idle": (0, 0),
    "fetch": (0, 0),
    "backpressure": (0, 0),
    "errors": (model.LENGTH | model.SIZE | model.TRUNCATED, 5),
    "header": (model.HEADER | model.MARKER, 1),
    "mixed": (0, 0),
    "overrun": (0, 0),
    "reset_core": (0, 0),
    "reset_ring": (0, 0),
    "registers": (model.LENGTH, 1),
    "stalled": (model.LENGTH, 2),
}


def _subpacket_lengths(picture, precinct, packet):
    start, _ = picture.precincts[precinct].packets[packet]
    long_headers = picture.config.long_headers
    value = int.from_bytes(picture.data[start:start + model.packet_header_bytes(long_headers)], "big")
    total = 8 * model.packet_header_bytes(long_headers)
    data_width, count_width, sign_width = model.packet_field_widths(long_headers)
    data = (value >> (total - 1 - data_width)) & ((1 << data_width) - 1)
    count = (value >> (total - 1 - data_width - count_width)) & ((1 << count_width) - 1)
    sign = (value >> (total - 1 - data_width - count_width - sign_width)) & ((1 << sign_width) - 1)
    encoded = picture.precincts[precinct]
    bands = model.packet_bands(picture.config.nlx, packet)
    coded = [] if encoded.raw[packet] else [band for band in bands if encoded.significance[band]]
    groups = model.band_groups(picture.config.width, picture.config.nlx)
    return model.significance_bytes(groups, coded), count, data, sign


# files

def stream_lines(case, result):
    lines = []
    gaps = iter(zip(result.gaps, result.gap_holds))
    for item in case.items:
        if isinstance(item, model.Gap):
            (status, drops), holds = next(gaps)
            value = (STREAM_GAP << 72) | item.cycles | (item.action << 16) | (status << 24) | (drops << 32) \
                | (holds << 40)
        else:
            value = (int(item.last) << 72) | ((item.keep & 0xFF) << 64) | int.from_bytes(item.data, "little")
        lines.append(f"{value:019x}")
    lines.append(f"{STREAM_END << 72:019x}")
    return lines


def expect_lines(result):
    lines = []
    for precinct in result.precincts:
        for job in precinct.jobs:
            overrun_index = NO_OVERRUN if job.overrun is None else job.overrun
            record = (RECORD_JOB << 96) | ((precinct.number & 7) << 93) | (job.packet << 91) \
                | ((precinct.slice_sequence & 0xFF) << 83) | ((precinct.slice_index & 0xFFFF) << 67) \
                | ((precinct.picture_count & 0xFFFF) << 51) | (int(precinct.first_slice) << 50) \
                | (int(precinct.droppable) << 49) | (len(job.groups) << 40) | (overrun_index << 31) \
                | ((precinct.segment & 0xF) << 27) | (int(job.hold is not None) << 26)
            lines.append(f"{record:025x}")
            for tag, data in job.groups:
                lines.append(f"{(RECORD_GROUP << 96) | (tag << 64) | data:025x}")
    end = (RECORD_END << 96) | result.status | (result.drops << 8) | (result.tail_status << 16) \
        | (result.tail_drops << 24) | (result.holds << 32)
    lines.append(f"{end:025x}")
    return lines


def check(case, result):
    problems = list(result.notes)
    for resume in result.resumes:
        if resume not in case.markers:
            problems.append(f"skip resumed at {resume}, which is not a marker that was written")
    decoded = {precinct.origin: precinct for precinct in result.precincts}
    for origins, picture in case.pictures:
        for fault in picture.config.faults:
            if fault.kind not in ("overrun", "short_signs"):
                continue
            job = decoded[origins[fault.precinct]].jobs[fault.packet]
            if case.stepping == model.B0:
                # the bench lets the last two groups before a hold stay in the lane
                if job.hold is None or job.hold <= 2 or job.overrun is not None:
                    problems.append(f"hold of precinct {fault.precinct} at {job.hold}")
            elif job.overrun is None or not 0 < job.overrun < len(job.groups):
                problems.append(f"overrun of precinct {fault.precinct} starts at {job.overrun}")
    # the bench expects every other job before a hold's flush to finish
    for gap, ((status, drops), holds) in enumerate(zip(result.gaps, result.gap_holds)):
        if holds and (status or drops):
            problems.append(f"gap {gap} follows a hold and an error in one stretch")
    expected = EXPECTED[case.name]
    if (result.status, result.drops) != expected:
        problems.append(f"STATUS 0x{result.status:02x} DROPS {result.drops}, designed {expected}")
    if problems:
        raise AssertionError(f"{case.name}: " + "; ".join(problems))


def build(case):
    result = model.decode(case.items, case.stepping)
    check(case, result)
    return stream_lines(case, result), expect_lines(result), result


def summary_row(case, stream, expect, result):
    beats = sum(1 for item in case.items if isinstance(item, model.Beat))
    groups = sum(len(job.groups) for precinct in result.precincts for job in precinct.jobs)
    gap_cycles = sum(item.cycles for item in case.items if isinstance(item, model.Gap))
    return (case.name, beats, len(case.pictures), len(result.precincts), groups, len(stream), len(expect),
            gap_cycles, f"0x{result.status:02x}", result.drops)


README_HEAD = """\
Bench cases
===========

The files in this folder are generated by ``model/make_cases.py`` from fixed
seeds and are not edited by hand. They are written again by::

    python3 model/make_cases.py

and ``tests/test_model.py`` fails when they differ from what the script gives.
The script encodes each codestream with ``model/xsfe_encode.py``, decodes it with
the reference model ``model/xsfe_model.py``, and refuses to write a case whose
outcome differs from the one that it was designed for.

Each run ``NAME`` of the testbench reads two files with ``$readmemh``. Every line
holds one hex word of fixed width.

Stream file
-----------

``NAME.stream.hex`` holds one line of 19 hex digits (76 bits) a beat, in order.

=======  ===============================================================
bits     content
=======  ===============================================================
75:72    kind: ``0`` beat, ``1`` beat with ``cs_tlast``, ``8`` gap,
         ``F`` end of the stream
71:64    ``cs_tkeep`` of a beat
63:0     ``cs_tdata`` of a beat, byte 0 of the beat in bits 7:0
=======  ===============================================================

A gap holds ``cs_tvalid`` low for at least the given cycles, after the beat
before it has been taken. Its data field holds:

=======  ===============================================================
bits     content
=======  ===============================================================
15:0     cycles
23:16    action that the bench takes: ``0`` none (register accesses may
         be made), ``1`` write ``CONTROL`` FLUSH, ``2`` core reset,
         ``3`` ring reset
31:24    ``STATUS`` bits 4:0 that the stream sets between the previous gap
         (or the start) and this one
39:32    precincts dropped by errors in the same stretch
47:40    lanes that hold when the stream reaches the gap (B0 stepping)
=======  ===============================================================

The stream before a gap is fully parsed only once the lanes have room for it, so
the bench reads ``STATUS`` and ``DROPS`` near the end of a gap. A beat with
``cs_tkeep`` other than all ones and no ``cs_tlast`` is an intended error, and
its data still holds the bytes of the codestream.

Expectation file
----------------

``NAME.expect.hex`` holds one line of 25 hex digits (100 bits) a record. Jobs
are listed in codestream order, one for each packet of a precinct, each
followed by its code groups. A precinct has four packets, or two (packets 0
and 1) when it is the last of a picture of odd height.

Job record (bits 99:96 = ``1``):

=======  ===============================================================
bits     content
=======  ===============================================================
95:93    precinct number modulo 8
92:91    packet
90:83    slice sequence number, counting accepted slice headers since
         reset from 0 (a flush does not restart it)
82:67    slice index ``Yslh``
66:51    picture count
50       first slice of its picture
49       droppable: the bench accepts any prefix of the groups, none and
         all included
48:40    code groups that follow
39:31    index of the first group with the overrun tag, ``1FF`` for none
30:27    stream stretch: the number of gap lines before the precinct
26       held: the lane holds after the groups listed (B0 stepping)
25:0     0
=======  ===============================================================

Code group (bits 99:96 = ``0``): bits 79:64 hold the tag and bits 63:0 the data,
as the lane port shows them. From the overrun index on, the data is not defined
and only the tag is compared.

End record (bits 99:96 = ``2``):

=======  ===============================================================
bits     content
=======  ===============================================================
7:0      ``STATUS`` bits 4:0 at the end, since the last core reset
15:8     ``DROPS`` at the end, since the last core reset
23:16    ``STATUS`` bits 4:0 set after the last gap
31:24    precincts dropped by errors after the last gap
39:32    jobs on which a lane holds (B0 stepping)
=======  ===============================================================

A precinct dropped by an error is droppable, and so is a packet of it that was
not complete when the error was found, which is listed with no groups. A flush
or a core reset makes droppable every precinct after the previous gap, at most
the last twelve, because only those can still hold a precinct table entry or
wait in the input.

Cases
-----

Precincts are counted from 0 within their picture, and slices likewise.
"""


README_B0 = """\
B0 stepping
-----------

In the B0 stepping a lane holds at the code group that would read past the end
of a subpacket, and stays held until a flush or a core reset. The model then
lists the held job's groups up to the hold, marks the job held and lets no
group carry the overrun tag. The bench accepts that the last two of those
groups stay in the lane, because groups past the count step wait in the data
and sign steps while it holds. A hold must end in a flush or a core reset
within the stretch in which it begins, with no error in that stretch, and no
precinct may start three or more precincts after the held one before that
flush, because dispatch would never start it. The script refuses a B0 case that
breaks these rules.

Every A0 run but ``overrun`` decodes alike under B0, which
``tests/test_model.py`` checks, so the B0 bench reads the A0 files in those
runs. The A0 ``overrun`` stream has no flush after its corrupt packets, so the
B0 ``overrun`` run reads a stream of its own from folder ``b0``, which the same
script writes and which is committed like the others.
"""


def case_table(cases, rows):
    lines = []
    header = ("case", "beats", "codestreams", "precincts", "groups", "stream lines", "expect lines",
              "gap cycles", "STATUS", "DROPS")
    table = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    for index, row in enumerate(table):
        lines.append("  ".join(value.ljust(widths[column]) for column, value in enumerate(row)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    lines.append("")
    for case in cases:
        lines.append(textwrap.fill(f"``{case.name}``: {case.summary}", width=79))
        lines.append("")
    return lines


def write_readme(directory, a0_cases, a0_rows, b0_cases, b0_rows):
    lines = [README_HEAD]
    lines += case_table(a0_cases, a0_rows)
    lines.append(README_B0)
    lines += case_table(b0_cases, b0_rows)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def write_case(directory, case):
    stream, expect, result = build(case)
    os.makedirs(directory, exist_ok=True)
    for suffix, lines in (("stream", stream), ("expect", expect)):
        with open(os.path.join(directory, f"{case.name}.{suffix}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return summary_row(case, stream, expect, result)


def generate(directory):
    a0_cases = [run() for run in RUNS]
    a0_rows = [write_case(directory, case) for case in a0_cases]
    b0_cases = [run() for run in RUNS_B0]
    b0_rows = [write_case(os.path.join(directory, B0_FOLDER), case) for case in b0_cases]
    write_readme(directory, a0_cases, a0_rows, b0_cases, b0_rows)
    return a0_rows + [(f"{B0_FOLDER}/{row[0]}",) + row[1:] for row in b0_rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=CASES_DIRECTORY)
    arguments = parser.parse_args()
    for row in generate(arguments.output):
        print(" ".join(str(value) for value in row))


if __name__ == "__main__":
    main()
