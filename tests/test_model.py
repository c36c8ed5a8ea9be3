import pathlib
import shlex
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import lomond_model as model  # noqa: E402


# ROUNDING AND SATURATION

@pytest.mark.parametrize("a, b, expected", [
    ((16384, 0), (1, 0), (1, 0)),
    ((16383, 0), (1, 0), (0, 0)),
    ((-16384, 0), (1, 0), (0, 0)),
    ((-16385, 0), (1, 0), (-1, 0)),
    ((3, 0), (16384, 0), (2, 0)),
    ((-3, 0), (16384, 0), (-1, 0)),
    ((12000, -5000), (20000, 7000), (8392, -488)),
    ((0, 1000), (0, 1000), (-31, 0)),
    ((-32768, 0), (-32768, 0), (32767, 0)),
    ((-32768, 0), (32767, 0), (-32767, 0)),
    ((-32768, -32768), (32767, -32767), (-32768, 0)),
])
def test_mul(a, b, expected):
    assert model.mul(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    ((12000, -5000), (20000, 7000), (6256, -5615)),
    ((0, 1000), (0, 1000), (31, 0)),
    ((1000, 0), (0, 1000), (0, -31)),
    ((-32768, -32768), (-32768, -32768), (32767, 0)),
])
def test_mulc(a, b, expected):
    assert model.mulc(a, b) == expected


def test_sat():
    assert model.sat16(32768) == 32767
    assert model.sat16(-32769) == -32768
    assert model.sat32(2147483648) == 2147483647
    assert model.sat32(-2147483649) == -2147483648
    assert model.sat32(-2147483648) == -2147483648


# BASIS

def test_raw_terms_envelope_chain():
    terms = model.raw_terms([(2047, 0), (-2048, -2048)])
    assert terms[26][0] == (32688, 0)
    assert terms[27][0] == (32656, 0)
    assert terms[26][1] == (-32766, -32766)


def test_raw_terms_index_and_zero_history():
    terms = model.raw_terms([(2047, 0), (0, 2047), (1024, 0), (0, 0)])
    assert terms[0][2] == (16384, 0)
    assert terms[7][3] == (0, 0)
    assert terms[3][3] == (32752, 0)
    assert terms[9][1] == (-32720, 0)
    assert terms[22][3] == (16368, 0)


def test_raw_terms_cubic_rounding():
    terms = model.raw_terms([(0, 0), (0, 0), (-100, 50)])
    assert terms[8][2] == (-5, 2)


def test_regressor_rounding_and_saturation():
    taps = [16384, 16384, 0, 0, 0, 0, 0, 0]
    assert model.regressor([(0, 0), (3, -3)], taps, 1) == (2, -1)
    assert model.regressor([(3, -3)], taps, 0) == (2, -1)
    taps = [-32768, 0, 0, 0, 0, 0, 0, 0]
    assert model.regressor([(-32768, 32767)], taps, 0) == (32767, -32767)
    taps = [32767] * 8
    assert model.regressor([(32767, -32768)] * 8, taps, 7) == (32767, -32768)


# ACCUMULATION

def test_accumulate_product_and_shift():
    assert model.accumulate((10, 10), (3, 4), (1, 2), 1, False) == ((15, 9), False)
    assert model.accumulate((0, 0), (1, 0), (0, 3), 1, False) == ((0, -2), False)


def test_accumulate_first_instant_writes():
    assert model.accumulate((123456, -654321), (3, 4), (1, 2), 1, True) == ((5, -1), False)
    assert model.accumulate((0, 0), (-32768, -32768), (-32768, -32768), 0, True) == ((2147483647, 0), True)


def test_accumulate_saturates():
    assert model.accumulate((2147483000, 0), (1000, 0), (1, 0), 0, False) == ((2147483647, 0), True)
    assert model.accumulate((-2147483000, 5), (-1000, 0), (1, 0), 0, False) == ((-2147483648, 5), True)


def test_entry_order():
    assert model.ENTRY_ORDER[0] == (0, 0)
    assert model.ENTRY_ORDER[27] == (0, 27)
    assert model.ENTRY_ORDER[28] == (1, 1)
    assert model.ENTRY_ORDER[405] == (27, 27)
    assert model.ENTRY_ORDER[406] == (0, model.FEEDBACK)
    assert model.ENTRY_ORDER[433] == (27, model.FEEDBACK)

    accumulators = [(0, 0)] * 434
    phi = [(k + 1, 1) for k in range(28)]
    model.accumulate_instant(accumulators, phi, (0, 2), 0, True)
    assert accumulators[0] == (2, 0)
    assert accumulators[27] == (29, 27)
    assert accumulators[28] == (5, 0)
    assert accumulators[405] == (785, 0)
    assert accumulators[406] == (2, -2)
    assert accumulators[433] == (2, -56)


