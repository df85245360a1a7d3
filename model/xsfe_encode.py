from dataclasses import dataclass, field

import numpy as np

import xsfe_model as model

BIT_LENGTH = np.array([value.bit_length() for value in range(1 << 15)], dtype=np.int64)

CAP = 0x50
COM = 0x15


@dataclass
class Fault:
    kind: str
    precinct: int = 0
    packet: int = 0
    amount: int = 0
    field: str = ""


@dataclass
class PictureConfig:
    width: int = 256
    height: int = 4
    nlx: int = 5
    slice_height: int = 2
    long_headers: bool = False
    source: str = "image"
    bits_per_sample: float = 2.0
    quantization: tuple | None = None
    vertical: float = 1.0
    significance: float = 1.0
    raw: object = "auto"
    padding: tuple = (0, 0)
    precinct_modes: dict = field(default_factory=dict)
    repeats: dict = field(default_factory=dict)
    segments: dict = field(default_factory=dict)
    gains: list | None = None
    priorities: list | None = None
    faults: list = field(default_factory=list)
    seed: int = 1


@dataclass
class EncodedPrecinct:
    index: int
    slice: int
    first: bool
    q: int
    r: int
    truncation: list
    vertical: list
    significance: list
    raw: list
    coefficients: list
    counts: list
    offset: int = 0
    end: int = 0
    packets: list = field(default_factory=list)


@dataclass
class EncodedPicture:
    config: PictureConfig
    data: bytes
    markers: list
    precincts: list
    gains: list
    priorities: list


