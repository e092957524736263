# Reference model tests

import os
import statistics

import pytest

import gen_cases
import zcal_model as model
from dac import GAIN_STEP, InterleavedDac

VALID_BINS = [13, 45, 77, 110, 142, 174, 205, 237]


def ideal_dac():
    return InterleavedDac([0.0] * 8, [0.0] * 8, [0.0] * 8, noisy=False)


def gathered(record, tone_bin, shift=0, lanes=2):
    result = model.run_pass(record, shift, model.twiddle_words(tone_bin),
                            lanes)
    return [model.gather(accumulator) for accumulator in result]


# Twiddles

def test_cosine_table():
    table = model.COSINE
    print(f"cosine table: C[0] {table[0]}, C[64] {table[64]}, "
          f"C[128] {table[128]}")
    assert (table[0], table[64], table[128]) == (32767, 23170, 0)
    assert all(a >= b for a, b in zip(table, table[1:]))


@pytest.mark.parametrize("tone_bin", [1, 17, 74, 128, 255])
def test_twiddle_symmetry(tone_bin):
    twiddles = [model.twiddle(tone_bin, n) for n in range(model.RECORD)]
    print(f"bin {tone_bin}: W[1] = {twiddles[1]}")

    # Check conjugate and half-record symmetry
    for n in range(1, model.RECORD):
        real, imag = twiddles[model.RECORD - n]
        assert (real, imag) == (twiddles[n][0], -twiddles[n][1])
    sign = -1 if tone_bin % 2 else 1
    for n in range(model.RECORD // 2):
        real, imag = twiddles[n + 256]
        assert (real, imag) == (sign * twiddles[n][0], sign * twiddles[n][1])

    # Check magnitude within the table's rounding
    for real, imag in twiddles:
        assert abs(real * real + imag * imag - 32767 ** 2) <= 2 * 32767

    # Check the word layout
    words = model.twiddle_words(tone_bin)
    for n in range(model.RECORD):
        assert model.word_twiddle(words[n >> 1], n & 1) == twiddles[n]


def test_twiddle_quadrants():
    assert model.twiddle(1, 0) == (32767, 0)
    assert model.twiddle(1, 128) == (0, -32767)
    assert model.twiddle(1, 256) == (-32767, 0)
    assert model.twiddle(1, 384) == (0, 32767)
    word = model.twiddle_words(128)[0]
    print(f"bin 128 word 0: {word:016X}")
    assert word == 0x8001_0000_0000_7FFF


# Folding and correlator

def test_first_record_overwrites_and_later_records_add():
    first = [n - 256 for n in range(model.RECORD)]
    second = [3 * n for n in range(model.RECORD)]
    assert model.fold([first]) == first
    assert model.fold([first, second]) == [a + b for a, b in
                                           zip(first, second)]


def test_operand_scaling():
    assert model.operand(-5, 0) == -20
    assert model.operand(-5, 1) == -10
    assert model.operand(-5, 2) == -5
    assert model.operand(-6, 4) == -1
    assert model.operand(-7, 4) == -2
    assert model.operand(32767, 0) == 131068
    assert model.operand(40000, 0) == 131071
    assert model.operand(-(1 << 31), 16) == -131072


def test_periodic_records_give_the_same_result_at_every_shift():
    dac = InterleavedDac([3.0, -2.5, 0, 1, 0, 0, 7, -4], [0.001] * 8,
                         [0.0, 0.01] * 4)
    record = dac.record(77, 0.4, [0] * model.TRIMS)
    words = model.twiddle_words(77)
    reference = model.run_pass(record, 4, words)
    for shift in (0, 1, 2, 3, 8):
        print(f"S = {shift}: sub-DAC 0 result {model.run_pass(record, shift, words)[0]}")
        assert model.run_pass(record, shift, words) == reference


def test_lanes():
    record = InterleavedDac([1.0] * 8, [0.0] * 8, [0.0] * 8).record(
        45, 1.0, [0] * model.TRIMS)
    words = model.twiddle_words(45)
    two = model.run_pass(record, 0, words, 2)
    assert model.run_pass(record, 0, words, 1) == two

    # Expect the rotated twiddles at LANES = 4 to move only low bits
    four = model.run_pass(record, 0, words, 4)
    error = max(abs(a - b) for x, y in zip(two, four) for a, b in zip(x, y))
    print(f"largest difference between LANES = 2 and 4: {error}")
    assert four != two
    assert error < 64 * 131072
    with pytest.raises(ValueError):
        model.run_pass(record, 0, words, 3)


# Refused bins

def test_bin_128_puts_the_tone_in_dc():
    dac = ideal_dac()
    record = dac.record(128, 0.3, [0] * model.TRIMS)
    assert all(record[n] == record[n + 8] for n in range(model.RECORD - 8))

    # Compare the DC accumulators with those of a valid bin
    words = model.twiddle_words(128)
    refused = [dc for _, _, dc in model.run_pass(record, 0, words)]
    record = dac.record(110, 0.3, [0] * model.TRIMS)
    words = model.twiddle_words(110)
    valid = [dc for _, _, dc in model.run_pass(record, 0, words)]
    print(f"DC accumulators at bin 128: {refused}")
    print(f"DC accumulators at bin 110: {valid}")
    assert max(abs(value) for value in valid) <= 256
    assert min(abs(value) for value in refused) > 256 * 5000


def test_bin_32_puts_tone_and_image_in_one_bin():
    dac = ideal_dac()
    refused = gathered(dac.record(32, 0.0, [0] * model.TRIMS), 32)
    valid = gathered(dac.record(33, 0.0, [0] * model.TRIMS), 33)
    magnitude = [abs(complex(i, q)) for i, q, _ in refused]
    print(f"tone magnitude per sub-DAC at bin 32: "
          f"{[round(m) for m in magnitude]}")
    assert magnitude[4] < 200
    assert magnitude[0] > 128 * 20000 * 1.9
    for i, q, _ in valid:
        assert abs(abs(complex(i, q)) - 128 * 20000) < 2000


def test_config_refuses_bins():
    for tone_bin in (0, 32, 128, 256):
        with pytest.raises(ValueError):
            model.Config(bins=[tone_bin] + VALID_BINS[1:])


# Gather and store

def test_gather_rounding():
    assert model.gather((3 << 14, -(3 << 14), 6)) == (2, -1, 2)
    assert model.gather((-(1 << 39), (1 << 39) - 1, -(1 << 39))) == (
        -(1 << 23), (1 << 23) - 1, -(1 << 15))
    word = model.pack_word((-1, 5, -2))
    print(f"store word of (-1, 5, -2): {word:016X}")
    assert word == 0xFFFE_0000_05FF_FFFF
    assert model.unpack_word(word) == (-1, 5, -2)


def test_sensitivity():
    assert model.sensitivity((10, -3, 7), (3, 4, 7), 0) == (3, -4, 0)
    assert model.sensitivity((10, -3, 7), (3, 4, 7), 1) == (-3, 4, 0)
    assert model.sensitivity(((1 << 23) - 1, 0, 0), (-(1 << 23), 0, 0),
                             0) == ((1 << 23) - 1, 0, 0)


def test_pass_trims():
    trims = [0] * model.TRIMS
    trims[model.trim_index(1, 2)] = 510
    trims[model.trim_index(1, 3)] = 510
    plus = model.pass_trims(trims, 3, 2)
    minus = model.pass_trims(trims, 4, 2)
    assert plus[8:16] == [4, -4, 511, 506, 4, -4, 4, -4]
    assert minus[8:16] == [-4, 4, 506, 511, -4, 4, -4, 4]
    assert plus[:8] == minus[:8] == [0] * 8


# Solver

def test_solver_applies_step_and_gain():
    terms = {(0, 0): 1 << 16, (0, 1): 0, (0, 2): 0, (1, 1): 1 << 16,
             (1, 2): 0, (2, 2): 1 << 16}
    b = [-3 << 16, 1 << 15, 0]
    assert model.solve_update(terms, b, 2, 0) == [3 << 10, -(1 << 9), 0]
    assert model.solve_update(terms, b, 3, 1) == [3 << 10, -(1 << 9), 0]

    # Expect the scaling shift to drop low bits of a large system
    large = {key: value << 10 for key, value in terms.items()}
    assert model.scale_shift(large, [v << 10 for v in b]) == 11
    assert model.solve_update(large, [v << 10 for v in b], 2, 0) == [
        3 << 10, -(1 << 9), 0]


def test_solver_singular_system():
    terms = {(0, 0): 500, (0, 1): 20, (0, 2): 0, (1, 1): 800, (1, 2): 0,
             (2, 2): 0}
    assert model.solve_update(terms, [100, 200, 0], 2, 0) is None
    terms[1, 1] = 0
    terms[0, 1] = 0
    terms[2, 2] = 1000
    assert model.solve_update(terms, [100, 0, 300], 2, 0) is None


def test_update_is_zero_mean():
    # Give sub-DAC 0 twice the sensitivity of the others, so that the raw
    # updates do not sum to zero
    nominal = [[(4000 * p, -4000 * p, 160 * p) for p in range(8)]
               for _ in range(model.TONES)]
    sens = [[[(0, 0, 64 * (2 if p == 0 else 1)) for p in range(8)]
             for _ in range(model.TONES)],
            [[(1000 * (2 if p == 0 else 1), 0, 0) for p in range(8)]
             for _ in range(model.TONES)],
            [[(0, 1000 * (2 if p == 0 else 1), 0) for p in range(8)]
             for _ in range(model.TONES)]]
    trims = [0] * model.TRIMS
    new_trims, clamp, singular, residual = model.solve_dac(
        nominal, sens, trims, 2, 0, model.TONES)
    print(f"trims {new_trims}, RESIDUAL {residual}")
    assert (clamp, singular, residual) == (0, 0, 10508400)
    assert new_trims[8:16] == [32, 44, 28, 12, -4, -20, -36, -52]
    for kind in range(model.KINDS):
        assert abs(sum(new_trims[8 * kind:8 * kind + 8])) <= 4


def one_iteration(dacs, trims, perturb=2, loop_gain=0):
    config = model.Config(bins=VALID_BINS, avg_shift=0, perturb=perturb,
                          loop_gain=loop_gain, iter_limit=1)

    def play(dac, tone, played):
        return dacs[dac].record(config.bins[tone], 0.9 * tone + 0.3 * dac,
                                played)

    return model.iteration(config, trims, play)


def test_gain_error_removed_in_one_iteration():
    gains = [40, -25, 12, 0, -31, 18, 5, -3]
    dac = InterleavedDac([0.0] * 8, [g * GAIN_STEP for g in gains],
                         [0.0] * 8)
    start = [[0] * model.TRIMS for _ in range(model.DACS)]
    new_trims, _, status = one_iteration([dac] * model.DACS, start)

    target = [statistics.mean(gains) - g for g in gains]
    print(f"gain trims wanted {[round(t, 1) for t in target]}")
    for index, trims in enumerate(new_trims):
        print(f"DAC {index}: offset {trims[:8]}, gain {trims[8:16]}, "
              f"skew {trims[16:]}")
        assert all(abs(t - w) <= 1 for t, w in zip(trims[8:16], target))
        assert all(abs(t) <= 1 for t in trims[:8] + trims[16:])
    assert status["singular"] == 0
    assert status["clamp"] == [0] * model.DACS


def test_singular_sub_dac_keeps_its_trims():
    healthy = InterleavedDac([2.0, -3.0, 0, 1, 4, -2, 0, -1],
                             [0.001, -0.002, 0, 0, 0.001, 0, -0.001, 0],
                             [0.002, 0, -0.003, 0, 0, 0.001, 0, 0])
    broken = InterleavedDac(healthy.offset, healthy.gain, healthy.skew,
                            dead_skew=(6,))
    start = [[(t * 7) % 23 - 11 for t in range(model.TRIMS)]
             for _ in range(model.DACS)]
    new_trims, stores, status = one_iteration(
        [healthy, broken, healthy, healthy], start)
    print(f"SINGULAR {status['singular']:#010x}")
    assert status["singular"] == 1 << 14

    # Check the broken sub-DAC's skew sensitivity and trims
    for tone in range(model.TONES):
        address = model.store_address(1, tone, 6)
        assert model.unpack_word(stores[3][address]) == (0, 0, 0)
    for kind in range(model.KINDS):
        index = model.trim_index(kind, 6)
        assert new_trims[1][index] == start[1][index]
    assert new_trims[1] != start[1]


def test_clamp_sets_its_bit():
    dac = InterleavedDac([-140.0, 0, 0, 0, 0, 0, 0, 0], [0.0] * 8, [0.0] * 8)
    start = [[0] * model.TRIMS for _ in range(model.DACS)]
    start[0][0] = 505
    new_trims, _, status = one_iteration([dac] * model.DACS, start)
    print(f"offset trims after one iteration: {new_trims[0][:8]}, "
          f"CLAMP_0 {status['clamp'][0]:#08x}")
    assert new_trims[0][0] == 507
    assert status["clamp"][0] == 1
    assert 480 < new_trims[1][0] < 507
    assert status["clamp"][1] == 0


def test_run_start_clamp():
    trims = [0] * model.TRIMS
    trims[2] = 509
    trims[11] = -512
    trims[20] = 479
    clamped, bits = model.clamp_start(trims, 5)
    print(f"clamped {clamped[2]}, {clamped[11]}, {clamped[20]}, "
          f"bits {bits:#08x}")
    assert (clamped[2], clamped[11], clamped[20]) == (479, -479, 479)
    assert bits == (1 << 2) | (1 << 11)
    assert model.clamp_start(trims, 0) == (
        [0, 0, 509, 0, 0, 0, 0, 0, 0, 0, 0, -510] + [0] * 8 + [479, 0, 0, 0],
        1 << 11)

    # Check that no perturbed pass then leaves the 10-bit range
    for pass_index in range(1, len(model.PASS_NAMES)):
        played = model.pass_trims(clamped, pass_index, 5)
        assert all(-511 <= value <= 511 for value in played)


# Case files

@pytest.fixture(scope="module")
def cases():
    return gen_cases.generate()


def test_case_files_match_the_model(cases):
    files, _ = cases
    for name, lines in sorted(files.items()):
        path = os.path.join(gen_cases.CASES, name)
        with open(path) as handle:
            text = handle.read().splitlines()
        print(f"{name}: {len(lines)} lines")
        assert text == [gen_cases.HEADER] + lines, f"{name} is stale"


def test_solve_case_conditions(cases):
    _, (dacs, trims, outcomes) = cases
    new_trims, status = outcomes[2]

    dac, subdac = gen_cases.DEAD_SKEW
    assert status["singular"] == 1 << (8 * dac + subdac)
    assert all(new_trims[dac][model.trim_index(k, subdac)]
               == trims[dac][model.trim_index(k, subdac)] for k in range(3))
    assert status["clamp"][1] == 1 << 3
    assert status["clamp"][3] == 1 << 14
    assert all(residual > 0x100 for residual in status["residual"])

    # Check that mismatch differs per DAC and covers every kind
    settings = [(d.offset, d.gain, d.skew) for d in dacs]
    assert len({repr(s) for s in settings}) == model.DACS
    for offset, gain, skew in settings:
        for values in (offset, gain, skew):
            assert len(set(values)) == 8
