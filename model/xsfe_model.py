from dataclasses import dataclass, field

LENGTH = 0x01
SIZE = 0x02
HEADER = 0x04
TRUNCATED = 0x08
MARKER = 0x10

ERROR_NAMES = {LENGTH: "LENGTH", SIZE: "SIZE", HEADER: "HEADER", TRUNCATED: "TRUNCATED", MARKER: "MARKER"}

PAUSE = 0
FLUSH = 1
CORE_RESET = 2
RING_RESET = 3

SOC = 0x10
EOC = 0x11
PIH = 0x12
CDT = 0x13
WGT = 0x14
SLH = 0x20

A0 = "a0"
B0 = "b0"

PACKET_WORDS_MAX = 384
PRECINCT_BYTES_MAX = 6144
TABLE_ENTRIES = 8

# a flush or reset can only cut precincts that still hold a table entry, plus the
# few whose bytes wait in the input ahead of the parser
CUT_WINDOW = TABLE_ENTRIES + 4

# dispatch starts precinct N only once precinct N-3 is done, so a held job stops every
# precinct from the third after its own
DISPATCH_DEPTH = 3


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def low_width(width, levels):
    return ceil_div(width, 1 << levels)


def band_widths(width, nlx):
    widths = [low_width(width, nlx)]
    widths += [low_width(width, level - 1) - low_width(width, level) for level in range(nlx, 1, -1)]
    widths += [width - low_width(width, 1), low_width(width, 1), width - low_width(width, 1)]
    return widths


def band_groups(width, nlx):
    return [ceil_div(band_width, 4) for band_width in band_widths(width, nlx)]


def packet_bands(nlx, packet):
    if packet == 0:
        return list(range(nlx))
    return [nlx + packet - 1]


# LH1 and HH1 have floor(Hf / 2) lines, so the last precinct of an odd-height picture codes no packet for them
def present_packets(height, index):
    if index < height // 2:
        return [0, 1, 2, 3]
    return [0, 1]


def truncation(q, r, gain, priority):
    refinement = 1 if priority < r else 0
    return max(0, min(15, q - gain - refinement))


def precinct_header_bytes(nlx):
    return 5 + ceil_div(2 * (nlx + 3), 8)


def packet_header_bytes(long_headers):
    return 7 if long_headers else 5


def packet_field_widths(long_headers):
    # data, count and sign lengths, in header order
    return (20, 20, 15) if long_headers else (15, 13, 11)


def significance_bytes(groups_by_band, coded_bands):
    flags = sum(ceil_div(groups_by_band[band], 8) for band in coded_bands)
    return ceil_div(flags, 8)


def make_tag(overrun, last, line_end, number, packet, truncation_position, band):
    return (overrun << 13) | (last << 12) | (line_end << 11) | ((number & 3) << 9) \
        | (packet << 7) | (truncation_position << 3) | band


def coefficient_word(magnitudes, signs):
    word = 0
    for index in range(4):
        word |= ((signs[index] << 15) | magnitudes[index]) << (16 * index)
    return word


def word_coefficients(word):
    values = []
    for index in range(4):
        lane = (word >> (16 * index)) & 0xFFFF
        magnitude = lane & 0x7FFF
        values.append(-magnitude if lane & 0x8000 else magnitude)
    return values


class ModelError(Exception):
    pass


@dataclass
class Beat:
    data: bytes
    keep: int = 0xFF
    last: bool = False


@dataclass
class Gap:
    cycles: int
    action: int = PAUSE


def beats_from_bytes(data):
    beats = []
    for start in range(0, len(data), 8):
        chunk = bytes(data[start:start + 8])
        beats.append(Beat(chunk.ljust(8, b"\0"), (1 << len(chunk)) - 1, False))
    if beats:
        beats[-1].last = True
    return beats


@dataclass
class PictureHeader:
    width: int
    height: int
    slice_height: int
    nlx: int
    long_headers: bool
    gains: list
    priorities: list

    @property
    def bands(self):
        return self.nlx + 3

    @property
    def groups(self):
        return band_groups(self.width, self.nlx)

    @property
    def precincts(self):
        return ceil_div(self.height, 2)


@dataclass
class BandCode:
    band: int
    groups: int
    truncation: int
    vertical: bool
    significance: bool