class BitWriter:
    def __init__(self):
        self.parts = []
        self.count = 0

    def put(self, value, width):
        if width:
            self.parts.append(format(value, f"0{width}b"))
            self.count += width

    def unary(self, value):
        self.parts.append("1" * value + "0")
        self.count += value + 1

    def bytes(self):
        bits = "".join(self.parts)
        bits += "0" * (-len(bits) % 8)
        if not bits:
            return b""
        return int(bits, 2).to_bytes(len(bits) // 8, "big")


def default_gains(nlx):
    gains = [nlx]
    gains += [level - 1 for level in range(nlx, 1, -1)]
    gains += [0, 0, 0]
    return gains


def default_priorities(nlx):
    return list(range(nlx + 3))


# wavelet source

def lift(lines):
    even = lines[:, 0::2]
    odd = lines[:, 1::2]
    even_count = even.shape[1]
    odd_count = odd.shape[1]
    odd_index = np.arange(odd_count)
    right = even[:, np.minimum(odd_index + 1, even_count - 1)]
    high = odd - np.floor_divide(even[:, odd_index] + right, 2)
    even_index = np.arange(even_count)
    before = high[:, np.clip(even_index - 1, 0, odd_count - 1)]
    after = high[:, np.clip(even_index, 0, odd_count - 1)]
    low = even + np.floor_divide(before + after + 2, 4)
    return low, high


def synthetic_image(width, rows, rng):
    y, x = np.mgrid[0:rows, 0:width].astype(np.float64)
    image = 2048.0 + 600.0 * np.sin(2 * np.pi * x / rng.uniform(180, 700) + rng.uniform(0, 6))
    image += 400.0 * np.cos(2 * np.pi * y / rng.uniform(20, 90) + rng.uniform(0, 6))
    image += (x - width / 2) * rng.uniform(-0.6, 0.6)
    for _ in range(max(3, width // 96)):
        left = rng.integers(0, width)
        top = rng.integers(0, rows)
        image[top:top + rng.integers(2, rows + 2), left:left + rng.integers(4, 200)] += rng.uniform(-700, 700)
    texture = rng.normal(0, 1, (rows, width))
    image += 18.0 * texture + 6.0 * np.roll(texture, 1, axis=1)
    return np.clip(np.rint(image), 0, 4095).astype(np.int64) - 2048


def image_bands(width, height, nlx, rng):
    precincts = model.ceil_div(height, 2)
    image = synthetic_image(width, 2 * precincts, rng)
    vertical_low, vertical_high = lift(image.T)
    vertical_low = vertical_low.T
    vertical_high = vertical_high.T
    line_bands = []
    low = vertical_low
    highs = []
    for _ in range(nlx):
        low, high = lift(low)
        highs.append(high)
    line_bands.append(low)
    for band in range(1, nlx):
        line_bands.append(highs[nlx - band])
    line_bands.append(highs[0])
    low_one, high_one = lift(vertical_high)
    line_bands += [low_one, high_one]
    return [[line_bands[band][precinct] for band in range(nlx + 3)] for precinct in range(precincts)]


def random_bands(width, height, nlx, rng):
    precincts = model.ceil_div(height, 2)
    widths = model.band_widths(width, nlx)
    scales = [300.0] + [40.0 / (1 + band) for band in range(1, nlx)] + [12.0, 10.0, 6.0]
    pictures = []
    previous = None
    for _ in range(precincts):
        bands = []
        for band, band_width in enumerate(widths):
            values = rng.laplace(0, scales[band], band_width)
            if previous is not None:
                values += 0.6 * previous[band]
            bands.append(values)
        previous = bands
        pictures.append([np.rint(values).astype(np.int64) for values in bands])
    return pictures


def limit(values, groups):
    padded = np.zeros(4 * groups, dtype=np.int64)
    padded[:len(values)] = np.clip(values, -(1 << 15) + 1, (1 << 15) - 1)
    return padded


# counts and sizes

def quantize(values, truncation_position):
    magnitudes = (np.abs(values) >> truncation_position) << truncation_position
    return np.where(values < 0, -magnitudes, magnitudes)


def group_counts(values, truncation_position):
    magnitudes = np.abs(values).reshape(-1, 4).max(axis=1)
    quantized = (magnitudes >> truncation_position) << truncation_position
    return np.maximum(BIT_LENGTH[quantized], truncation_position)


def unary_codes(counts, predictors, truncation_position, vertical):
    if not vertical:
        return counts - truncation_position
    margin = predictors - truncation_position
    difference = counts - predictors
    return np.where(difference == 0, 0,
                    np.where(difference > margin, difference + margin,
                             np.where(difference > 0, 2 * difference, -2 * difference - 1)))


def vertical_code(count, predictor, truncation_position):
    margin = predictor - truncation_position
    difference = count - predictor
    if difference == 0:
        return 0
    if 0 < difference <= margin:
        return 2 * difference
    if difference < 0:
        return -2 * difference - 1
    return difference + margin


def band_bits(counts, predictors, truncation_position, vertical, significance):
    codes = unary_codes(counts, predictors, truncation_position, vertical) + 1
    if not significance:
        return 0, int(codes.sum())
    flags = model.ceil_div(len(counts), 8)
    differs = np.zeros(8 * flags, dtype=bool)
    differs[:len(counts)] = counts != predictors
    chunk_bits = np.zeros(8 * flags, dtype=np.int64)
    chunk_bits[:len(counts)] = codes
    coded = differs.reshape(flags, 8).any(axis=1)
    return flags, int(chunk_bits.reshape(flags, 8).sum(axis=1)[coded].sum())


def packet_sizes(plans, raw, long_headers):
    flags = 0
    count_bits = 0
    data_bits = 0
    sign_bits = 0
    for plan in plans:
        if raw:
            count_bits += 4 * len(plan["counts"])
        else:
            band_flags, bits = band_bits(plan["counts"], plan["predictors"], plan["truncation"],
                                         plan["vertical"], plan["significance"])
            flags += band_flags
            count_bits += bits
        data_bits += 4 * int((plan["counts"] - plan["truncation"]).sum())
        sign_bits += int(np.count_nonzero(plan["quantized"]))
    lengths = (model.ceil_div(flags, 8), model.ceil_div(count_bits, 8),
               model.ceil_div(data_bits, 8), model.ceil_div(sign_bits, 8))
    return model.packet_header_bytes(long_headers) + sum(lengths), lengths


def plan_band(values, truncation_position, top, vertical, significance):
    counts = group_counts(values, truncation_position)
    predictors = np.maximum(top, truncation_position) if vertical else np.full_like(counts, truncation_position)
    return {
        "truncation": truncation_position,
        "counts": counts,
        "predictors": predictors,
        "vertical": vertical,
        "significance": significance,
        "quantized": quantize(values, truncation_position),
    }


# packing

def pack_packet(plans, raw, long_headers):
    significance = BitWriter()
    count = BitWriter()
    data = BitWriter()
    sign = BitWriter()
    for plan in plans:
        t = plan["truncation"]
        counts = plan["counts"]
        predictors = plan["predictors"]
        quantized = plan["quantized"]
        flag = 0
        for group in range(len(counts)):
            e = int(counts[group])
            if raw:
                count.put(e, 4)
            else:
                if plan["significance"] and group % 8 == 0:
                    chunk = slice(group, group + 8)
                    flag = int(np.array_equal(counts[chunk], predictors[chunk]))
                    significance.put(flag, 1)
                if not (plan["significance"] and flag):
                    if plan["vertical"]:
                        count.unary(vertical_code(e, int(predictors[group]), t))
                    else:
                        count.unary(e - t)
            values = quantized[4 * group:4 * group + 4]
            magnitudes = [abs(int(value)) for value in values]
            for plane in range(e - 1, t - 1, -1):
                nibble = 0
                for lane in range(4):
                    nibble = (nibble << 1) | ((magnitudes[lane] >> plane) & 1)
                data.put(nibble, 4)
            for lane in range(4):
                if magnitudes[lane]:
                    sign.put(int(values[lane] < 0), 1)
    return [writer.bytes() for writer in (significance, count, data, sign)]


def packet_header(raw, lengths, long_headers, fields=None):
    data_width, count_width, sign_width = model.packet_field_widths(long_headers)
    _, count_length, data_length, sign_length = lengths
    if fields:
        data_length, count_length, sign_length = fields
    for value, width in ((data_length, data_width), (count_length, count_width), (sign_length, sign_width)):
        if not 0 <= value < (1 << width):
            raise ValueError(f"packet length {value} does not fit {width} bits")
    total = 8 * model.packet_header_bytes(long_headers)
    value = int(raw) << (total - 1)
    value |= data_length << (total - 1 - data_width)
    value |= count_length << (total - 1 - data_width - count_width)
    value |= sign_length << (total - 1 - data_width - count_width - sign_width)
    return value.to_bytes(total // 8, "big")


# picture

class Encoder:
    def __init__(self, config):
        self.config = config
        self.rng = np.random.default_rng(config.seed)
        self.nlx = config.nlx
        self.bands = config.nlx + 3
        self.groups = model.band_groups(config.width, config.nlx)
        self.gains = list(config.gains or default_gains(config.nlx))
        self.priorities = list(config.priorities or default_priorities(config.nlx))
        source = image_bands if config.source == "image" else random_bands
        pictures = source(config.width, config.height, config.nlx, self.rng)
        self.values = [[limit(bands[band], self.groups[band]) for band in range(self.bands)]
                       for bands in pictures]
        for index, original in config.repeats.items():
            self.values[index] = self.values[original]
        self.faults = list(config.faults)

    def faults_of(self, kind, precinct=None):
        return [fault for fault in self.faults
                if fault.kind == kind and (precinct is None or fault.precinct == precinct)]

    def choose_modes(self, index, first):
        vertical = [not first and self.rng.random() < self.config.vertical for _ in range(self.bands)]
        significance = [bool(self.rng.random() < self.config.significance) for _ in range(self.bands)]
        raw_choice = []
        for _ in range(4):
            if self.config.raw in ("auto", "never", "always"):
                raw_choice.append(self.config.raw)
            else:
                raw_choice.append("always" if self.rng.random() < self.config.raw else "never")
        if index in self.config.precinct_modes:
            mode = self.config.precinct_modes[index]
            vertical = [bool(mode & 1)] * self.bands
            significance = [bool(mode & 2)] * self.bands
        return vertical, significance, raw_choice

    def plan(self, values, q, r, top, vertical, significance, raw_choice, packets):
        truncations = [model.truncation(q, r, self.gains[band], self.priorities[band])
                       for band in range(self.bands)]
        plans = [plan_band(values[band], truncations[band],
                           top[band] if top is not None else None, vertical[band], significance[band])
                 for band in range(self.bands)]
        size = model.precinct_header_bytes(self.nlx)
        raw = []
        for packet in packets:
            packet_plans = [plans[band] for band in model.packet_bands(self.nlx, packet)]
            coded, _ = packet_sizes(packet_plans, False, self.config.long_headers)
            uncoded, _ = packet_sizes(packet_plans, True, self.config.long_headers)
            choice = raw_choice[packet]
            use_raw = choice == "always" or (choice == "auto" and uncoded < coded)
            raw.append(use_raw)
            size += uncoded if use_raw else coded
        return truncations, plans, raw, size

    def rate_control(self, values, top, vertical, significance, raw_choice, packets):
        if self.config.quantization is not None:
            q, r = self.config.quantization
            return (q, r) + self.plan(values, q, r, top, vertical, significance, raw_choice, packets)
        lines = 2 if len(packets) == 4 else 1
        budget = int(self.config.bits_per_sample * lines * self.config.width / 8)
        best = None
        smallest = None
        # the size falls as q rises, so each r stops at its first q that fits
        for r in range(0, self.bands + 1):
            for q in range(0, 16 + max(self.gains) + 1):
                planned = self.plan(values, q, r, top, vertical, significance, raw_choice, packets)
                size = planned[3]
                if smallest is None or size < smallest[0]:
                    smallest = (size, q, r, planned)
                if size <= budget:
                    if best is None or size > best[0]:
                        best = (size, q, r, planned)
                    break
        chosen = best or smallest
        return (chosen[1], chosen[2]) + chosen[3]

    def precinct(self, index, slice_number, first, top):
        values = self.values[index]
        present = model.present_packets(self.config.height, index)
        vertical, significance, raw_choice = self.choose_modes(index, first)
        q, r, truncations, plans, raw, _ = self.rate_control(values, top, vertical, significance, raw_choice,
                                                             present)
        header_vertical = list(vertical)
        for fault in self.faults_of("vertical_first", index):
            if not first:
                raise ValueError("vertical_first needs a slice's first precinct")
            header_vertical[fault.amount] = True

        packets = []
        for packet in present:
            bands = model.packet_bands(self.nlx, packet)
            packet_plans = [plans[band] for band in bands]
            subpackets = pack_packet(packet_plans, raw[packet], self.config.long_headers)
            _, lengths = packet_sizes(packet_plans, raw[packet], self.config.long_headers)
            actual = tuple(len(part) for part in subpackets)
            if actual != lengths:
                raise AssertionError(f"size estimate {lengths} differs from packing {actual}")
            packets.append(subpackets)

        for fault in self.faults_of("oversize", index):
            subpackets = packets[fault.packet]
            words = sum(model.ceil_div(len(part), 4) for part in subpackets)
            filler = fault.amount or max(0, model.PACKET_WORDS_MAX + 1 - words) * 4 + 4
            subpackets[2] = subpackets[2] + bytes(filler)

        low, high = self.config.padding
        padding = int(self.rng.integers(low, high + 1)) if high > low else low
        packet_lengths = [model.packet_header_bytes(self.config.long_headers) + sum(len(part) for part in parts)
                          for parts in packets]
        length = sum(packet_lengths) + padding

        encoded_packets = []
        used = 0
        for packet, parts in enumerate(packets):
            lengths = tuple(len(part) for part in parts)
            fields = (lengths[2], lengths[1], lengths[3])
            used += packet_lengths[packet]
            for fault in self.faults_of("length", index):
                if fault.packet == packet:
                    fields = (fields[0] + length - used + 1 + fault.amount, fields[1], fields[2])
            for fault in self.faults_of("overrun", index):
                if fault.packet == packet:
                    shift = fault.amount or max(4, fields[1] // 8 * 4)
                    if shift > fields[1]:
                        raise ValueError("overrun shift longer than the count subpacket")
                    fields = (fields[0] + shift, fields[1] - shift, fields[2])
            header = packet_header(raw[packet], lengths, self.config.long_headers, fields)
            encoded_packets.append(header + b"".join(parts))

        written_length = length
        for fault in self.faults_of("lprc", index):
            written_length = length | (fault.amount or 0x10000)
        modes = 0
        for band in range(self.bands):
            modes = (modes << 2) | (int(significance[band]) << 1) | int(header_vertical[band])
        mode_bytes = model.precinct_header_bytes(self.nlx) - 5
        modes <<= 8 * mode_bytes - 2 * self.bands
        head = written_length.to_bytes(3, "big") + bytes([q, r]) + modes.to_bytes(mode_bytes, "big")

        coded = {band for packet in present for band in model.packet_bands(self.nlx, packet)}
        encoded = EncodedPrecinct(
            index=index, slice=slice_number, first=first, q=q, r=r, truncation=truncations,
            vertical=vertical, significance=significance, raw=raw,
            coefficients=[plans[band]["quantized"] if band in coded else None for band in range(self.bands)],
            counts=[plans[band]["counts"] if band in coded else None for band in range(self.bands)],
        )
        spans = []
        position = len(head)
        for packet_bytes in encoded_packets:
            spans.append((position, position + len(packet_bytes)))
            position += len(packet_bytes)
        encoded.packets = spans
        body = head + b"".join(encoded_packets) + bytes(padding)
        return encoded, body

    def picture_header(self):
        config = self.config
        fields = {
            "width": config.width, "height": config.height, "cw": 0, "slice_height": config.slice_height,
            "nc": 1, "ng": 4, "ss": 8, "bw": 20, "fq": 8, "br": 4, "fslc": 0, "ppoc": 0, "cpih": 0,
            "nlx": config.nlx, "nly": 1, "lh": int(config.long_headers), "rl": 0, "qpih": 0, "fs": 1, "rm": 0,
        }
        for fault in self.faults_of("pih"):
            fields[fault.field] = fault.amount
        body = bytes(8)
        for name in ("width", "height", "cw", "slice_height"):
            body += fields[name].to_bytes(2, "big")
        body += bytes([fields["nc"], fields["ng"], fields["ss"], fields["bw"],
                       (fields["fq"] << 4) | fields["br"],
                       (fields["fslc"] << 7) | (fields["ppoc"] << 4) | fields["cpih"],
                       (fields["nlx"] << 4) | fields["nly"],
                       (fields["lh"] << 7) | (fields["rl"] << 6) | (fields["qpih"] << 4)
                       | (fields["fs"] << 2) | fields["rm"]])
        return segment(model.PIH, body)

    def component_table(self):
        depth = 12
        sampling = 0x11
        for fault in self.faults_of("cdt"):
            if fault.field == "depth":
                depth = fault.amount
            else:
                sampling = fault.amount
        return segment(model.CDT, bytes([depth, sampling]))

    def weights_table(self):
        body = b""
        bands = self.bands + sum(fault.amount for fault in self.faults_of("wgt"))
        for band in range(bands):
            body += bytes([self.gains[band % self.bands], self.priorities[band % self.bands]])
        return segment(model.WGT, body)

    def encode(self):
        config = self.config
        extra = config.segments
        data = bytearray()
        markers = [0]
        data += bytes([0xFF, model.SOC])
        for code, body in extra.get("soc", []):
            data += segment(code, body)
        data += self.picture_header()
        for code, body in extra.get("pih", []):
            data += segment(code, body)
        data += self.component_table()
        for code, body in extra.get("cdt", []):
            data += segment(code, body)
        data += self.weights_table()
        for code, body in extra.get("wgt", []):
            data += segment(code, body)

        precincts = []
        total = len(self.values)
        slices = model.ceil_div(total, config.slice_height)
        missing = {fault.precinct for fault in self.faults_of("missing_slh")}
        for slice_number in range(slices):
            if slice_number not in missing:
                markers.append(len(data))
                data += bytes([0xFF, model.SLH, 0, 4]) + slice_number.to_bytes(2, "big")
            top = None
            first_index = slice_number * config.slice_height
            for index in range(first_index, min(total, first_index + config.slice_height)):
                encoded, body = self.precinct(index, slice_number, index == first_index, top)
                encoded.offset = len(data)
                encoded.packets = [(encoded.offset + start, encoded.offset + stop)
                                   for start, stop in encoded.packets]
                data += body
                encoded.end = len(data)
                precincts.append(encoded)
                top = encoded.counts
        data += bytes([0xFF, model.EOC])
        return EncodedPicture(config, bytes(data), markers, precincts, self.gains, self.priorities)


def segment(code, body):
    return bytes([0xFF, code]) + (len(body) + 2).to_bytes(2, "big") + body


def encode(config):
    return Encoder(config).encode()
