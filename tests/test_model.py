import filecmp
import functools
import pathlib
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases  # noqa: E402
import prach_model as model  # noqa: E402
from preamble import Preamble, occasion_spectra, root_parameters  # noqa: E402

CASE_NAMES = [builder().name for builder in gen_cases.CASES]
COMMITTED = REPOSITORY / "tests" / "cases"


@functools.lru_cache(maxsize=None)
def built(name):
    builder = next(builder for builder in gen_cases.CASES if builder().name == name)
    case = builder()
    files, problems = gen_cases.build_case(case)
    return case, files, problems


def reports(name):
    _, files, _ = built(name)
    return [int(line, 16) for line in files["expect.hex"].split()]


def detections(name, occasion=None):
    found = []
    for word in reports(name):
        fields = model.report_fields(word)
        if fields["type"] == model.REPORT_DETECTION and occasion in (None, fields["occasion"]):
            found.append(fields)
    return found


def end_reports(name):
    return [model.report_fields(word) for word in reports(name) if word >> 62 == model.REPORT_END]


def ulp(word):
    return Fraction(2) ** ((word >> 11) - model.FORMAT_BIAS - 11)


# ROOTS

@pytest.mark.parametrize("root", [1, 3, 25, 129, 400, 814, 838])
def test_lag_sums_real_and_positive(root):
    u, c = root_parameters(root)
    spectra = occasion_spectra([Preamble(root, 0)], np.random.default_rng(root), noise=False)
    gathered = model.gathered_sums(spectra, u, c)
    assert np.all(gathered[:, 0] > 0)
    assert np.all(np.abs(gathered[:, 1]) * 1000 <= gathered[:, 0])


def test_u_and_c_derivation():
    assert root_parameters(838) == (1, 838)
    for root in (3, 25, 129, 400):
        u, c = root_parameters(root)
        assert (u * root) % 839 == 838
        assert (2 * c + u + 1) % 839 == 0


# DETECTION AGAINST THE TRUTH

@pytest.mark.parametrize("name", CASE_NAMES)
def test_true_preambles_detected(name):
    _, _, problems = built(name)
    assert problems == []


def test_roots_with_u_not_one_find_delay_and_preamble():
    case, _, _ = built("workload")
    occasion = case.occasions[0]
    assert all(root_parameters(root)[0] != 1 for root in occasion.roots)
    found = {(fields["root"], fields["preamble"]) for fields in detections("workload")}
    for truth in occasion.truths:
        assert (truth.root, 8 * truth.root + truth.zone) in found


def test_levels_and_noise_alone():
    assert detections("levels", 1)
    assert detections("levels", 2)
    assert detections("levels", 3) == []


def test_strong_preamble_gives_one_report():
    found = detections("strong")
    assert len(found) == 1
    assert (found[0]["preamble"], found[0]["timing"]) == (0, 5)


def test_u_and_its_mirror_report_the_same_doppler():
    case, _, _ = built("roots_u")
    for number, occasion in enumerate(case.occasions):
        u_values = [root_parameters(root)[0] for root in occasion.roots]
        assert u_values[0] + u_values[1] == 839
        signs = {fields["doppler"] for fields in detections("roots_u", number)}
        assert len(detections("roots_u", number)) == 2
        assert signs == {int(occasion.truths[0].offset > 0)}


def test_zero_energy_and_zero_roots():
    ends = end_reports("zero")
    assert (ends[0]["energy"], ends[0]["detections"], ends[0]["roots"]) == (0, 0, 1)
    assert (ends[1]["detections"], ends[1]["roots"]) == (0, 0)
    assert detections("zero", 0) == [] and detections("zero", 1) == []


def test_dump_reports():
    words = reports("dump")
    assert len(words) == model.DUMP_REPORTS + 1
    dumps = [model.report_fields(word) for word in words[:-1]]
    assert [fields["delay"] for fields in dumps] == list(range(0, 839, 3))
    assert dumps[-1]["powers"][2] == 0
    assert model.report_fields(words[-1])["detections"] == 0


def test_root_counts_and_saturated_detections():
    ends = end_reports("rootcount")
    assert [fields["roots"] for fields in ends] == [8, 2, 1, 1]
    assert ends[0]["detections"] == 255
    assert len(detections("rootcount", 0)) == 512



