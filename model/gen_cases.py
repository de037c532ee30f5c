import argparse
import pathlib
import sys
import time
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import prach_model as model  # noqa: E402
from preamble import Preamble, occasion_spectra, root_parameters  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
DUMMY_NUMBER = 3
AMPLITUDE = 1500.0
THRESHOLD = model.metric_from_value(0.03)  # about 16 times the mean of noise alone
# A FRACTION of 4 passes the first sidelobe of a preamble with Doppler, paired with its alias's own
# sidelobe (up to about 0.09 of the peak), so the cases use 3.
FRACTION = 3


@dataclass
class Truth:
    root: int            # position in the occasion's root list
    zone: int
    timing: int
    offset: float = 0.0
    snr_db: float = 0.0


@dataclass
class Occasion:
    roots: list                      # logical root indices
    ncs: int
    zones: int
    truths: list = field(default_factory=list)
    threshold: int = THRESHOLD
    fraction: int = FRACTION
    dump: int = 0
    noise: bool = True
    zero: bool = False
    amplitude: float = AMPLITUDE
    root_count: int = None           # value written to ROOTS when it differs from len(roots)
    checked: bool = True             # every true preamble detected and no other detection
    threshold_zone: int = None       # THRESHOLD one step above this zone's best paired metric
    extra_reports: bool = False      # zones without a preamble may report


@dataclass
class Case:
    name: str
    seed: int
    occasions: list
    notes: list = field(default_factory=list)


# CASES

# Every root below keeps u, 839 - u and |839 - 2u| at least 40 delays beyond ZONES * NCS, so neither
# alias window of a preamble (first or second order) nor its mainlobe reaches the zones of its root.
WORKLOAD_ROOTS = [11, 36, 18, 814, 44, 69, 3, 94]


def case_workload():
    truths = [
        Truth(0, 1, 9, +0.35),
        Truth(1, 4, 12, -0.30),
        Truth(2, 6, 5, +0.40),
        Truth(3, 2, 15, -0.40),
        Truth(5, 7, 8, -0.35),
        Truth(6, 3, 14, +0.30),
    ]
    return Case("workload", 11, [Occasion(WORKLOAD_ROOTS, ncs=20, zones=8, truths=truths)],
                ["one occasion of 8 roots and 16 streams with six preambles at 0 dB a bin each"])


def case_levels():
    root = [38]
    return Case("levels", 21, [
        Occasion(root, ncs=20, zones=8, truths=[Truth(0, 5, 12, +0.35, -20.0)], checked=False),
        Occasion(root, ncs=20, zones=8, truths=[Truth(0, 2, 14, -0.35, -10.0)]),
        Occasion(root, ncs=20, zones=8, truths=[Truth(0, 6, 7, +0.30, 0.0)]),
        Occasion(root, ncs=20, zones=8),
    ], ["occasions at -20, -10 and 0 dB a bin, then noise alone",
        "-20 dB a bin is below reach with 16 streams, so its reports are not checked against the truth"])


def case_roots_u():
    return Case("roots_u", 31, [
        Occasion([25, 814], ncs=20, zones=8, truths=[Truth(0, 3, 10, +0.35), Truth(1, 1, 15, +0.35)]),
        Occasion([41, 798], ncs=20, zones=8, truths=[Truth(0, 6, 4, -0.35), Truth(1, 5, 12, -0.35)]),
    ], ["each occasion pairs roots r and 839 - r (u and 839 - u) under one frequency offset",
        "both roots must report the same doppler sign"])


def case_zero():
    return Case("zero", 41, [
        Occasion([11], ncs=20, zones=8, zero=True),
        Occasion([], ncs=20, zones=8),
        Occasion([11], ncs=20, zones=8, truths=[Truth(0, 3, 11, -0.30)], fraction=8, threshold_zone=7,
                 extra_reports=True),
    ], ["an all-zero occasion (E = 0) with one root, a zero-root occasion, then one root",
        "the last occasion has FRACTION 8, which lets two sidelobe zones report, and THRESHOLD one step above "
        "the best paired metric of zone 7, which therefore does not report"])


