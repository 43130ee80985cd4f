# ----------------------------------------------------------------------------
# test_model.py
# Self-checks of the reference model
# ----------------------------------------------------------------------------

import cmath
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prc_model as prc


# ----------------------------------------------------------------------------
# Calibration and lane corners
# ----------------------------------------------------------------------------

def test_calibrate_unit_coefficient():
    assert prc.calibrate((32767, -32768), prc.COEF_RESET) == (2047, -2048)
    assert prc.calibrate((8, -8), prc.COEF_RESET) == (1, 0)
    assert prc.calibrate((7, -9), prc.COEF_RESET) == (0, -1)


def test_calibrate_saturates():
    assert prc.calibrate((-32768, -32768), (-32768, 0)) == (2047, 2047)
    assert prc.calibrate((32767, 32767), (32767, 32767)) == (0, 2047)


def test_lane_saturates_and_rounds():
    weights = [(2047, 0)] * 8
    symbols = [(32767, -32768)] * 8
    assert prc.lane(weights, symbols) == (32767, -32768)
    assert prc.lane([(1, 0)], [(1024, -1024)]) == (1, 0)
    assert prc.lane([(1, 0)], [(1023, -1025)]) == (0, -1)


def test_lane_partial_sum():
    weights = [(100, -50), (7, 3)]
    symbols = [(2000, 3000), (-500, 250)]
    full_i = 100 * 2000 + 50 * 3000 + 7 * -500 - 3 * 250
    full_q = 100 * 3000 - 50 * 2000 + 7 * 250 + 3 * -500
    assert prc.lane(weights, symbols) == ((full_i + 1024) >> 11, (full_q + 1024) >> 11)


# ----------------------------------------------------------------------------
# RLS convergence and bounds
# ----------------------------------------------------------------------------

def run_rls(ratio, count, lam=prc.LAMBDA_RESET, noise=0, seed=1, mute=False):
    rng = random.Random(seed)
    coef = prc.COEF_RESET
    p = prc.P_RESET
    for _ in range(count):
        x = (0, 0) if mute else (rng.randint(-32767, 32767), rng.randint(-32767, 32767))
        y = ratio * complex(*x)
        y = (prc.saturate(int(round(y.real)) + rng.randint(-noise, noise), 16),
             prc.saturate(int(round(y.imag)) + rng.randint(-noise, noise), 16))
        coef, p = prc.rls_update(coef, p, lam, x, y)
    return coef, p


def test_rls_converges_to_unit_ratio():
    ratio = cmath.rect(1.0, 2.1)
    start = abs(1.0 - ratio)
    coef, p = run_rls(ratio, 256, noise=30)
    assert abs(complex(*coef) / 16384 - ratio) < 0.05 * start
    assert prc.P_MIN <= p < 0x100


def test_rls_exact_capture_leaves_coefficient():
    coef, p = run_rls(1.0, 32)
    assert coef == prc.COEF_RESET
    assert p < prc.P_RESET


def test_rls_muted_reaches_upper_bound():
    coef, p = run_rls(1.0, 64, lam=prc.LAMBDA_MIN, mute=True)
    assert coef == prc.COEF_RESET
    assert p == prc.P_MAX


def test_rls_lambda_one_reaches_lower_bound():
    coef, p = run_rls(cmath.rect(1.0, -0.5), 2000, lam=prc.LAMBDA_MAX)
    assert p == prc.P_MIN


def test_rls_coefficient_saturates():
    coef = prc.COEF_RESET
    p = prc.P_MAX
    for _ in range(4):
        coef, p = prc.rls_update(coef, prc.P_MAX, prc.LAMBDA_RESET, (4000, 0), (32767, -32768))
    assert coef == (32767, -32768)


def test_lambda_clamp():
    assert prc.clamp_lambda(0xFFFF) == prc.LAMBDA_MAX
    assert prc.clamp_lambda(0x0100) == prc.LAMBDA_MIN
    assert prc.clamp_lambda(0x7000) == 0x7000


# ----------------------------------------------------------------------------
# Address map and word packing
# ----------------------------------------------------------------------------

def test_address_map_fits_and_separates_buffers():
    seen = set()
    for buffer in range(2):
        for word in range(prc.SET_WORDS):
            bank, row = prc.word_address(buffer, word)
            assert (bank, row) not in seen
            assert row >> 7 == buffer and row <= 238
            seen.add((bank, row))


def test_word_split():
    weights = [(-2048 + 5 * a, 2047 - 3 * a) for a in range(8)]
    word = prc.pack_word(weights)
    assert prc.unpack_word(word) == weights
    wide, narrow = prc.split_word(word)
    assert (wide & 0xFF) == ((-2048 & 0xFFF) >> 4)
    assert (narrow & 0xF) == ((-2048 & 0xFFF) & 0xF)


# ----------------------------------------------------------------------------
# Block-level rules
# ----------------------------------------------------------------------------

def weight_set(count=prc.SET_BEATS, value=0x0800):
    return [prc.pack_iq(value, 0) | (prc.pack_iq(value, 0) << 32)] * count


def test_symbol_on_invalid_buffer_is_zero():
    model = prc.Precoder()
    model.layer_beat(prc.pack_iq(1000, 1000))
    for _ in range(7):
        model.layer_beat(prc.pack_iq(1000, 1000))
    assert model.outputs[-1]["tdata"] == 0
    assert model.status_flags() >> 22 & 1


def test_select_swap_and_postpone():
    model = prc.Precoder()
    model.weight_set(weight_set())
    assert model.valid == [False, True]
    model.layer_beat(prc.config_beat(prc.OP_SELECT, 1), tuser=1)
    beats = weight_set()
    model.layer_beat(prc.pack_iq(16384, 0), tlast=1)
    assert model.live == 1
    assert model.outputs[-1]["tdata"] & 0xFFFF == ((128 * 16384 + 1024) >> 11)
    model.weight_beat(beats[0])
    model.layer_beat(prc.config_beat(prc.OP_SELECT, 0), tuser=1)
    model.layer_beat(prc.pack_iq(16384, 0), tlast=1)
    assert model.live == 1 and model.sticky["postponed"]


def test_short_and_long_sets():
    model = prc.Precoder()
    model.weight_set(weight_set(100))
    assert model.valid == [False, False] and model.sticky["weight"]
    model.weight_set(weight_set(prc.SET_BEATS + 7))
    assert model.valid == [False, False]
    model.weight_set(weight_set())
    assert model.valid == [False, True]


def test_partial_subcarrier_and_framing():
    model = prc.Precoder()
    model.weight_set(weight_set())
    model.layer_beat(prc.config_beat(prc.OP_SELECT, 1), tuser=1)
    model.layer_beat(prc.pack_iq(2048, 0))
    model.layer_beat(prc.pack_iq(2048, 0), tlast=1)
    assert model.outputs[-1]["tlast"] == 1
    assert model.outputs[-1]["tdata"] & 0xFFFF == (2 * 128 * 2048 + 1024) >> 11
    assert model.sticky["framing"]