def test_floor_zones_lie_within_a_factor_of_two_below_the_scaled_peak():
    case, _, _ = built("floor")
    occasion = case.occasions[0]
    rng = np.random.default_rng(case.seed)
    occasion_spectra([], rng, amplitude=gen_cases.AMPLITUDE)
    data = gen_cases.occasion_data(occasion, rng)
    config = gen_cases.occasion_config(occasion)
    root = config.roots[0]
    powers = model.metrics(model.transform(model.gathered_sums(data, root.u, root.c)), model.occasion_energy(data))
    peak = max(powers)
    assert (peak >> model.MANTISSA_BITS) % 2 == 1
    floor = model.fraction_scale(peak, config.fraction)
    halved = model.fraction_scale(max(power & ~(1 << model.MANTISSA_BITS) for power in powers), config.fraction)
    zones = model.pair_root(powers, root.u, root.zones, config.ncs, config.threshold, config.fraction)
    assert [zone.zone for zone in zones if zone.reported] == [2]
    for number in (0, 5):
        assert config.threshold <= halved <= zones[number].best < floor
    assert [fields["preamble"] for fields in detections("floor")] == [2]

# PAIRING

def test_tie_across_a_zone_edge_goes_to_the_later_zone():
    powers = [0] * model.BINS
    powers[12] = powers[13] = 0x6000
    zones = model.pair_root(powers, 300, 2, 13, 0x5000, 1)
    assert [(zone.zone, zone.best_delay) for zone in zones if zone.reported] == [(1, 13)]


def test_last_delay_that_beats_the_delay_after_reports():
    powers = [0] * model.BINS
    powers[12] = 0x6001
    powers[13] = 0x6000
    zones = model.pair_root(powers, 300, 2, 13, 0x5000, 1)
    assert [(zone.zone, zone.best_delay) for zone in zones if zone.reported] == [(0, 12)]


def test_tie_with_the_delay_after_the_last_zone_reports():
    powers = [0] * model.BINS
    powers[25] = powers[26] = 0x6000
    zones = model.pair_root(powers, 300, 2, 13, 0x5000, 1)
    assert [(zone.zone, zone.best_delay) for zone in zones if zone.reported] == [(1, 25)]


def test_one_zone_of_839_delays_reports_a_tie_at_its_wrap_once():
    powers = [0] * model.BINS
    powers[838] = powers[0] = 0x6000
    zones = model.pair_root(powers, 300, 1, 839, 0x5000, 1)
    assert [(zone.zone, zone.best_delay) for zone in zones if zone.reported] == [(0, 0)]


def test_flat_zones_report_at_threshold_zero():
    zones = model.pair_root([0] * model.BINS, 300, 4, 13, 0, 0)
    assert all(zone.reported and zone.best_delay == zone.zone * 13 for zone in zones)


def test_edge_tie_case_reports_root_0_once():
    case, _, _ = built("edge_tie")
    occasion = case.occasions[0]
    rng = np.random.default_rng(case.seed)
    occasion_spectra([], rng, amplitude=gen_cases.AMPLITUDE)
    data = gen_cases.occasion_data(occasion, rng)
    root = gen_cases.occasion_config(occasion).roots[0]
    powers = model.metrics(model.transform(model.gathered_sums(data, root.u, root.c)), model.occasion_energy(data))
    assert model.paired_metric(powers, root.u, 12) == model.paired_metric(powers, root.u, 13)
    found = [fields for fields in detections("edge_tie") if fields["root"] == 0]
    assert [(fields["preamble"], fields["timing"]) for fields in found] == [(1, 0)]

def test_last_zone_tie_case_reports_root_0_on_the_last_delay():
    case, _, _ = built("last_zone_tie")
    occasion = case.occasions[0]
    rng = np.random.default_rng(case.seed)
    occasion_spectra([], rng, amplitude=gen_cases.AMPLITUDE)
    data = gen_cases.occasion_data(occasion, rng)
    root = gen_cases.occasion_config(occasion).roots[0]
    assert occasion.zones * occasion.ncs == 156
    powers = model.metrics(model.transform(model.gathered_sums(data, root.u, root.c)), model.occasion_energy(data))
    assert model.paired_metric(powers, root.u, 155) == model.paired_metric(powers, root.u, 156)
    found = [fields for fields in detections("last_zone_tie") if fields["root"] == 0]
    assert [(fields["preamble"], fields["timing"]) for fields in found] == [(11, 12)]

# METRIC

def test_metric_zero_energy_and_zero_power():
    assert model.metric(12345, -678, 0) == 0
    assert model.metric(0, 0, 1 << 40) == 0


def test_metric_saturates_and_underflows():
    assert model.metric((1 << 39) - 1, 0, 1) == model.METRIC_SATURATED
    assert model.metric(1, 0, (1 << 45) - 1) == 0