def case_strong():
    return Case("strong", 51, [
        Occasion([25], ncs=15, zones=16, truths=[Truth(0, 0, 5)], noise=False, amplitude=15000.0,
                 fraction=1),
    ], ["one noise-free preamble at delay 5 near full scale, NCS 15, FRACTION 1",
        "zone 1 starts on the mainlobe's slope and is not reported; FRACTION 1 keeps only zones within half of "
        "the root's largest metric, so the sidelobes do not report",
        "the doppler bit of a preamble without frequency offset is not checked"])


def case_dump():
    return Case("dump", 61, [
        Occasion([36], ncs=20, zones=8, truths=[Truth(0, 2, 10, +0.30)], dump=1, amplitude=250.0),
    ], ["one root with DUMP set: 280 power-dump reports and the end report",
        "the spectra are at a low level, so that most delay sums are below 2^18 and a change of one unit in a "
        "lag sum shows in the metrics"])


def case_handoff():
    strong = dict(ncs=15, zones=16, truths=[Truth(0, 0, 5)], noise=False, amplitude=15000.0, fraction=1)
    return Case("handoff", 91, [
        Occasion([25], dump=1, **strong),
        Occasion([25], **strong),
    ], ["a power dump, then a detection occasion with the same root and a noise-free preamble, FRACTION 1",
        "the testbench holds the reports back until the detection root waits for the dump's pairing"])


def case_rootcount():
    return Case("rootcount", 71, [
        Occasion(WORKLOAD_ROOTS, ncs=13, zones=64, zero=True, threshold=0, fraction=15, root_count=13,
                 checked=False),
        Occasion([44, 69], ncs=20, zones=8, truths=[Truth(0, 2, 9, -0.35), Truth(1, 5, 13, +0.35)]),
        Occasion([94], ncs=20, zones=8, truths=[Truth(0, 6, 4, +0.30)]),
        Occasion([3], ncs=20, zones=8, truths=[Truth(0, 1, 16, -0.30)]),
    ], ["root counts 8, 2, 1 and 1 in consecutive occasions",
        "occasion 0 writes ROOTS = 13, which acts as 8, and has all-zero data with THRESHOLD 0 and 64 zones",
        "every metric of occasion 0 is 0, so every zone is its own local peak and reports: 512 detection "
        "reports, and the end report's detections count saturates at 255"])


def case_order():
    return Case("order", 81, [
        Occasion([124], ncs=40, zones=4, truths=[Truth(0, 2, 13, +0.35)]),
    ], ["one root; the data serve the stream-order test, delivered with skew by the testbench",
        "NCS 40 makes each zone longer than 32 delays"])


def case_floor():
    return Case("floor", 104, [
        Occasion([38], ncs=20, zones=8, truths=[Truth(0, 2, 14, -0.35, -10.0)], fraction=4),
    ], ["one root at -10 dB a bin with FRACTION 4, whose largest metric has an odd exponent",
        "zones 0 and 5 pass THRESHOLD and their edge tests, and their best paired metrics lie within a factor of "
        "two below the scaled root peak, so only the preamble's zone reports"])


# Three noise-free preambles share the power, so each is about 2500 a bin.
EDGE_TIE_AMPLITUDE = 2500.0 * np.sqrt(1.5)


def case_edge_tie():
    truths = [Truth(0, 0, 12, -0.35), Truth(1, 4, 6, +0.30), Truth(2, 7, 9, -0.30)]
    return Case("edge_tie", 23, [
        Occasion([410, 429, 44], ncs=13, zones=10, truths=truths, noise=False, amplitude=EDGE_TIE_AMPLITUDE,
                 threshold=0x5000, checked=False),
    ], ["three roots with one noise-free preamble each, NCS 13, THRESHOLD 0x5000",
        "root 0's preamble sits on the last delay of zone 0, and its paired metrics at delays 12 and 13 are "
        "equal and the best of zones 0 and 1; the tie goes to delay 13, so only zone 1 reports, one delay "
        "off the truth, and the case is checked by its own test rather than against the truths"])


