import argparse
import pathlib
import sys
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from twiddle import POINTS, TONE  # noqa: E402

BINS = POINTS
LAGS = 24
ROOTS = 8
SLICES = 4
STREAMS_PER_SLICE = 4
STREAMS = SLICES * STREAMS_PER_SLICE
DUMP_REPORTS = 280

# METRIC FORMAT
METRIC_BIAS = 40    # exponent offset of the normalizer, 16 plus the 2^24 lost in the lanes, store and rotators
FORMAT_BIAS = 16    # exponent of 1.0 in a metric word
METRIC_SATURATED = 0xFFFF
MANTISSA_BITS = 11
MANTISSA_ONE = 1 << MANTISSA_BITS

TONE_RE = np.array([re for re, _ in TONE], dtype=np.int64)
TONE_IM = np.array([im for _, im in TONE], dtype=np.int64)

REPORT_DETECTION = 1
REPORT_END = 2
REPORT_DUMP = 3

# REGISTER MAP
REG_OCCASION = 0x010
REG_DETECT = 0x014
REG_ROOT_A = 0x100
REG_ROOT_B = 0x104


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# LAG LANES

def lane_phases(u, c, lag):
    k = np.arange(BINS, dtype=np.int64)
    return (u * (k * lag + lag * (lag + 1) // 2) + c * lag) % BINS


def lag_products(stream, lag):
    """Exact p = X[k] * conj(X[k+lag]) for k = 0..838 (33-bit re and im)."""
    i_now = stream[:, 0]
    q_now = stream[:, 1]
    i_lag = np.roll(i_now, -lag)
    q_lag = np.roll(q_now, -lag)
    return i_now * i_lag + q_now * q_lag, q_now * i_lag - i_now * q_lag


def derotated_products(stream, u, c, lag):
    """v = p * conj(T(q)) rounded to 28 bits, for k = 0..838."""
    p_re, p_im = lag_products(stream, lag)
    q = lane_phases(u, c, lag)
    t_re = TONE_RE[q]
    t_im = TONE_IM[q]
    v_re = (p_re * t_re + p_im * t_im + (1 << 14)) >> 15
    v_im = (p_im * t_re - p_re * t_im + (1 << 14)) >> 15
    return v_re, v_im


def lane_sums(stream, u, c):
    """Exact 38-bit lane sums of one stream, shape (24, 2), lag l in row l - 1."""
    sums = np.zeros((LAGS, 2), dtype=np.int64)
    for lag in range(1, LAGS + 1):
        v_re, v_im = derotated_products(stream, u, c, lag)
        sums[lag - 1] = (v_re.sum(), v_im.sum())
    return sums


def store_values(sums):
    return (sums + (1 << 7)) >> 8


def stored_sums(slice_streams, u, c):
    """Stored lag sums of one slice over its four streams, shape (24, 2), 32 bits."""
    total = np.zeros((LAGS, 2), dtype=np.int64)
    for stream in slice_streams:
        total += store_values(lane_sums(stream, u, c))
    return total


def gathered_sums(occasion, u, c):
    """R(l) over the four slices, shape (24, 2), 34 bits."""
    total = np.zeros((LAGS, 2), dtype=np.int64)
    for slice_index in range(SLICES):
        first = slice_index * STREAMS_PER_SLICE
        total += stored_sums(occasion[first:first + STREAMS_PER_SLICE], u, c)
    return total


# ENERGY

def stream_energy(stream):
    return int((stream[:, 0] * stream[:, 0] + stream[:, 1] * stream[:, 1]).sum())


def slice_energy(slice_streams):
    return sum(stream_energy(stream) for stream in slice_streams)


def occasion_energy(occasion):
    return sum(stream_energy(stream) for stream in occasion)


# ROTATORS

def rotator_terms(gathered):
    """term(l, d), shape (839, 24, 2), 35 bits."""
    delay = np.arange(BINS, dtype=np.int64)[:, None]
    lag = np.arange(1, LAGS + 1, dtype=np.int64)[None, :]
    phase = (lag * delay) % BINS
    t_re = TONE_RE[phase]
    t_im = TONE_IM[phase]
    r_re = gathered[:, 0][None, :]
    r_im = gathered[:, 1][None, :]
    terms = np.empty((BINS, LAGS, 2), dtype=np.int64)
    terms[:, :, 0] = (r_re * t_re + r_im * t_im + (1 << 10)) >> 11
    terms[:, :, 1] = (r_im * t_re - r_re * t_im + (1 << 10)) >> 11
    return terms


def transform(gathered):
    """S(d) for d = 0..838, shape (839, 2), 40 bits."""
    return rotator_terms(gathered).sum(axis=1)


# METRIC

def metric(s_re, s_im, energy):
    s_re = int(s_re)
    s_im = int(s_im)
    energy = int(energy)

    largest = max(abs(s_re), abs(s_im))
    power_shift = max(0, largest.bit_length() - 16)
    short_re = s_re >> power_shift
    short_im = s_im >> power_shift
    power = short_re * short_re + short_im * short_im

    if energy == 0 or power == 0:
        return 0

    energy_shift = max(0, energy.bit_length() - 16)
    short_energy = energy >> energy_shift
    divisor = short_energy * short_energy

    power_bits = power.bit_length()
    divisor_bits = divisor.bit_length()
    power_norm = power << (34 - power_bits)
    divisor_norm = divisor << (34 - divisor_bits)

    k = 0 if power_norm >= divisor_norm else 1
    quotient = (power_norm << (MANTISSA_BITS + k)) // divisor_norm

    exponent = (power_bits - divisor_bits) + 2 * power_shift - 2 * energy_shift - k + METRIC_BIAS
    if exponent < 1:
        return 0
    if exponent > 31:
        return METRIC_SATURATED
    return (exponent << MANTISSA_BITS) + (quotient - MANTISSA_ONE)


def metrics(transformed, energy):
    return [metric(s_re, s_im, energy) for s_re, s_im in transformed]


def metric_value(word):
    """Exact value of a metric word (0xFFFF is taken at its face value)."""
    if word == 0:
        return Fraction(0)
    exponent = word >> MANTISSA_BITS
    mantissa = word & (MANTISSA_ONE - 1)
    return Fraction(MANTISSA_ONE + mantissa, MANTISSA_ONE) * Fraction(2) ** (exponent - FORMAT_BIAS)


def metric_from_value(value):
    """Largest metric word not above a positive value, for configuring THRESHOLD."""
    value = Fraction(value)
    if value <= 0:
        return 0
    exponent = FORMAT_BIAS
    while value >= Fraction(2) ** (exponent - FORMAT_BIAS + 1):
        exponent += 1
    while value < Fraction(2) ** (exponent - FORMAT_BIAS):
        exponent -= 1
    if exponent < 1:
        return 0
    if exponent > 31:
        return METRIC_SATURATED
    mantissa = int(value / Fraction(2) ** (exponent - FORMAT_BIAS) * MANTISSA_ONE) - MANTISSA_ONE
    return (exponent << MANTISSA_BITS) + mantissa


def metric_sum(a, b):
    if a == 0 and b == 0:
        return 0
    if b > a:
        a, b = b, a
    exponent_a = a >> MANTISSA_BITS
    exponent_b = b >> MANTISSA_BITS
    fraction_a = MANTISSA_ONE + (a & (MANTISSA_ONE - 1))
    fraction_b = 0 if b == 0 else MANTISSA_ONE + (b & (MANTISSA_ONE - 1))
    distance = exponent_a - exponent_b
    total = fraction_a + (0 if distance >= 12 else fraction_b >> distance)
    if total >= 2 * MANTISSA_ONE:
        total >>= 1
        exponent_a += 1
    if exponent_a > 31:
        return METRIC_SATURATED
    return (exponent_a << MANTISSA_BITS) + (total - MANTISSA_ONE)


def fraction_scale(word, shift):
    if word == 0:
        return 0
    exponent = (word >> MANTISSA_BITS) - shift
    if exponent < 1:
        return 0
    return (exponent << MANTISSA_BITS) | (word & (MANTISSA_ONE - 1))


# PAIRING

@dataclass
class ZoneResult:
    zone: int
    best: int
    best_delay: int
    doppler: int
    second: int
    reported: bool


def pair_zone(powers, u, start, ncs):
    best = 0
    best_delay = start % BINS
    best_doppler = 0
    second = 0
    for delay in range(start, start + ncs):
        delay %= BINS
        ahead = powers[(delay + u) % BINS]
        behind = powers[(delay - u) % BINS]
        paired = metric_sum(powers[delay], max(ahead, behind))
        doppler = 1 if behind > ahead else 0
        if paired > best:
            second = best
            best = paired
            best_delay = delay
            best_doppler = doppler
        elif paired > second:
            second = paired
    return best, best_delay, best_doppler, second


def paired_metric(powers, u, delay):
    delay %= BINS
    ahead = powers[(delay + u) % BINS]
    behind = powers[(delay - u) % BINS]
    return metric_sum(powers[delay], max(ahead, behind))


def pair_root(powers, u, zones, ncs, threshold, fraction):
    peak_floor = fraction_scale(max(powers), fraction)
    results = []
    for zone in range(zones):
        start = zone * ncs
        best, best_delay, doppler, second = pair_zone(powers, u, start, ncs)
        # A tie between two zones goes to the later one, so the last delay must beat the delay after the
        # zone when that delay lies in a zone (every zone but the last, and the last with ZONES * NCS = 839).
        # Otherwise, and at the first delay, it need only equal it, or a flat zone would never report.
        edge_peak = True
        if best_delay == start % BINS:
            edge_peak = edge_peak and best >= paired_metric(powers, u, start - 1)
        if best_delay == (start + ncs - 1) % BINS:
            after = paired_metric(powers, u, start + ncs)
            after_in_zone = zone + 1 < zones or zones * ncs == BINS
            edge_peak = edge_peak and (best > after if after_in_zone else best >= after)
        reported = best >= threshold and best >= peak_floor and edge_peak
        results.append(ZoneResult(zone, best, best_delay, doppler, second, reported))
    return results


# REPORT WORDS

def detection_word(occasion, root, preamble, doppler, timing, best, second):
    return ((REPORT_DETECTION << 62) | ((occasion & 3) << 60) | ((root & 7) << 57)
            | ((preamble & 63) << 51) | ((doppler & 1) << 50) | ((timing & 1023) << 40)
            | ((best & 0xFFFF) << 16) | (second & 0xFFFF))


def end_word(occasion, roots, detections, energy):
    return ((REPORT_END << 62) | ((occasion & 3) << 60) | ((roots & 15) << 56)
            | ((min(detections, 255)) << 48) | (energy & ((1 << 45) - 1)))


def dump_word(root, delay, powers):
    def power_at(index):
        return powers[index] if index < BINS else 0
    return ((REPORT_DUMP << 62) | ((root & 7) << 59) | ((delay & 1023) << 49)
            | (power_at(delay + 2) << 32) | (power_at(delay + 1) << 16) | power_at(delay))


def report_fields(word):
    kind = word >> 62
    if kind == REPORT_DETECTION:
        return {"type": kind, "occasion": (word >> 60) & 3, "root": (word >> 57) & 7,
                "preamble": (word >> 51) & 63, "doppler": (word >> 50) & 1,
                "timing": (word >> 40) & 1023, "metric": (word >> 16) & 0xFFFF,
                "second": word & 0xFFFF}
    if kind == REPORT_END:
        return {"type": kind, "occasion": (word >> 60) & 3, "roots": (word >> 56) & 15,
                "detections": (word >> 48) & 255, "energy": word & ((1 << 45) - 1)}
    return {"type": kind, "root": (word >> 59) & 7, "delay": (word >> 49) & 1023,
            "powers": [word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF]}


# CONFIGURATION

@dataclass
class RootConfig:
    u: int
    c: int
    zones: int
    first: int


@dataclass
class OccasionConfig:
    roots: list = field(default_factory=list)
    dump: int = 0
    ncs: int = 0
    threshold: int = 0
    fraction: int = 0


def config_from_registers(registers):
    """Occasion configuration from a map of register offset to written value."""
    occasion_reg = registers.get(REG_OCCASION, 0)
    detect_reg = registers.get(REG_DETECT, 0)
    count = min(occasion_reg & 0xF, ROOTS)
    roots = []
    for index in range(count):
        root_a = registers.get(REG_ROOT_A + 8 * index, 0)
        root_b = registers.get(REG_ROOT_B + 8 * index, 0)
        roots.append(RootConfig(u=root_a & 0x3FF, c=(root_a >> 16) & 0x3FF,
                                zones=root_b & 0x7F, first=(root_b >> 8) & 0x3F))
    return OccasionConfig(roots=roots, dump=(occasion_reg >> 8) & 1, ncs=(occasion_reg >> 16) & 0x3FF,
                          threshold=detect_reg & 0xFFFF, fraction=(detect_reg >> 16) & 0xF)


def register_writes(config, root_count=None):
    """Register writes (offset, value) that configure one occasion."""
    count = len(config.roots) if root_count is None else root_count
    writes = [(REG_OCCASION, (count & 0xF) | (config.dump << 8) | (config.ncs << 16)),
              (REG_DETECT, config.threshold | (config.fraction << 16))]
    for index, root in enumerate(config.roots):
        writes.append((REG_ROOT_A + 8 * index, root.u | (root.c << 16)))
        writes.append((REG_ROOT_B + 8 * index, root.zones | (root.first << 8)))
    return writes


# OCCASIONS

@dataclass
class RootResult:
    gathered: np.ndarray
    transformed: np.ndarray
    powers: list
    zones: list
    reports: list


def process_root(occasion_number, root_index, root, config, occasion, energy):
    gathered = gathered_sums(occasion, root.u, root.c)
    transformed = transform(gathered)
    powers = metrics(transformed, energy)
    zones = pair_root(powers, root.u, root.zones, config.ncs, config.threshold, config.fraction)
    reports = []
    if config.dump:
        reports = [dump_word(root_index, delay, powers) for delay in range(0, BINS, 3)]
    else:
        for zone in zones:
            if zone.reported:
                reports.append(detection_word(occasion_number, root_index, root.first + zone.zone,
                                              zone.doppler, zone.best_delay - zone.zone * config.ncs,
                                              zone.best, zone.second))
    return RootResult(gathered, transformed, powers, zones, reports)


def process_occasion(occasion_number, occasion, config):
    """Report words of one occasion; occasion is an int64 array (16, 839, 2) of I and Q."""
    energy = occasion_energy(occasion)
    reports = []
    detections = 0
    results = []
    for root_index, root in enumerate(config.roots):
        result = process_root(occasion_number, root_index, root, config, occasion, energy)
        results.append(result)
        reports += result.reports
        if not config.dump:
            detections += len(result.reports)
    reports.append(end_word(occasion_number, len(config.roots), detections, energy))
    return reports, results


# CASE FILES

def read_config(path):
    """Configuration of each occasion from a config.txt, registers accumulating over blocks."""
    registers = {}
    configs = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "occasion":
            continue
        if words[0] == "commit":
            configs.append(config_from_registers(registers))
            continue
        registers[int(words[0], 16)] = int(words[1], 16)
    return configs


def read_port(path):
    """Streams of one port after the alignment rule, as (occasion number, int64 array (839, 2))."""
    streams = []
    current = None
    for line in pathlib.Path(path).read_text().split():
        beat = int(line, 16)
        first = (beat >> 34) & 1
        number = (beat >> 32) & 3
        data = beat & 0xFFFFFFFF
        if first:
            current = [number, []]
            streams.append(current)
        current[1].append((signed(data, 16), signed(data >> 16, 16)))
    for number, beats in streams:
        if len(beats) != BINS:
            raise ValueError(f"{path}: stream of {len(beats)} beats")
    dropped = streams[0][0]
    while streams and streams[0][0] == dropped:
        streams.pop(0)
    return [(number, np.array(beats, dtype=np.int64)) for number, beats in streams]


def read_occasions(case):
    ports = [read_port(pathlib.Path(case) / f"fft{port}.hex") for port in range(SLICES)]
    count = len(ports[0]) // STREAMS_PER_SLICE
    occasions = []
    for index in range(count):
        streams = []
        numbers = set()
        for port in ports:
            for number, data in port[index * STREAMS_PER_SLICE:(index + 1) * STREAMS_PER_SLICE]:
                numbers.add(number)
                streams.append(data)
        if len(numbers) != 1:
            raise ValueError(f"occasion {index} mixes numbers {sorted(numbers)}")
        occasions.append((numbers.pop(), np.stack(streams)))
    return occasions


def run_case(case, dump_directory=None):
    configs = read_config(pathlib.Path(case) / "config.txt")
    occasions = read_occasions(case)
    reports = []
    for index, (number, occasion) in enumerate(occasions):
        words, results = process_occasion(number, occasion, configs[index])
        reports += words
        if dump_directory is not None:
            write_intermediates(pathlib.Path(dump_directory) / f"occasion{index}", occasion,
                                configs[index], results)
    return reports


def write_intermediates(directory, occasion, config, results):
    directory.mkdir(parents=True, exist_ok=True)
    lines = [f"E {occasion_energy(occasion)}"]
    for slice_index in range(SLICES):
        first = slice_index * STREAMS_PER_SLICE
        lines.append(f"slice{slice_index} {slice_energy(occasion[first:first + STREAMS_PER_SLICE])}")
    for stream_index, stream in enumerate(occasion):
        lines.append(f"stream{stream_index} {stream_energy(stream)}")
    (directory / "energy.txt").write_text("\n".join(lines) + "\n")

    for root_index, (root, result) in enumerate(zip(config.roots, results)):
        lines = []
        for stream_index, stream in enumerate(occasion):
            for lag, (re, im) in enumerate(lane_sums(stream, root.u, root.c), start=1):
                lines.append(f"{stream_index} {lag} {re} {im}")
        (directory / f"root{root_index}_lane.txt").write_text("\n".join(lines) + "\n")

        lines = []
        for slice_index in range(SLICES):
            first = slice_index * STREAMS_PER_SLICE
            sums = stored_sums(occasion[first:first + STREAMS_PER_SLICE], root.u, root.c)
            for lag, (re, im) in enumerate(sums, start=1):
                lines.append(f"{slice_index} {lag} {re} {im}")
        (directory / f"root{root_index}_store.txt").write_text("\n".join(lines) + "\n")

        lines = [f"{lag} {re} {im}" for lag, (re, im) in enumerate(result.gathered, start=1)]
        (directory / f"root{root_index}_r.txt").write_text("\n".join(lines) + "\n")

        lines = [f"{delay} {re} {im} {power:04x}"
                 for delay, ((re, im), power) in enumerate(zip(result.transformed, result.powers))]
        (directory / f"root{root_index}_s.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the bit-exact model on a case folder.")
    parser.add_argument("case")
    parser.add_argument("--intermediates", help="folder for lane sums, stored sums, R, S, N and E")
    arguments = parser.parse_args()

    for word in run_case(arguments.case, arguments.intermediates):
        fields = report_fields(word)
        text = " ".join(f"{key} {value}" for key, value in fields.items() if key != "powers")
        print(f"{word:016x}  {text}")


if __name__ == "__main__":
    main()