# RESIDUAL

def test_residual_rounding():
    coefficients = [(2048, 0)] + [(0, 0)] * 27
    phi = [(3, -3)] + [(0, 0)] * 27
    assert model.residual_error(coefficients, phi, (20, 20)) == (18, 21)
    assert model.residual_increment((18, 21)) == 2

    coefficients = [(0, 0)] * 27 + [(1000, -2000)]
    phi = [(0, 0)] * 27 + [(300, 400)]
    assert model.residual_error(coefficients, phi, (0, 0)) == (-269, 49)
    assert model.residual_increment((-269, 49)) == 292


# CAPTURE

def numbered_stream(cycles):
    return [((2 * c, 0), (2 * c + 1, 0)) for c in range(cycles)]


@pytest.mark.parametrize("align, first, last", [
    (0, 1200, 2223),
    (6, 1206, 2229),
    (7, 1207, 2230),
    (-7, 1193, 2216),
    (-8, 1192, 2215),
])
def test_capture_repairing(align, first, last):
    window = model.capture(numbered_stream(1200), [600], align)[0]
    assert window[0] == (first, 0)
    assert window[1] == (first + 1, 0)
    assert window[1023] == (last, 0)


def test_capture_phases_and_limits():
    windows = model.capture(numbered_stream(1200), [10, 11, 12, 100], -1)
    assert [w[0][0] for w in windows] == [19, 21, 23, 199]
    with pytest.raises(ValueError):
        model.capture(numbered_stream(1200), [2], -7)
    with pytest.raises(ValueError):
        model.capture(numbered_stream(600), [100], 0)


# FIT

def constant_fit(sample, feedback, shift):
    windows = [[sample] * 1024 for _ in range(4)]
    samples = [[feedback] * 256 for _ in range(4)]
    taps = [32767, 0, 0, 0, 0, 0, 0, 0]
    coefficients = [(4096, 0)] + [(0, 0)] * 27
    return model.fit(windows, samples, taps, coefficients, shift)


def test_fit_constant_signal():
    result = constant_fit((1, 0), (100, -50), 2)
    accumulators = result["accumulators"]
    assert accumulators[0] == (64512, 0)
    assert accumulators[7] == (64512, 0)
    assert accumulators[8] == (0, 0)
    assert accumulators[405] == (0, 0)
    assert accumulators[406] == (1612800, 806400)
    assert accumulators[413] == (1612800, 806400)
    assert accumulators[414] == (0, 0)
    assert sum(1 for value in accumulators[:406] if value != (0, 0)) == 36
    assert result["residuals"] == [184464] * 4
    assert not result["saturated"]

    registers = result["registers"]
    assert registers[0x0020] == 0x30
    assert registers[0x0024] == 0x1
    assert registers[0x0030] == 89175
    assert registers[0x0040] == 184464
    assert registers[0x0044] == 0
    assert registers[0x1000] == 64512
    assert registers[0x1CB4] == 806400


def test_fit_saturation_flag():
    result = constant_fit((-2048, -2048), (0, 0), 0)
    assert result["accumulators"][0] == (2147483647, 0)
    assert result["saturated"]
    assert result["registers"][0x0020] == 0x1030
    assert result["registers"][0x0024] == 0x5


# COMMITTED CASES

@pytest.mark.parametrize("name", ["fit_seed1", "fit_saturate"])
def test_case_file_is_current(name, tmp_path):
    path = ROOT / "tests" / "cases" / f"{name}.hex"
    first_line = path.read_text().splitlines()[0]
    command = shlex.split(first_line.split("lomond_model.py", 2)[2])
    out = command.index("--out") + 1
    command[out] = str(tmp_path / "case.hex")
    assert model.main(command) == 0
    assert (tmp_path / "case.hex").read_text().splitlines()[1:] == path.read_text().splitlines()[1:]

    case, expected = model.read_case(path)
    result = model.run_case(case)
    for key, value in expected.items():
        assert result[key] == value
