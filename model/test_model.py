# =============================================================================
# test_model.py
# Self-checks of the reference model
# =============================================================================

import sys
import traceback
from pathlib import Path

import numpy as np

import mpc_model as model

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# =============================================================================
# Hand-worked sample
# =============================================================================

# Phase a1 feeds alpha, b1 beta, a2 x and b2 y at 1.0, the angle is 90 degrees
# and it is the first sample, so omega is 0 and u is 0. The candidate table is
# zero except c = 5 and its copy c = 6 in another lane.
HAND_INCREMENT = (-1000, 100, -256, 0)
HAND_STATE_A = 0b000011
HAND_STATE_B = 0b000110
HAND_SHARE = 8
HAND_RECIPROCAL = 2126
HAND_ADC = [1100, 257, 0xFFFF & -300, 0xFFFF & -1, 0, 0, 40000]
HAND_THETA = 0x4000


def hand_tables(adc_offset=100):
    bank = [0] * 128
    bank[0] = 16384
    bank[2] = 16384 << 16
    bank[7] = 16384
    bank[9] = 16384 << 16
    bank[12] = adc_offset
    bank[15] = (16384 << 16) | 8192
    bank[16] = 200 << 16
    bank[17] = 1000 << 16
    bank[18] = (40000 << 16) | 36000
    bank[19] = 44000
    bank[20] = (16 << 8) | 4

    candidates = [0] * 256
    duties = [0] * 256
    duty_word = (1 << 31) | (HAND_RECIPROCAL << 16) | (HAND_STATE_A << 10) | (HAND_STATE_B << 4) | HAND_SHARE
    for index in (5, 6):
        candidates[128 + index] = model.pack16(HAND_INCREMENT)
        duties[128 + index] = duty_word

    sincos = [0] * 256
    sincos[0] = 16384
    sincos[64] = 16384 << 16
    return model.Tables(candidates, duties, sincos, bank)


def hand_sample(adc_words):
    controller = model.Controller(hand_tables(), model.Registers())
    return controller.sample(adc_words, HAND_THETA)


def check_hand_sample(result):
    front = result.front
    assert front.x0 == (1000, -300, 257, -1)
    assert front.band == 2
    assert front.omega == 0
    assert front.e0 == (-200, 0, 0, 0)
    assert front.ref2 == (-1000, 0)
    assert front.x1 == (300, -150, 257, -1)
    assert front.base1 == (-50, -75, 257, -1)

    # sequence costs
    assert int(result.costs[0]) == 97
    assert int(result.costs[5 * 64 + 5]) == 43
    assert int(result.costs[5 * 64 + 0]) == 7
    assert (result.c1, result.c2, result.total_cost) == (5, 0, 7)

    # duty solver
    assert result.virtual
    assert result.q == 242
    assert result.duty == 242
    assert result.increment == (-946, 94, -242, 0)

    # legs a1 S_a only, b1 both, c1 S_b only
    assert result.intervals == ((0, 149), (0, 298), (149, 298), (0, 0), (0, 0), (0, 0))

    # capture record
    assert result.words[0] == 0xFFFF_0101_FED4_03E8
    assert result.words[1] == 0x0040_0000_07CF_2005
    assert result.flags == 0


# =============================================================================
# Tests
# =============================================================================


def test_sat16():
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-40000) == -32768
    values = model.sat16(np.array([-70000, -5, 70000], dtype=np.int64))
    assert values.tolist() == [-32768, -5, 32767]


def test_shifts():
    assert -1 >> 7 == -1
    assert -128 >> 7 == -1
    assert -129 >> 7 == -2
    assert 127 >> 7 == 0
    assert (np.array([-1, -129, 255], dtype=np.int64) >> 7).tolist() == [-1, -2, 1]
    assert model.signed16(0x8000) == -32768
    assert model.signed16(0xFFFF) == -1
    assert model.add_angle(0xFFC0, 0x80) == 0x0040


def test_hand_sample():
    check_hand_sample(hand_sample(HAND_ADC))


def test_wrong_input_detected():
    # one count more on phase a1 must break the hand figures
    words = list(HAND_ADC)
    words[0] += 1
    try:
        check_hand_sample(hand_sample(words))
    except AssertionError:
        return
    raise AssertionError("a wrong ADC word passed the hand-worked check")


def test_tie_rule():
    costs = np.full(model.SEQUENCES, 500, dtype=np.int64)
    costs[[2 * 64 + 9, 1 * 64 + 30, 5 * 64 + 3, 1 * 64 + 31]] = 7
    assert model.select_winner(costs) == 1 * 64 + 30
    minima = model.lane_minima(costs)
    assert minima[1] == (7, [1 * 64 + 30, 1 * 64 + 31, 5 * 64 + 3])
    assert minima[2] == (7, [2 * 64 + 9])
    assert minima[0][0] == 500


def test_sweep_matches_scalar():
    result = hand_sample(HAND_ADC)
    controller = model.Controller(hand_tables(), model.Registers())
    generator = np.random.default_rng(3)
    increments = generator.integers(-3000, 3000, size=(64, 4))
    costs = model.evaluate_sequences(result.front, increments, controller.coefficients)
    for index in generator.integers(0, model.SEQUENCES, size=300):
        scalar = model.sequence_cost(index // 64, index % 64, result.front, increments, controller.coefficients)
        assert int(costs[index]) == scalar


def test_minimum_pulse():
    assert model.minimum_pulse((10, 13), 316, 4) == (0, 0)
    assert model.minimum_pulse((10, 14), 316, 4) == (10, 14)
    assert model.minimum_pulse((0, 313), 316, 4) == (0, 316)
    assert model.minimum_pulse((0, 312), 316, 4) == (0, 312)
    assert model.minimum_pulse((0, 0), 316, 4) == (0, 0)


def test_overrun_and_trip():
    controller = model.Controller(hand_tables(), model.Registers())
    first = controller.sample(HAND_ADC, HAND_THETA)
    held = controller.sample(HAND_ADC, HAND_THETA, force_overrun=1)
    assert held.flags == model.FLAG_DISCARDED
    assert held.increment == first.increment
    assert held.intervals == first.intervals
    recovered = controller.sample(HAND_ADC, HAND_THETA)
    assert recovered.flags == 0
    controller.sample(HAND_ADC, HAND_THETA, force_overrun=2)
    tripped = controller.sample(HAND_ADC, HAND_THETA)
    assert tripped.flags == model.FLAG_DISCARDED | model.FLAG_TRIP
    assert tripped.intervals == model.ZERO_VECTOR


def test_cases_replay():
    directories = sorted(path for path in CASES_DIRECTORY.iterdir() if path.is_dir())
    assert directories, "no cases in tests/cases"
    for directory in directories:
        expected = model.read_lines(directory / "expect.hex")
        assert model.replay(directory) == expected, directory.name


def main():
    passed = 0
    failed = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test()
            passed += 1
            print("PASS " + name)
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
