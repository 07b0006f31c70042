import random

import pytest

from model.fields import (SUBFIELD, BAND, SLOPE, SIDE_VERTICAL, SIDE_EAST,
                          SIDE_WEST, SHAPE_RECT, SHAPE_LOWER_LEFT,
                          SHAPE_LOWER_RIGHT, SHAPE_UPPER_LEFT,
                          SHAPE_UPPER_RIGHT, Trapezoid)
from model.fracture import Slice, Piece, fracture, split, row_limit, cut

from .helpers import subfield, run_model, shots_of, coverage_errors

SIDES = (SIDE_VERTICAL, SIDE_EAST, SIDE_WEST)
COMBINATIONS = [(left, right) for left in SIDES for right in SIDES]


def random_trapezoid(rng, left, right, x, y):
    height = rng.randint(1, 24)
    narrowing = (SLOPE[left] - SLOPE[right]) * height
    bottom = max(0, narrowing) + rng.randint(0, 20)
    if bottom == 0 and narrowing == 0:
        bottom = 1
    return Trapezoid(y, y + height, x, x + bottom, left, right,
                     rng.randrange(32))


def check_shot_sizes(shots, limit_w, limit_h):
    for shot in shots:
        assert 1 <= shot.width <= limit_w or shot.shape != SHAPE_RECT
        assert 1 <= shot.height <= limit_h
        if shot.shape != SHAPE_RECT:
            assert shot.width == shot.height <= min(limit_w, limit_h)


@pytest.mark.parametrize("left,right", COMBINATIONS)
def test_side_combinations_cover_the_figure(left, right):
    rng = random.Random(left * 3 + right)
    index_x, index_y = 3, 2
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    places = [(x0 + 30000, y0 + 30000), (x0 + 30000, y0 + 4 * BAND - 7),
              (x0 - 9, y0 + 2 * BAND + 5), (x0 + SUBFIELD - 11, y0 + 100),
              (x0 - 6, y0 + 3 * BAND - 12),
              (x0 + SUBFIELD - 8, y0 + 5 * BAND - 9),
              (x0 + 100, y0 - 10), (x0 + 200, y0 + SUBFIELD - 8)]
    for trial in range(40):
        x, y = places[trial % len(places)]
        figure = random_trapezoid(rng, left, right, x, y)
        limits = (rng.randint(1, 30), rng.randint(1, 30))
        model = run_model(subfield(index_x, index_y, [figure]), limits=limits)
        shots = shots_of(model)
        assert coverage_errors(figure, shots, index_x, index_y) == []
        check_shot_sizes(shots, *limits)