def test_metric_against_exact_division():
    generator = random.Random(1)
    scale = Fraction(2) ** (model.METRIC_BIAS - model.FORMAT_BIAS)
    for _ in range(2000):
        s_re = generator.randint(-32767, 32767)
        s_im = generator.randint(-32767, 32767)
        energy = generator.randint(1, 65535)
        word = model.metric(s_re, s_im, energy)
        exact = Fraction(s_re * s_re + s_im * s_im, energy * energy) * scale
        if word == 0:
            assert exact < Fraction(2) ** (1 - model.FORMAT_BIAS)
        elif word == model.METRIC_SATURATED:
            assert exact >= Fraction(2) ** (32 - model.FORMAT_BIAS)
        else:
            assert model.metric_value(word) <= exact < model.metric_value(word) + ulp(word)


def test_metric_shifts_large_operands():
    word = model.metric(-(1 << 38), 1 << 38, 1 << 44)
    small = model.metric(-(1 << 14), 1 << 14, 1 << 20)
    assert word == small


def test_metric_sum_within_one_step():
    generator = random.Random(2)
    for _ in range(5000):
        a = generator.choice([0, generator.randint(1 << 11, 0xFFFE)])
        b = generator.choice([0, generator.randint(1 << 11, 0xFFFE)])
        total = model.metric_sum(a, b)
        exact = model.metric_value(a) + model.metric_value(b)
        if total == model.METRIC_SATURATED and exact >= Fraction(2) ** (32 - model.FORMAT_BIAS):
            continue
        assert model.metric_value(total) <= exact < model.metric_value(total) + ulp(total)


def test_metric_sum_corners():
    assert model.metric_sum(0, 0) == 0
    assert model.metric_sum(0x5000, 0) == 0x5000
    assert model.metric_sum(0x5000, 0x5000) == 0x5800
    assert model.metric_sum(0x7800, 0x7800 - (12 << 11)) == 0x7800
    assert model.metric_sum(0x7800, 0x7800 - (11 << 11)) == 0x7801
    assert model.metric_sum(0xF800, 0xF800) == model.METRIC_SATURATED


def test_fraction_scale():
    assert model.fraction_scale(0, 3) == 0
    assert model.fraction_scale(0x5123, 4) == 0x3123
    assert model.fraction_scale(0x2123, 4) == 0
    assert model.fraction_scale(0x2123, 3) == 0x0923


# WIDTHS

def test_full_scale_widths():
    worst = np.full((model.STREAMS, model.BINS, 2), -32768, dtype=np.int64)
    worst[:, 1::2, 1] = 32767
    for u, c in ((1, 838), (302, 268)):
        lanes = model.lane_sums(worst[0], u, c)
        assert all(model.fits(int(value), 38) for value in lanes.ravel())
        gathered = model.gathered_sums(worst, u, c)
        assert all(model.fits(int(value), 34) for value in gathered.ravel())
        terms = model.rotator_terms(gathered)
        assert all(model.fits(int(value), 35) for value in (terms.max(), terms.min()))
        transformed = model.transform(gathered)
        assert all(model.fits(int(value), 40) for value in (transformed.max(), transformed.min()))
    assert model.occasion_energy(worst) < 1 << 45


# REPORT WORDS

def test_end_word_saturates_detections():
    assert model.report_fields(model.end_word(1, 8, 300, 5))["detections"] == 255


# COMMITTED CASES

def test_committed_cases_are_up_to_date(tmp_path):
    for name in CASE_NAMES:
        _, files, _ = built(name)
        folder = tmp_path / name
        folder.mkdir()
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        committed = COMMITTED / name
        assert committed.is_dir(), f"{committed} is missing"
        names = sorted(files)
        match, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
        assert mismatch == [] and errors == [], f"{name}: regenerate with python3 model/gen_cases.py"


@pytest.mark.parametrize("name", ["levels", "zero", "rootcount"])
def test_model_reads_case_files(name):
    expected = [int(line, 16) for line in (COMMITTED / name / "expect.hex").read_text().split()]
    assert model.run_case(COMMITTED / name) == expected


# STREAM SET

def test_committed_stream_set_is_up_to_date(tmp_path):
    import shutil
    import subprocess
    generator = pathlib.Path(__file__).resolve().parent.parent / "model" / "gen_stream.py"
    committed = generator.parent.parent / "tests" / "stream"
    check = subprocess.run([sys.executable, str(generator), "--check"], capture_output=True, text=True)
    assert check.returncode == 0, check.stdout[-2000:]
    copy = tmp_path / "stream"
    shutil.copytree(committed, copy)
    (copy / "expect_dump.hex").write_text("0\n")
    stale = subprocess.run([sys.executable, str(generator), "--check", "--output", str(copy)], capture_output=True,
                           text=True)
    assert stale.returncode == 1 and "DIFFERS" in stale.stdout
