import pytest

from model.fields import CODE_MIN, CODE_MAX, Coefficients, Tables
from model.correction import (round_half_even, saturate, sums, correct,
                              step_class, main_class, settle_time)

UNIT = 1 << 32


@pytest.mark.parametrize("total,code", [
    (0, 0), (UNIT // 2, 0), (3 * UNIT // 2, 2), (5 * UNIT // 2, 2),
    (7 * UNIT // 2, 4), (UNIT // 2 + 1, 1), (UNIT // 2 - 1, 0),
    (-UNIT // 2, 0), (-3 * UNIT // 2, -2), (-5 * UNIT // 2, -2),
    (-UNIT // 2 - 1, -1), (-UNIT // 2 + 1, 0), (-1, 0), (-UNIT, -1),
])
def test_round_half_even(total, code):
    assert round_half_even(total) == code


def test_saturation_both_ways():
    assert saturate(CODE_MAX + 1) == CODE_MAX
    assert saturate(CODE_MIN - 1) == CODE_MIN
    assert saturate(CODE_MAX) == CODE_MAX
    assert saturate(CODE_MIN) == CODE_MIN
    assert saturate(round_half_even((CODE_MAX << 32) + UNIT // 2)) == \
        CODE_MAX
    assert saturate(round_half_even((CODE_MIN << 32) - UNIT // 2 - 1)) == \
        CODE_MIN


def test_nominal_code_is_eight_per_unit():
    assert correct(100, -200, Coefficients()) == (800, -1600)
    assert correct(-32000, 31999, Coefficients()) == (-256000, 255992)


def test_offset_ties_round_to_even():
    # ax0 is in quarter codes, so 2 is half a code
    assert correct(0, 0, Coefficients(ax0=2, ay0=6)) == (0, 2)
    assert correct(1, 1, Coefficients(ax0=-2, ay0=-6)) == (8, 6)
    assert correct(0, 0, Coefficients(ax0=3, ay0=1)) == (1, 0)


def test_gain_and_rotation_scale():
    # 2^17 of gain times x is one code
    assert correct(1, 0, Coefficients(ax1=16384)) == (8, 0)
    assert sums(1, 0, Coefficients(ax1=16384))[0] == (8 << 32) + (1 << 29)
    assert correct(4, 0, Coefficients(ax1=16384)) == (32, 0)
    assert correct(8, 0, Coefficients(ax1=16384)) == (65, 0)
    assert correct(0, 8, Coefficients(ax2=16384, ay1=-16384)) == (1, 63)
    assert correct(8, 0, Coefficients(ay2=16384)) == (64, 1)


def test_keystone_product_is_exact():
    coefficients = Coefficients(ax3=1, ay3=-1)
    x, y = 31999, -32000
    sum_x, sum_y = sums(x, y, coefficients)
    assert sum_x == (x << 35) + x * y
    assert sum_y == (y << 35) - x * y
    assert correct(x, y, coefficients) == (
        round_half_even(sum_x), round_half_even(sum_y))
    # 2^32 of keystone is one code, so ax3 x y = 2^31 is a tie
    assert correct(16384, -16384, Coefficients(ax3=-8))[0] == 131072
    assert correct(16384, -16384, Coefficients(ax3=-24))[0] == 131074
    assert correct(16384, -16384, Coefficients(ay3=8))[1] == -131072


EXTREMES = [Coefficients(32767, 32767, 32767, 32767, 32767, 32767, 32767,
                         32767),
            Coefficients(-32768, -32768, -32768, -32768, -32768, -32768,
                         -32768, -32768),
            Coefficients(32767, 32767, -32768, 32767, -32768, -32768,
                         32767, -32768)]


@pytest.mark.parametrize("coefficients", EXTREMES)
def test_extreme_coefficients_exact(coefficients):
    for x in (-32768, -32000, -1, 0, 1, 31999, 32767):
        for y in (-32768, -32000, 0, 31999, 32767):
            sum_x, sum_y = sums(x, y, coefficients)
            c = coefficients
            exact_x = 8 * x + c.ax0 / 4 + (c.ax1 * x + c.ax2 * y) / 2 ** 17 \
                + c.ax3 * x * y / 2 ** 32
            assert abs(sum_x / 2 ** 32 - exact_x) < 1e-6
            code_x, code_y = correct(x, y, coefficients)
            assert abs(code_x - sum_x / 2 ** 32) <= 0.5
            assert abs(code_y - sum_y / 2 ** 32) <= 0.5


def test_corrected_codes_never_reach_saturation():
    # the largest sum over every 16-bit input stays inside 20 bits
    worst = 8 * 32768 + 8192 + 2 * (32768 * 32768 >> 17) \
        + (32768 * 32768 * 32768 >> 32)
    assert worst < CODE_MAX


@pytest.mark.parametrize("step,klass", [
    (0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (5, 4), (6, 5), (7, 5),
    (8, 6), (12, 7), (15, 7), (16, 8), (4095, 23), (4096, 24),
    (6000, 24), (6144, 25), (32768, 30), (49152, 31), (63999, 31), (65535, 31),
])
def test_step_class(step, klass):
    assert step_class(step) == klass


@pytest.mark.parametrize("distance,klass", [
    (0, 0), (1, 1), (2, 2), (3, 2), (4, 3), (7, 3), (8, 4), (32, 6),
    (63, 6), (64, 7), (255, 7)])
def test_main_class(distance, klass):
    assert main_class(distance) == klass


def tables(settle, main):
    return Tables(tuple(settle for _ in range(32)), tuple(range(32)),
                  tuple(main for _ in range(8)))


def test_settle_sum_and_saturation():
    assert settle_time(tables(100, 200), 5, None) == 100
    assert settle_time(tables(100, 200), 5, 3) == 300
    assert settle_time(tables(4000, 95), 31, 7) == 4095
    assert settle_time(tables(4000, 96), 31, 7) == 4095
    assert settle_time(tables(4095, 4095), 31, 7) == 4095
    assert settle_time(tables(4095, 0), 0, 0) == 4095