@pytest.mark.parametrize("width", [1, 2, 3])
@pytest.mark.parametrize("side", [SIDE_EAST, SIDE_WEST])
def test_thin_parallelograms(width, side):
    index_x, index_y = 1, 1
    figure = Trapezoid(SUBFIELD + 3000, SUBFIELD + 3000 + 17,
                       SUBFIELD + 5000, SUBFIELD + 5000 + width, side, side)
    model = run_model(subfield(index_x, index_y, [figure]))
    shots = shots_of(model)
    assert coverage_errors(figure, shots, index_x, index_y) == []
    assert all(shot.height <= width for shot in shots)
    rows = -(-17 // width)
    assert sum(shot.shape != SHAPE_RECT for shot in shots) == 2 * rows


def band_slice(x_left, x_right, height, left, right, odd=False):
    return Slice(0, height, x_left, x_right, left, right, 0, odd)


def test_row_limit_rules():
    assert row_limit(band_slice(0, 100, 50, 0, 0), 7, 9) == 9
    assert row_limit(band_slice(0, 100, 50, SIDE_EAST, 0), 7, 9) == 7
    assert row_limit(band_slice(0, 100, 50, 0, SIDE_WEST), 12, 9) == 9
    assert row_limit(band_slice(0, 5, 50, SIDE_EAST, SIDE_EAST), 7, 9) == 5
    assert row_limit(band_slice(0, 5, 50, SIDE_WEST, SIDE_WEST), 3, 9) == 3
    assert row_limit(band_slice(0, 5, 50, SIDE_EAST, SIDE_WEST), 7, 9) == 7


def test_rectangle_cut_from_the_band_start():
    assert cut(0, 9000, 4000, odd=False) == [(0, 4000), (4000, 4000),
                                             (8000, 1000)]
    assert cut(0, 9000, 4000, odd=True) == [(5000, 4000), (1000, 4000),
                                            (0, 1000)]
    assert cut(5, 5, 4000, odd=False) == []


def test_row_order_even_and_odd():
    even = fracture(band_slice(100, 9100, 1000, SIDE_WEST, SIDE_EAST), 4000,
                    4000)
    assert [(piece.x, piece.width, piece.shape) for piece in even] == [
        (-900, 1000, SHAPE_UPPER_RIGHT), (100, 4000, SHAPE_RECT),
        (4100, 4000, SHAPE_RECT), (8100, 1000, SHAPE_RECT),
        (9100, 1000, SHAPE_UPPER_LEFT)]
    odd = fracture(band_slice(100, 9100, 1000, SIDE_WEST, SIDE_EAST, True),
                   4000, 4000)
    assert [(piece.x, piece.width, piece.shape) for piece in odd] == [
        (9100, 1000, SHAPE_UPPER_LEFT), (5100, 4000, SHAPE_RECT),
        (1100, 4000, SHAPE_RECT), (100, 1000, SHAPE_RECT),
        (-900, 1000, SHAPE_UPPER_RIGHT)]


def test_rows_from_the_bottom_with_the_rest_last():
    pieces = fracture(band_slice(0, 10, 2500, 0, 0), 4000, 1000)
    assert [(piece.y, piece.height) for piece in pieces] == [
        (0, 1000), (1000, 1000), (2000, 500)]


def test_converging_sides_meet_without_overlap():
    pieces = fracture(band_slice(0, 2000, 1000, SIDE_EAST, SIDE_WEST), 4000,
                      4000)
    assert pieces == [Piece(0, 0, 1000, 1000, SHAPE_LOWER_RIGHT),
                      Piece(1000, 0, 1000, 1000, SHAPE_LOWER_LEFT)]


def test_rectangle_clipped_before_cutting():
    pieces = fracture(band_slice(-5000, 9000, 100, 0, 0), 4000, 4000)
    assert [(piece.x, piece.width) for piece in pieces] == [
        (0, 4000), (4000, 4000), (8000, 1000)]
    pieces = fracture(band_slice(55000, 70000, 100, 0, 0, True), 4000, 4000)
    assert [(piece.x, piece.width) for piece in pieces] == [
        (60000, 4000), (56000, 4000), (55000, 1000)]


def test_triangles_outside_dropped_and_crossing_kept_whole():
    outside = fracture(band_slice(-3000, -1000, 1000, SIDE_WEST, SIDE_EAST),
                       4000, 4000)
    assert outside == []
    touching = fracture(band_slice(-1000, 0, 1000, SIDE_VERTICAL, SIDE_EAST),
                        4000, 4000)
    assert touching == [Piece(0, 0, 1000, 1000, SHAPE_UPPER_LEFT)]
    crossing = fracture(band_slice(-1500, -500, 1000, 0, SIDE_EAST), 4000,
                        4000)
    assert crossing == [Piece(-500, 0, 1000, 1000, SHAPE_UPPER_LEFT)]
    east = fracture(band_slice(SUBFIELD, SUBFIELD + 10, 1000, SIDE_WEST, 0),
                    4000, 4000)
    assert east == [Piece(SUBFIELD - 1000, 0, 1000, 1000, SHAPE_UPPER_RIGHT)]


# window split: (shape, box x) -> expected parts, leg 1000 at y = 500
SPLITS = [
    (SHAPE_LOWER_RIGHT, -300, [Piece(0, 500, 700, 300, SHAPE_RECT),
                               Piece(0, 800, 700, 700, SHAPE_LOWER_RIGHT)]),
    (SHAPE_LOWER_RIGHT, SUBFIELD - 300,
     [Piece(SUBFIELD - 300, 500, 300, 300, SHAPE_LOWER_RIGHT)]),
    (SHAPE_UPPER_RIGHT, -300, [Piece(0, 1200, 700, 300, SHAPE_RECT),
                               Piece(0, 500, 700, 700, SHAPE_UPPER_RIGHT)]),
    (SHAPE_UPPER_RIGHT, SUBFIELD - 300,
     [Piece(SUBFIELD - 300, 1200, 300, 300, SHAPE_UPPER_RIGHT)]),
    (SHAPE_LOWER_LEFT, -300,
     [Piece(0, 500, 700, 700, SHAPE_LOWER_LEFT)]),
    (SHAPE_LOWER_LEFT, SUBFIELD - 300,
     [Piece(SUBFIELD - 300, 500, 300, 700, SHAPE_RECT),
      Piece(SUBFIELD - 300, 1200, 300, 300, SHAPE_LOWER_LEFT)]),
    (SHAPE_UPPER_LEFT, -300,
     [Piece(0, 800, 700, 700, SHAPE_UPPER_LEFT)]),
    (SHAPE_UPPER_LEFT, SUBFIELD - 300,
     [Piece(SUBFIELD - 300, 800, 300, 700, SHAPE_RECT),
      Piece(SUBFIELD - 300, 500, 300, 300, SHAPE_UPPER_LEFT)]),
]


@pytest.mark.parametrize("shape,x,parts", SPLITS)
def test_window_split(shape, x, parts):
    assert split(Piece(x, 500, 1000, 1000, shape)) == parts


def test_split_leaves_inside_shapes_alone():
    inside = Piece(0, 0, 1000, 1000, SHAPE_LOWER_LEFT)
    assert split(inside) == [inside]
    edge = Piece(SUBFIELD - 1000, 0, 1000, 1000, SHAPE_UPPER_RIGHT)
    assert split(edge) == [edge]
    rectangle = Piece(5, 0, 10, 10, SHAPE_RECT)
    assert split(rectangle) == [rectangle]


@pytest.mark.parametrize("left,right", [(SIDE_EAST, SIDE_WEST),
                                        (SIDE_WEST, SIDE_EAST),
                                        (SIDE_EAST, SIDE_EAST),
                                        (SIDE_WEST, SIDE_WEST)])
@pytest.mark.parametrize("band", [2, 3])
def test_window_split_of_whole_figures_in_both_bands(left, right, band):
    index_x, index_y = 2, 2
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    for edge in (x0, x0 + SUBFIELD):
        for offset in range(-14, 15, 4):
            shift = 9 if left == SIDE_WEST else 0
            figure = Trapezoid(y0 + BAND * band + 40, y0 + BAND * band + 49,
                               edge + offset + shift - 9,
                               edge + offset + shift + 12, left, right)
            model = run_model(subfield(index_x, index_y, [figure]))
            shots = shots_of(model)
            assert coverage_errors(figure, shots, index_x, index_y) == []
            xs = [shot.x + 32000 for shot in shots]
            assert all(0 <= x and x + shot.width <= SUBFIELD
                       for x, shot in zip(xs, shots))


def test_coverage_check_fails_on_bad_shots():
    index_x, index_y = 1, 1
    figure = Trapezoid(SUBFIELD + 100, SUBFIELD + 120, SUBFIELD + 100,
                       SUBFIELD + 140, SIDE_EAST, SIDE_WEST)
    shots = shots_of(run_model(subfield(index_x, index_y, [figure])))
    assert coverage_errors(figure, shots, index_x, index_y) == []
    assert coverage_errors(figure, shots[1:], index_x, index_y) != []
    assert coverage_errors(figure, shots + shots[:1], index_x, index_y) != []
    flipped = [shots[0].__class__(shot.x, shot.y, shot.width, shot.height,
                                  shot.shape ^ 1 if shot.shape else 0,
                                  shot.dose) for shot in shots]
    assert coverage_errors(figure, flipped, index_x, index_y) != []


def test_slice_outside_the_window_gives_no_shot():
    rng = random.Random(11)
    for _ in range(300):
        left, right = rng.choice(COMBINATIONS)
        height = rng.randint(1, 40)
        narrowing = (SLOPE[left] - SLOPE[right]) * height
        width = max(0, narrowing) + rng.randint(1, 30)
        corners = [0, width, SLOPE[left] * height,
                   width + SLOPE[right] * height]
        if rng.randrange(2):
            x = -max(corners) - rng.randint(0, 5)
        else:
            x = SUBFIELD - min(corners) + rng.randint(0, 5)
        piece = band_slice(x, x + width, height, left, right,
                           rng.randrange(2) == 1)
        limits = (rng.randint(1, 50), rng.randint(1, 50))
        parts = [part for shot in fracture(piece, *limits)
                 for part in split(shot)]
        assert parts == []