def case_last_zone_tie():
    truths = [Truth(0, 11, 12), Truth(1, 8, 5, +0.30), Truth(2, 5, 5, -0.30)]
    return Case("last_zone_tie", 9, [
        Occasion([79, 760, 117], ncs=13, zones=12, truths=truths, noise=False, amplitude=EDGE_TIE_AMPLITUDE,
                 threshold=0x5000),
    ], ["three roots of 12 zones with one noise-free preamble each, NCS 13, THRESHOLD 0x5000",
        "root 0's preamble sits on delay 155, the last delay of the last zone, with no frequency offset; its "
        "paired metrics at delays 155 and 156 are equal, and delay 156 lies in no zone, so zone 11 reports "
        "at timing 12"])


CASES = [case_workload, case_levels, case_roots_u, case_zero, case_strong, case_dump, case_rootcount,
         case_order, case_handoff, case_floor, case_edge_tie, case_last_zone_tie]


# BUILDING

def occasion_config(occasion):
    roots = []
    for index, root in enumerate(occasion.roots):
        u, c = root_parameters(root)
        roots.append(model.RootConfig(u=u, c=c, zones=occasion.zones, first=8 * index))
    return model.OccasionConfig(roots=roots, dump=occasion.dump, ncs=occasion.ncs,
                                threshold=occasion.threshold, fraction=occasion.fraction)


def true_delay(occasion, truth):
    return truth.zone * occasion.ncs + truth.timing


def occasion_data(occasion, rng):
    if occasion.zero:
        return np.zeros((model.STREAMS, model.BINS, 2), dtype=np.int64)
    preambles = [Preamble(occasion.roots[truth.root], true_delay(occasion, truth), truth.offset, truth.snr_db)
                 for truth in occasion.truths]
    return occasion_spectra(preambles, rng, noise=occasion.noise, amplitude=occasion.amplitude)


def check_real_lag_sums(root):
    u, c = root_parameters(root)
    spectra = occasion_spectra([Preamble(root, 0)], np.random.default_rng(root), noise=False)
    gathered = model.gathered_sums(spectra, u, c)
    if np.any(gathered[:, 0] <= 0) or np.any(np.abs(gathered[:, 1]) * 1000 > gathered[:, 0]):
        raise AssertionError(f"root {root}: R(l) of a preamble at delay 0 is not real and positive")


def beat_word(first, number, i_value, q_value):
    return (first << 34) | (number << 32) | ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


def port_lines(streams_by_occasion, port):
    lines = []
    for number, data in streams_by_occasion:
        for stream in data[port * model.STREAMS_PER_SLICE:(port + 1) * model.STREAMS_PER_SLICE]:
            for index, (i_value, q_value) in enumerate(stream):
                lines.append(f"{beat_word(int(index == 0), number, int(i_value), int(q_value)):09x}")
    return lines


def expected_detection(occasion, config, truth):
    root = config.roots[truth.root]
    return {"root": truth.root, "preamble": (root.first + truth.zone) % 64, "timing": truth.timing,
            "doppler": None if truth.offset == 0 else int(truth.offset > 0)}


def check_occasion(case, index, occasion, config, reports):
    """Problems with the model's reports of one occasion against the truth."""
    detections = [model.report_fields(word) for word in reports if word >> 62 == model.REPORT_DETECTION]
    problems = []
    matched = set()
    for truth in occasion.truths:
        want = expected_detection(occasion, config, truth)
        tolerance = 1 if occasion.noise else 0
        found = [position for position, got in enumerate(detections)
                 if got["root"] == want["root"] and got["preamble"] == want["preamble"]
                 and abs(got["timing"] - want["timing"]) <= tolerance
                 and want["doppler"] in (None, got["doppler"])]
        if found:
            matched.add(found[0])
        elif not occasion.dump:
            problems.append(f"{case.name} occasion {index}: missed {want}")
    if not occasion.extra_reports:
        for position, got in enumerate(detections):
            if position not in matched:
                problems.append(f"{case.name} occasion {index}: unexpected {got}")
    return problems