@dataclass
class Job:
    packet: int
    complete: bool = False
    raw: bool = False
    bands: list = field(default_factory=list)
    groups: list = field(default_factory=list)
    overrun: int | None = None
    hold: int | None = None
    coefficients: dict = field(default_factory=dict)
    counts: dict = field(default_factory=dict)


@dataclass
class Precinct:
    number: int
    slice_sequence: int
    slice_index: int
    picture_count: int
    first_slice: bool
    segment: int
    origin: tuple
    jobs: list = field(default_factory=list)
    dropped: str | None = None
    q: int = 0
    r: int = 0

    @property
    def droppable(self):
        return self.dropped is not None

    @property
    def coefficients(self):
        merged = {}
        for job in self.jobs:
            merged.update(job.coefficients)
        return merged


@dataclass
class Result:
    precincts: list = field(default_factory=list)
    status: int = 0
    drops: int = 0
    gaps: list = field(default_factory=list)
    tail_status: int = 0
    tail_drops: int = 0
    resumes: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    gap_holds: list = field(default_factory=list)
    holds: int = 0


class Stream:
    def __init__(self, bits, start, words):
        self.bits = bits
        self.position = start
        self.end = start + 32 * words
        self.past = False

    def read(self, count):
        if count == 0:
            return 0
        stop = self.position + count
        if stop > self.end:
            self.past = True
        chunk = self.bits[self.position:stop].ljust(count, "0")
        self.position = stop
        return int(chunk, 2)

    def unary(self):
        zero = self.bits.find("0", self.position)
        if zero < 0:
            zero = max(len(self.bits), self.position)
        value = zero - self.position
        self.position = zero + 1
        if self.position > self.end:
            self.past = True
        return value


