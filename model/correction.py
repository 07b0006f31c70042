from .fields import CODE_MIN, CODE_MAX

SETTLE_MAX = 4095
RESET_STEP_CLASS = 31
RESET_MAIN_CLASS = 7


def round_half_even(total):
    quotient = total >> 32
    remainder = total - (quotient << 32)
    half = 1 << 31
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(code):
    return min(max(code, CODE_MIN), CODE_MAX)


def sums(x, y, coefficients):
    c = coefficients
    sum_x = (x << 36) + (c.ax0 << 30) + ((c.ax1 * x) << 16) \
        + ((c.ax2 * y) << 16) + ((c.ax3 * x * y) << 1)
    sum_y = (y << 36) + (c.ay0 << 30) + ((c.ay1 * y) << 16) \
        + ((c.ay2 * x) << 16) + ((c.ay3 * x * y) << 1)
    return sum_x, sum_y


def correct(x, y, coefficients):
    sum_x, sum_y = sums(x, y, coefficients)
    return (saturate(round_half_even(sum_x)),
            saturate(round_half_even(sum_y)))


def step_class(step):
    if step <= 1:
        return step
    position = step.bit_length() - 1
    return 2 * position + ((step >> (position - 1)) & 1)


def main_class(distance):
    return min(7, distance.bit_length())


def settle_time(tables, step, main):
    total = tables.settle[step]
    if main is not None:
        total += tables.main[main]
    return min(SETTLE_MAX, total)