def build_case(case):
    """Files of one case as a map of name to text, plus the problems found against the truth."""
    rng = np.random.default_rng(case.seed)
    dummy = occasion_spectra([], rng, amplitude=AMPLITUDE)
    streams_by_occasion = [(DUMMY_NUMBER, dummy)]
    config_lines = []
    expect_lines = []
    meta = [f"case {case.name}", f"occasions {len(case.occasions)}"]
    problems = []

    for index, occasion in enumerate(case.occasions):
        number = index % 4
        config = occasion_config(occasion)
        data = occasion_data(occasion, rng)
        streams_by_occasion.append((number, data))
        if occasion.threshold_zone is not None:
            config.threshold = 0
            _, results = model.process_occasion(number, data, config)
            config.threshold = results[0].zones[occasion.threshold_zone].best + 1

        config_lines.append(f"occasion {index}")
        count = len(occasion.roots) if occasion.root_count is None else occasion.root_count
        for address, value in model.register_writes(config, count):
            config_lines.append(f"{address:03x} {value:08x}")
        config_lines.append("commit")

        reports, _ = model.process_occasion(number, data, config)
        expect_lines += [f"{word:016x}" for word in reports]
        if occasion.checked:
            problems += check_occasion(case, index, occasion, config, reports)

        meta.append(f"occasion{index} number {number} roots {len(config.roots)} roots_register {count} "
                    f"ncs {config.ncs} zones {occasion.zones} threshold {config.threshold:04x} "
                    f"fraction {config.fraction} dump {config.dump} reports {len(reports)} "
                    f"energy {model.occasion_energy(data)}")
        for position, (root, root_config) in enumerate(zip(occasion.roots, config.roots)):
            meta.append(f"occasion{index}_root{position} r {root} u {root_config.u} c {root_config.c} "
                        f"first {root_config.first}")
        for truth in occasion.truths:
            want = expected_detection(occasion, config, truth)
            meta.append(f"occasion{index}_truth root {truth.root} preamble {want['preamble']} "
                        f"timing {truth.timing} delay {true_delay(occasion, truth)} "
                        f"offset {truth.offset:+.2f} snr_db {truth.snr_db:g} doppler {want['doppler']}")

    beats = len(streams_by_occasion) * model.STREAMS_PER_SLICE * model.BINS
    meta[2:2] = [f"beats {beats}", f"reports {len(expect_lines)}"]
    meta += [f"note {note}" for note in case.notes]

    files = {"config.txt": config_lines, "expect.hex": expect_lines, "meta.txt": meta}
    for port in range(model.SLICES):
        files[f"fft{port}.hex"] = port_lines(streams_by_occasion, port)
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, problems


def describe(case, files):
    print(f"== {case.name}")
    for line in files["meta.txt"].splitlines():
        if "_truth" in line:
            print("   truth  " + line.split(" ", 1)[1])
    for line in files["expect.hex"].split():
        fields = model.report_fields(int(line, 16))
        if fields["type"] == model.REPORT_DUMP:
            continue
        text = " ".join(f"{key} {value}" for key, value in fields.items() if key != "type")
        kind = "detect" if fields["type"] == model.REPORT_DETECTION else "end   "
        print(f"   {kind} {text}")


def generate(output, names=None, quiet=False):
    problems = []
    for builder in CASES:
        case = builder()
        if names and case.name not in names:
            continue
        for occasion in case.occasions:
            for root in occasion.roots:
                check_real_lag_sums(root)
        files, case_problems = build_case(case)
        problems += case_problems
        folder = pathlib.Path(output) / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (folder / name).write_text(text)
        if not quiet:
            describe(case, files)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--output", default=str(REPOSITORY / "tests" / "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    start = time.time()
    problems = generate(arguments.output, arguments.names)
    for problem in problems:
        print("MISMATCH " + problem)
    print(f"{time.time() - start:.1f} s")



if __name__ == "__main__":
    main()
