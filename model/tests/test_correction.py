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


def test_nominal_code_is_sixteen_per_unit():
    assert correct(100, -200, Coefficients()) == (1600, -3200)
    assert correct(-32000, 31999, Coefficients()) == (-512000, 511984)


def test_offset_ties_round_to_even():
    # ax0 is in quarter codes, so 2 is half a code
    assert correct(0, 0, Coefficients(ax0=2, ay0=6)) == (0, 2)
    assert correct(1, 1, Coefficients(ax0=-2, ay0=-6)) == (16, 14)
    assert correct(0, 0, Coefficients(ax0=3, ay0=1)) == (1, 0)


def test_gain_and_rotation_scale():
    # 2^16 of gain times x is one code
    assert sums(1, 0, Coefficients(ax1=16384))[0] == (16 << 32) + (1 << 30)
    assert correct(1, 0, Coefficients(ax1=16384)) == (16, 0)
    assert correct(2, 0, Coefficients(ax1=16384)) == (32, 0)
    assert correct(4, 0, Coefficients(ax1=16384)) == (65, 0)
    assert correct(6, 0, Coefficients(ax1=16384)) == (98, 0)
    assert correct(0, 8, Coefficients(ax2=16384, ay1=-16384)) == (2, 126)
    assert correct(8, 0, Coefficients(ay2=16384)) == (128, 2)


def test_keystone_product_is_exact():
    coefficients = Coefficients(ax3=1, ay3=-1)
    x, y = 31999, -32000
    sum_x, sum_y = sums(x, y, coefficients)
    assert sum_x == (x << 36) + 2 * x * y
    assert sum_y == (y << 36) - 2 * x * y
    assert correct(x, y, coefficients) == (
        round_half_even(sum_x), round_half_even(sum_y))
    # 2^31 of keystone is one code, so ax3 x y = 2^30 is a tie
    assert correct(16384, -16384, Coefficients(ax3=-4))[0] == 262144
    assert correct(16384, -16384, Coefficients(ax3=-12))[0] == 262146
    assert correct(16384, -16384, Coefficients(ay3=4))[1] == -262144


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
            exact_x = 16 * x + c.ax0 / 4 + (c.ax1 * x + c.ax2 * y) / 2 ** 16 \
                + c.ax3 * x * y / 2 ** 31
            assert abs(sum_x / 2 ** 32 - exact_x) < 1e-6
            code_x, code_y = correct(x, y, coefficients)
            for code, total in ((code_x, sum_x), (code_y, sum_y)):
                if CODE_MIN < code < CODE_MAX:
                    assert abs(code - total / 2 ** 32) <= 0.5
                elif code == CODE_MAX:
                    assert total / 2 ** 32 >= CODE_MAX - 0.5
                else:
                    assert total / 2 ** 32 <= CODE_MIN + 0.5


def test_shots_at_the_window_edge_saturate():
    assert correct(31999, 0, Coefficients(ax1=32767)) == (CODE_MAX, 0)
    assert correct(-32000, 0, Coefficients(ax1=32767)) == (CODE_MIN, 0)
    assert correct(0, 31999, Coefficients(ay0=32767, ay1=20000)) == \
        (0, CODE_MAX)
    assert correct(0, -32000, Coefficients(ay0=-32768, ay1=20000)) == \
        (0, CODE_MIN)
    # 511984 + 25190 x 31999 / 2^16 is 524283.3, and 25210 goes past the top
    below = Coefficients(ax1=25190)
    assert correct(31999, 0, below)[0] == 524283
    above = Coefficients(ax1=25210)
    assert round_half_even(sums(31999, 0, above)[0]) == CODE_MAX + 6
    assert correct(31999, 0, above)[0] == CODE_MAX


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