def vertical_count(u, predictor, truncation_position):
    margin = predictor - truncation_position
    if u > 2 * margin:
        difference = u - margin
    elif u % 2 == 1:
        difference = -((u + 1) // 2)
    else:
        difference = u // 2
    return min(predictor + difference, 15)


def decode_packet(body, lengths, raw, bands, tops, number, packet, stepping=A0):
    # subpackets start on words, so the image is what a lane sees in its group
    image = bytearray()
    starts = []
    sizes = []
    offset = 0
    for length in lengths:
        words = ceil_div(length, 4)
        chunk = bytes(body[offset:offset + length])
        image += chunk.ljust(4 * words, b"\0")
        starts.append(len(image) // 4 - words)
        sizes.append(words)
        offset += length
    bits = "".join(format(value, "08b") for value in image)
    significance, count, data, sign = (Stream(bits, 32 * starts[index], sizes[index]) for index in range(4))
    streams = (significance, count, data, sign)

    job = Job(packet=packet, complete=True, raw=raw, bands=[code.band for code in bands])
    total = sum(code.groups for code in bands)
    index = 0
    for code in bands:
        top = tops.get(code.band) if code.vertical and not raw else None
        if code.vertical and not raw and top is None:
            raise ModelError(f"band {code.band} predicts from a precinct that was not decoded")
        counts = []
        coefficients = []
        flag = 0
        for group in range(code.groups):
            if job.hold is not None:
                counts.append(None)
                index += 1
                continue
            t = code.truncation
            if raw:
                e = max(count.read(4), t)
            else:
                predictor = t
                if code.vertical:
                    above = top[group]
                    if above is None:
                        raise ModelError(f"band {code.band} group {group} predicts from an undefined count")
                    predictor = max(above, t)
                if code.significance and group % 8 == 0:
                    flag = significance.read(1)
                if code.significance and flag:
                    e = predictor
                elif code.vertical:
                    e = vertical_count(count.unary(), predictor, t)
                else:
                    e = min(t + count.unary(), 15)

            magnitudes = [0, 0, 0, 0]
            planes = e - t
            if planes > 0:
                value = data.read(4 * planes)
                for step in range(planes):
                    nibble = (value >> (4 * (planes - 1 - step))) & 0xF
                    plane = e - 1 - step
                    for lane in range(4):
                        if nibble & (8 >> lane):
                            magnitudes[lane] |= 1 << plane
            signs = [sign.read(1) if magnitude else 0 for magnitude in magnitudes]

            if job.overrun is None and any(stream.past for stream in streams):
                # B0 holds the lane at the group that would read past a subpacket's end
                if stepping == B0:
                    job.hold = index
                    counts.append(None)
                    index += 1
                    continue
                job.overrun = index
            overrun = job.overrun is not None
            tag = make_tag(int(overrun), int(index == total - 1), int(group == code.groups - 1),
                           number, packet, t, code.band)
            job.groups.append((tag, coefficient_word(magnitudes, signs)))
            counts.append(None if overrun else e)
            coefficients.extend(-m if s else m for m, s in zip(magnitudes, signs))
            index += 1
        job.counts[code.band] = counts
        job.coefficients[code.band] = coefficients
    return job


class Interrupted(Exception):
    def __init__(self, position):
        super().__init__(position)
        self.position = position


class Failed(Exception):
    pass


IDLE = "idle"
MAIN = "main"
SLICE = "slice"
PRECINCT = "precinct"
SKIP = "skip"


class Decoder:
    def __init__(self, items, stepping=A0):
        if stepping not in (A0, B0):
            raise ValueError(f"unknown stepping {stepping}")
        self.stepping = stepping
        self.held = []
        self.held_precincts = []
        self.buffer = bytearray()
        self.origin = []
        self.events = []
        for item_index, item in enumerate(items):
            if isinstance(item, Gap):
                self.events.append((len(self.buffer), "gap", item))
                continue
            keep = item.keep & 0xFF
            if not item.last:
                if keep != 0xFF:
                    self.events.append((len(self.buffer), "bad", item_index))
                    continue
                kept = 8
            else:
                if keep & (keep + 1):
                    self.events.append((len(self.buffer), "bad", item_index))
                    self.events.append((len(self.buffer), "end", item_index))
                    continue
                kept = keep.bit_length()
            self.buffer += bytes(item.data[:kept])
            self.origin += [(item_index, lane) for lane in range(kept)]
            if item.last:
                self.events.append((len(self.buffer), "end", item_index))
        self.event_index = 0
        self.position = 0
        self.result = Result()
        self.segment = 0
        self.since_status = 0
        self.since_drops = 0
        self.clear()

    def clear(self):
        self.state = IDLE
        self.header = None
        self.main = None
        self.pictures = 0
        self.picture_count = 0
        self.slice_counter = 0
        self.slices_seen = 0
        self.slice = None
        self.precincts_left = 0
        self.first_in_slice = False
        self.picture_precinct = 0
        self.next_number = 0
        self.current = None
        self.previous = None

    def origin_of(self, position):
        if position < len(self.origin):
            return self.origin[position]
        return (len(self.origin), 0)

    # byte access

    def next_event_position(self):
        if self.event_index < len(self.events):
            return self.events[self.event_index][0]
        return None

    def transparent(self, event):
        _, kind, payload = event
        return kind == "gap" and payload.action in (PAUSE, RING_RESET)

    def take(self, count):
        start = self.position
        stop = start + count
        # a pause or ring reset only marks a point in the stream, so it is passed in
        # order, while the other events stop the step that they fall into
        while self.event_index < len(self.events) and self.events[self.event_index][0] < stop:
            event = self.events[self.event_index]
            if not self.transparent(event):
                raise Interrupted(event[0])
            self.event_index += 1
            self.gap(event[2])
        if stop > len(self.buffer):
            raise Interrupted(len(self.buffer))
        self.position = stop
        return bytes(self.buffer[start:stop])

    def take_number(self, count):
        return int.from_bytes(self.take(count), "big")

    # errors and drops

    def raise_error(self, bits):
        self.result.status |= bits
        self.since_status |= bits
        if self.state == PRECINCT and self.current is not None:
            names = [name for bit, name in ERROR_NAMES.items() if bits & bit]
            self.drop(self.current, " ".join(names))
            self.result.drops = min(self.result.drops + 1, 255)
            self.since_drops += 1
            self.current = None
        if self.state == MAIN:
            self.header = None

    def fail(self, bits):
        self.raise_error(bits)
        self.state = SKIP
        raise Failed()

    def drop(self, precinct, reason):
        if precinct.dropped is None:
            precinct.dropped = reason

    def cut_recent(self, reason):
        recent = [precinct for precinct in self.result.precincts if precinct.segment == self.segment]
        for precinct in recent[-CUT_WINDOW:]:
            self.drop(precinct, reason)

    # a held lane waits for a flush or a core reset, which must also drop its precinct
    def release_holds(self):
        for _, precinct in self.held:
            if precinct.segment != self.segment:
                self.result.notes.append(f"precinct {precinct.number} holds a lane across a gap")
        self.held = []

    # events

    def handle_event(self, kind, payload, partial):
        if kind == "end":
            if self.state == SKIP or (self.state == IDLE and not partial):
                pass
            else:
                self.raise_error(TRUNCATED)
            self.state = IDLE
            self.current = None
        elif kind == "bad":
            self.raise_error(TRUNCATED)
            self.state = SKIP
            self.current = None
        else:
            self.gap(payload)

    def gap(self, item):
        self.result.gaps.append((self.since_status, self.since_drops))
        self.result.gap_holds.append(len(self.held))
        self.since_status = 0
        self.since_drops = 0
        if item.action in (FLUSH, CORE_RESET):
            self.release_holds()
        if item.action == FLUSH:
            self.cut_recent("flush")
            self.current = None
            self.next_number = 0
            self.previous = None
            if self.state == MAIN:
                self.result.notes.append("flush inside a main header")
                self.header = None
            if self.state != IDLE:
                self.state = SKIP
        elif item.action == CORE_RESET:
            self.cut_recent("reset")
            self.result.status = 0
            self.result.drops = 0
            self.clear()
        self.segment += 1

    # main loop

    def run(self):
        partial = False
        while True:
            while self.event_index < len(self.events) and self.events[self.event_index][0] <= self.position:
                _, kind, payload = self.events[self.event_index]
                self.event_index += 1
                self.handle_event(kind, payload, partial)
                partial = False
            if self.position >= len(self.buffer) and self.event_index >= len(self.events):
                break
            try:
                self.step()
                partial = False
            except Failed:
                partial = False
            except Interrupted as stop:
                self.position = stop.position
                partial = True
                if stop.position >= len(self.buffer) and self.event_index >= len(self.events):
                    break
        if self.current is not None and self.state == PRECINCT:
            self.drop(self.current, "unfinished")
            self.result.notes.append("stream ends inside a precinct")
        if self.held:
            self.result.notes.append(f"{len(self.held)} lanes still held at the end of the stream")
        for precinct in self.held_precincts:
            if precinct.dropped not in ("flush", "reset"):
                self.result.notes.append(f"precinct {precinct.number} holds a lane and ends as {precinct.dropped}")
        self.result.tail_status = self.since_status
        self.result.tail_drops = self.since_drops
        return self.result

    def step(self):
        if self.state == IDLE:
            marker = self.marker()
            if marker != bytes([0xFF, SOC]):
                self.fail(MARKER)
            self.start_main()
        elif self.state == MAIN:
            self.main_segment()
        elif self.state == SLICE:
            self.slice_step()
        elif self.state == PRECINCT:
            raise ModelError("precinct state outside a precinct")
        else:
            self.skip()

    def skip(self):
        limit = len(self.buffer)
        for event in self.events[self.event_index:]:
            if not self.transparent(event):
                limit = min(limit, event[0])
                break
        targets = {SOC, SLH} if self.header is not None else {SOC}
        index = self.position
        while True:
            index = self.buffer.find(b"\xff", index, limit)
            if index < 0 or index + 1 >= limit:
                self.advance(limit)
                return
            if self.buffer[index + 1] in targets:
                break
            index += 1
        self.advance(index)
        self.result.resumes.append(self.origin_of(index))
        code = self.take(2)[1]
        if code == SOC:
            self.start_main()
        else:
            self.state = SLICE
            self.slice_header()

    # a first byte other than 0xFF, or a 0xFF before another 0xFF, is taken alone, so that
    # the scan that follows the error can find a marker that starts in the next byte
    def marker(self):
        marker = self.take(2)
        if marker[0] != 0xFF or marker[1] == 0xFF:
            self.position -= 1
            self.fail(MARKER)
        return marker

    def advance(self, position):
        while self.event_index < len(self.events) and self.events[self.event_index][0] <= position \
                and self.transparent(self.events[self.event_index]):
            self.gap(self.events[self.event_index][2])
            self.event_index += 1
        self.position = position

    # main header

    def start_main(self):
        self.state = MAIN
        self.header = None
        self.main = {"pih": None, "cdt": False, "wgt": None}

    def main_segment(self):
        marker = self.marker()
        code = marker[1]
        main = self.main
        if code == PIH:
            if main["pih"] is not None or main["cdt"] or main["wgt"] is not None:
                self.fail(MARKER)
            if self.take_number(2) != 26:
                self.fail(HEADER)
            main["pih"] = self.picture_fields(self.take(24))
        elif code == CDT:
            if main["pih"] is None or main["cdt"]:
                self.fail(MARKER)
            if self.take_number(2) != 4:
                self.fail(HEADER)
            body = self.take(2)
            if body[0] != 12 or body[1] != 0x11:
                self.fail(HEADER)
            main["cdt"] = True
        elif code == WGT:
            if not main["cdt"] or main["wgt"] is not None:
                self.fail(MARKER)
            bands = main["pih"]["nlx"] + 3
            if self.take_number(2) != 2 + 2 * bands:
                self.fail(HEADER)
            body = self.take(2 * bands)
            main["wgt"] = (list(body[0::2]), list(body[1::2]))
        elif code == SLH:
            if main["wgt"] is None:
                self.fail(MARKER)
            fields = main["pih"]
            self.header = PictureHeader(fields["width"], fields["height"], fields["slice_height"],
                                        fields["nlx"], fields["long_headers"],
                                        main["wgt"][0], main["wgt"][1])
            self.picture_count = self.pictures % 65536
            self.pictures += 1
            self.slices_seen = 0
            self.state = SLICE
            self.slice_header()
        elif code in (SOC, EOC):
            self.fail(MARKER)
        else:
            length = self.take_number(2)
            if length < 2:
                self.fail(MARKER)
            self.take(length - 2)

    def picture_fields(self, body):
        def number(offset, count):
            return int.from_bytes(body[offset:offset + count], "big")

        fields = {
            "width": number(8, 2),
            "height": number(10, 2),
            "cw": number(12, 2),
            "slice_height": number(14, 2),
            "nc": body[16],
            "ng": body[17],
            "ss": body[18],
            "fslc": body[21] >> 7,
            "ppoc": (body[21] >> 4) & 7,
            "cpih": body[21] & 15,
            "nlx": body[22] >> 4,
            "nly": body[22] & 15,
            "long_headers": bool(body[23] >> 7),
            "fs": (body[23] >> 2) & 3,
            "rm": body[23] & 3,
        }
        supported = (
            64 <= fields["width"] <= 2048 and fields["height"] >= 1 and fields["cw"] == 0
            and fields["slice_height"] >= 1 and fields["nc"] == 1 and fields["ng"] == 4
            and fields["ss"] == 8 and fields["fslc"] == 0 and fields["ppoc"] == 0
            and fields["cpih"] == 0 and 1 <= fields["nlx"] <= 5 and fields["nly"] == 1
            and fields["fs"] == 1 and fields["rm"] == 0
        )
        if not supported:
            self.fail(HEADER)
        return fields

    # slices

    def slice_header(self):
        if self.take_number(2) != 4:
            self.fail(HEADER)
        index = self.take_number(2)
        header = self.header
        remaining = header.precincts - self.slices_seen * header.slice_height
        if remaining <= 0:
            self.result.notes.append("slice header after the last slice of a picture")
            self.fail(MARKER)
        # slices are counted by the headers taken since the main header, so a case
        # where this differs from Yslh depends on that choice and is rejected
        if index != self.slices_seen:
            self.result.notes.append(f"slice index {index} differs from slice count {self.slices_seen}")
        self.slice = {
            "sequence": self.slice_counter,
            "index": index,
            "first": self.slices_seen == 0,
            "picture": self.picture_count,
        }
        self.slice_counter = (self.slice_counter + 1) % 256
        self.picture_precinct = self.slices_seen * header.slice_height
        self.slices_seen += 1
        self.precincts_left = min(header.slice_height, remaining)
        self.first_in_slice = True
        self.previous = None
        self.state = SLICE

    def slice_step(self):
        if self.precincts_left > 0:
            self.precinct()
            return
        marker = self.marker()
        header = self.header
        if self.slices_seen * header.slice_height < header.precincts:
            if marker != bytes([0xFF, SLH]):
                self.fail(MARKER)
            self.slice_header()
        else:
            if marker != bytes([0xFF, EOC]):
                self.fail(MARKER)
            self.state = IDLE

    # precincts

    def precinct(self):
        header = self.header
        packets = present_packets(header.height, self.picture_precinct)
        precinct = Precinct(
            number=self.next_number,
            slice_sequence=self.slice["sequence"],
            slice_index=self.slice["index"],
            picture_count=self.slice["picture"],
            first_slice=self.slice["first"],
            segment=self.segment,
            origin=self.origin_of(self.position),
            jobs=[Job(packet=packet) for packet in packets],
        )
        self.result.precincts.append(precinct)
        self.current = precinct
        self.state = PRECINCT
        for position, held in self.held:
            if len(self.result.precincts) - 1 - position >= DISPATCH_DEPTH:
                self.result.notes.append(f"precinct {precinct.number} waits for the held precinct {held.number}")

        fields = self.take(precinct_header_bytes(header.nlx))
        length = int.from_bytes(fields[0:3], "big")
        q = fields[3]
        r = fields[4]
        modes = int.from_bytes(fields[5:], "big")
        spare = 8 * (len(fields) - 5) - 2 * header.bands
        modes >>= spare
        vertical = []
        significance = []
        for band in range(header.bands):
            mode = (modes >> (2 * (header.bands - 1 - band))) & 3
            vertical.append(bool(mode & 1))
            significance.append(bool(mode & 2))
        precinct.q = q
        precinct.r = r
        if length > PRECINCT_BYTES_MAX:
            self.fail(SIZE)
        if self.first_in_slice and any(vertical):
            self.fail(HEADER)

        truncations = [truncation(q, r, header.gains[band], header.priorities[band])
                       for band in range(header.bands)]
        groups = header.groups
        counts = {}
        used = 0
        header_length = packet_header_bytes(header.long_headers)
        data_width, count_width, sign_width = packet_field_widths(header.long_headers)
        for slot, packet in enumerate(packets):
            value = self.take_number(header_length)
            total_width = 8 * header_length
            raw = bool(value >> (total_width - 1))
            data_length = (value >> (total_width - 1 - data_width)) & ((1 << data_width) - 1)
            count_length = (value >> (total_width - 1 - data_width - count_width)) & ((1 << count_width) - 1)
            sign_length = (value >> (total_width - 1 - data_width - count_width - sign_width)) \
                & ((1 << sign_width) - 1)
            bands = packet_bands(header.nlx, packet)
            coded = [] if raw else [band for band in bands if significance[band]]
            significance_length = significance_bytes(groups, coded)
            lengths = (significance_length, count_length, data_length, sign_length)
            words = sum(ceil_div(length_value, 4) for length_value in lengths)
            errors = 0
            if used + header_length + sum(lengths) > length:
                errors |= LENGTH
            if words > PACKET_WORDS_MAX:
                errors |= SIZE
            if errors:
                self.fail(errors)
            body = self.take(sum(lengths))
            used += header_length + sum(lengths)
            codes = [BandCode(band, groups[band], truncations[band], vertical[band], significance[band])
                     for band in bands]
            job = decode_packet(body, lengths, raw, codes, self.previous or {}, precinct.number, packet,
                                self.stepping)
            precinct.jobs[slot] = job
            if job.hold is not None:
                self.result.holds += 1
                self.held.append((len(self.result.precincts) - 1, precinct))
                if not any(held is precinct for held in self.held_precincts):
                    self.held_precincts.append(precinct)
            counts.update(job.counts)
        self.take(length - used)

        self.current = None
        self.next_number = (self.next_number + 1) % TABLE_ENTRIES
        self.picture_precinct += 1
        self.previous = counts
        self.precincts_left -= 1
        self.first_in_slice = False
        self.state = SLICE


def decode(items, stepping=A0):
    return Decoder(items, stepping).run()


def decode_bytes(data, stepping=A0):
    return decode(beats_from_bytes(data), stepping)
