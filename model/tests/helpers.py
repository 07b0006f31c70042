from model.cooktown_frac import Model
from model.fields import (SUBFIELD, HALF, SHAPE_RECT, SHAPE_LOWER_LEFT,
                          SHAPE_LOWER_RIGHT, SHAPE_UPPER_LEFT,
                          SHAPE_UPPER_RIGHT, SLOPE, Coefficients, coeff_record,
                          header_record)


def subfield(index_x, index_y, figures, coefficients=Coefficients(),
             last=True):
    records = [header_record(index_x, index_y), coeff_record(coefficients)]
    for number, figure in enumerate(figures):
        records.append(figure.record(last and number == len(figures) - 1))
    if last and not figures:
        records[-1] = coeff_record(coefficients, last=True)
    return records


def run_model(records, lanes=2, limits=None, schedule=None,
              double_bands=False):
    model = Model(lanes, schedule)
    if limits is not None:
        model.limit_w, model.limit_h = limits
    model.double_bands = double_bands
    model.feed_all(records)
    return model


def shots_of(model):
    return [item.shot for item in model.delivered]


def absolute(shot, index_x, index_y):
    return (shot.x + HALF + SUBFIELD * index_x,
            shot.y + HALF + SUBFIELD * index_y)


def in_figure(figure, px, py):
    # px and py are in tenths of a unit
    if not 10 * figure.y_bottom <= py < 10 * figure.y_top:
        return False
    height = py - 10 * figure.y_bottom
    left = 10 * figure.x_left + SLOPE[figure.side_left] * height
    right = 10 * figure.x_right + SLOPE[figure.side_right] * height
    return left <= px < right


def in_shot(shot, x, y, px, py):
    dx = px - 10 * x
    dy = py - 10 * y
    width = 10 * shot.width
    height = 10 * shot.height
    if not (0 <= dx < width and 0 <= dy < height):
        return False
    if shot.shape == SHAPE_RECT:
        return True
    if shot.shape == SHAPE_LOWER_LEFT:
        return dx + dy < height
    if shot.shape == SHAPE_LOWER_RIGHT:
        return dy < dx
    if shot.shape == SHAPE_UPPER_LEFT:
        return dx < dy
    if shot.shape == SHAPE_UPPER_RIGHT:
        return dx + dy > height
    raise ValueError(shot.shape)


def sample_points(low_x, high_x, low_y, high_y):
    # two points per unit square, off every 45-degree diagonal through
    # integer points
    for y in range(low_y, high_y):
        for x in range(low_x, high_x):
            yield 10 * x + 3, 10 * y + 6
            yield 10 * x + 7, 10 * y + 2


def coverage_errors(figure, shots, index_x, index_y):
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    hits = {}
    for shot in shots:
        x, y = absolute(shot, index_x, index_y)
        for point in sample_points(x, x + shot.width, y, y + shot.height):
            if in_shot(shot, x, y, *point):
                hits[point] = hits.get(point, 0) + 1
    top = figure.y_top - figure.y_bottom
    low_x = min(figure.x_left, figure.x_left
                + SLOPE[figure.side_left] * top)
    high_x = max(figure.x_right, figure.x_right
                 + SLOPE[figure.side_right] * top)
    errors = []
    for px, py in sample_points(low_x, high_x, figure.y_bottom, figure.y_top):
        inside = (in_figure(figure, px, py)
                  and 10 * x0 <= px < 10 * (x0 + SUBFIELD)
                  and 10 * y0 <= py < 10 * (y0 + SUBFIELD))
        count = hits.pop((px, py), 0)
        if count != int(inside):
            errors.append((px, py, inside, count))
    errors.extend((px, py, False, count) for (px, py), count in hits.items())
    return errors
