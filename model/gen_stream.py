import argparse
import dataclasses
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import prach_model as model  # noqa: E402
from preamble import occasion_spectra  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SEED = 113
ROOT = 38

# One preamble at 0 dB a bin in every occasion, each in another zone and at another timing, so that an
# occasion built from the streams of two shows in its reports
TRUTHS = [
    gen_cases.Truth(0, 1, 6, +0.35),
    gen_cases.Truth(0, 4, 13, -0.30),
    gen_cases.Truth(0, 6, 3, +0.30),
    gen_cases.Truth(0, 2, 17, -0.35),
    gen_cases.Truth(0, 7, 9, +0.40),
    gen_cases.Truth(0, 3, 11, -0.40),
]

CONFIGS = {"dump": 1, "detect": 0}


def build():
    """Files of the stream set as a map of name to text, plus the problems found against the truth."""
    rng = np.random.default_rng(SEED)
    dummy = occasion_spectra([], rng, amplitude=gen_cases.AMPLITUDE)
    streams_by_occasion = [(gen_cases.DUMMY_NUMBER, dummy)]
    occasions = []
    for index, truth in enumerate(TRUTHS):
        occasion = gen_cases.Occasion([ROOT], ncs=20, zones=8, truths=[truth])
        data = gen_cases.occasion_data(occasion, rng)
        occasions.append((occasion, data))
        streams_by_occasion.append((index % 4, data))

    files = {}
    problems = []
    meta = [f"occasions {len(occasions)}", f"beats {len(streams_by_occasion) * model.STREAMS_PER_SLICE * model.BINS}"]
    for name, dump in CONFIGS.items():
        config_lines = ["occasion 0"]
        expect_lines = []
        for index, (occasion, data) in enumerate(occasions):
            config = dataclasses.replace(gen_cases.occasion_config(occasion), dump=dump)
            if index == 0:
                config_lines += [f"{address:03x} {value:08x}" for address, value in model.register_writes(config)]
                config_lines.append("commit")
            reports, _ = model.process_occasion(index % 4, data, config)
            expect_lines += [f"{word:016x}" for word in reports]
            if not dump:
                problems += gen_cases.check_occasion(gen_cases.Case(name, SEED, []), index, occasion,
                                                     config, reports)
            meta.append(f"{name} occasion{index} number {index % 4} reports {len(reports)}")
        files[f"config_{name}.txt"] = config_lines
        files[f"expect_{name}.hex"] = expect_lines

    for index, (occasion, data) in enumerate(occasions):
        truth = occasion.truths[0]
        meta.append(f"occasion{index} number {index % 4} energy {model.occasion_energy(data)} root {ROOT} "
                    f"zone {truth.zone} timing {truth.timing} offset {truth.offset:+.2f}")
    files["meta.txt"] = meta
    for port in range(model.SLICES):
        files[f"fft{port}.hex"] = gen_cases.port_lines(streams_by_occasion, port)
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, problems


def main():
    parser = argparse.ArgumentParser(description="Write the stream set of the stream bench under tests/stream.")
    parser.add_argument("--output", default=str(REPOSITORY / "tests" / "stream"))
    parser.add_argument("--check", action="store_true", help="compare with the files in the output folder")
    arguments = parser.parse_args()

    start = time.time()
    files, problems = build()
    folder = pathlib.Path(arguments.output)
    differ = []
    for name, text in files.items():
        path = folder / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                differ.append(name)
        else:
            folder.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    for line in files["meta.txt"].splitlines():
        print("   " + line)
    for problem in problems:
        print("MISMATCH " + problem)
    for name in differ:
        print(f"DIFFERS {folder / name}")
    print(f"{time.time() - start:.1f} s")
    return 1 if problems or differ else 0


if __name__ == "__main__":
    sys.exit(main())
