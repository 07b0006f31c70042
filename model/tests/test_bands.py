import random
from dataclasses import replace

import pytest

from model.cooktown_frac import Model
from model.correction import step_class
from model.fields import (SUBFIELD, BAND, DOUBLE_BAND, SIDE_VERTICAL,
                          SIDE_EAST, SIDE_WEST, SLOPE, SHAPE_RECT,
                          SHAPE_UPPER_LEFT, SHAPE_UPPER_RIGHT, Coefficients,
                          Trapezoid, coeff_record, header_record)
from model.fracture import Piece, Slice, fracture
from model.gen_cases import default_tables, lines
from model.sequencer import (BandSequencer, EndToken, Intake, OpenItem,
                             first_band, slice_key)

from .helpers import coverage_errors, run_model, shots_of, subfield


def at(index_x, index_y, x, y, width, height, left=SIDE_VERTICAL,
       right=SIDE_VERTICAL, dose=0):
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    return Trapezoid(y0 + y, y0 + y + height, x0 + x, x0 + x + width, left,
                     right, dose)


def items_of(figures, index_x, index_y, double_bands, slot=0):
    intake = Intake()
    records = subfield(index_x, index_y, figures)
    items = []
    for record in records:
        items.extend(intake.take(record, double_bands))
    for item in items:
        if isinstance(item, OpenItem):
            item.slot = slot
    # the header record's close item finds no open subfield
    return items[1:]


def drive(sequencer, items):
    out = []
    for item in items:
        while sequencer.has_work():
            out.extend(sequencer.step())
        while not sequencer.present(item):
            out.extend(sequencer.step())
    while sequencer.has_work():
        out.extend(sequencer.step())
    return out


def slices_of(figures, index_x=1, index_y=1, double_bands=True):
    out = drive(BandSequencer(),
                items_of(figures, index_x, index_y, double_bands))
    return [piece for piece in out if not isinstance(piece, EndToken)]


def rows_of(shots):
    return [(shot.y + SUBFIELD // 2, shot.height) for shot in shots]


# ring field and when it is taken

def test_update_copies_double_bands_and_only_a_core_reset_clears_it():
    model = Model(1)
    assert not model.double_bands
    model.update(replace(default_tables(), double_bands=True).ring_word())
    assert model.double_bands
    model.ring_reset()
    assert model.double_bands
    model.core_reset()
    assert not model.double_bands
    assert model.tables.double_bands


def test_intake_takes_the_setting_with_the_header_pair():
    intake = Intake()
    figure = at(3, 5, 1000, 12000, 500, 9000)
    items = intake.take(header_record(3, 5), double_bands=True)
    items += intake.take(coeff_record(Coefficients()), double_bands=False)
    items += intake.take(figure.record(), double_bands=True)
    assert not items[1].double_bands
    assert (items[2].band, items[2].key) == (3, 1000)

    items = intake.take(header_record(3, 5), double_bands=False)
    items += intake.take(coeff_record(Coefficients()), double_bands=True)
    items += intake.take(figure.record(), double_bands=False)
    assert items[1].double_bands
    assert (items[2].band, items[2].key) == (1, 1000)


def test_update_in_mid_subfield_takes_effect_at_the_next_header_pair():
    model = Model(1)
    figures = lines(1, 1, 2, 3000) + [at(1, 1, 20000, 8500, 300, 300)]
    for record in subfield(1, 1, figures, last=False):
        model.feed(record)
    model.update(replace(default_tables(), double_bands=True).ring_word())
    # band 3 of the open subfield's single bands, so not late after band 2
    model.feed(at(1, 1, 9000, 12000, 200, 20000).record())
    for record in subfield(2, 1, lines(2, 1, 2, 3000)):
        model.feed(record)
    model.advance()
    assert model.status().extra_sweeps == 0
    assert [item.count for item in model.subfields] == [38, 32]
    shots = shots_of(model)
    old, new = shots[:38], shots[38:]
    assert max(shot.height for shot in old) == BAND
    assert sorted({shot.y + 32000 for shot in old}) == \
        sorted(list(range(0, SUBFIELD, BAND)) + [8500])
    assert [shot.y + 32000 for shot in new[:4]] == [0, 4000, 4000, 0]


def test_contexts_keep_their_own_band_height():
    sequencer = BandSequencer()
    old = items_of([at(1, 1, 1000, 2000, 300, 20000)], 1, 1, False, slot=0)
    new = items_of([at(2, 1, 1000, 2000, 300, 20000)], 2, 1, True, slot=1)
    # both contexts hold their figures before any band is sliced
    for item in old + new:
        assert sequencer.present(item)
    assert [context.bands for context in sequencer.contexts] == [16, 8]
    out = []
    while sequencer.has_work():
        out.extend(sequencer.step())
    heights = [(piece.slot, piece.y, piece.height) for piece in out
               if not isinstance(piece, EndToken)]
    assert heights == [(0, 2000, 2000), (0, 4000, 4000), (0, 8000, 4000),
                       (0, 12000, 4000), (0, 16000, 4000), (0, 20000, 2000),
                       (1, 2000, 6000), (1, 8000, 8000), (1, 16000, 6000)]


# band arithmetic at 8,000 units

def test_first_band_key_and_slices_in_double_bands():
    x0, y0 = 3 * SUBFIELD, 2 * SUBFIELD
    leaning = Trapezoid(y0 + 3000, y0 + 21000, x0 + 500, x0 + 1500,
                        SIDE_EAST, SIDE_VERTICAL)
    assert first_band(leaning, y0, DOUBLE_BAND) == 0
    assert first_band(leaning, y0) == 0
    assert [slice_key(leaning, band, x0, y0, DOUBLE_BAND)
            for band in range(3)] == [500, 5500, 13500]
    assert first_band(at(3, 2, 0, 8000, 10, 10), y0, DOUBLE_BAND) == 1
    assert first_band(at(3, 2, 0, 7999, 10, 10), y0, DOUBLE_BAND) == 0
    assert first_band(at(3, 2, 0, 63999, 10, 10), y0, DOUBLE_BAND) == 7
    below = at(3, 2, -200, -5000, 300, 6000, SIDE_EAST, SIDE_EAST)
    assert first_band(below, y0, DOUBLE_BAND) == 0
    assert slice_key(below, 0, x0, y0, DOUBLE_BAND) == 4800

    pieces = slices_of([at(1, 1, 500, 3000, 1000, 18000)])
    assert [(piece.y, piece.height) for piece in pieces] == [
        (3000, 5000), (8000, 8000), (16000, 5000)]


def test_figure_taller_than_the_window_is_freed_after_band_7():
    sequencer = BandSequencer()
    figure = Trapezoid(SUBFIELD - 5000, 2 * SUBFIELD + 9000, SUBFIELD + 100,
                       SUBFIELD + 600)
    out = drive(sequencer, items_of([figure], 1, 1, True))
    pieces = [piece for piece in out if not isinstance(piece, EndToken)]
    assert [(piece.y, piece.height) for piece in pieces] == \
        [(DOUBLE_BAND * band, DOUBLE_BAND) for band in range(8)]
    assert isinstance(out[-1], EndToken) and sequencer.live == 0
    model = run_model(subfield(1, 1, [figure]), lanes=1, double_bands=True)
    assert len(model.delivered) == 16
    assert max(shot.height for shot in shots_of(model)) == 4000


def test_release_bound_and_sweeps_over_eight_bands():
    sequencer = BandSequencer()
    items = items_of([at(0, 0, 100, 5 * DOUBLE_BAND + 10, 10, 10, dose=1),
                      at(0, 0, 200, 2 * DOUBLE_BAND + 10, 10, 10, dose=2)],
                     0, 0, True)
    for item in items[:2]:
        assert sequencer.present(item)
    context = sequencer.contexts[0]
    assert context.release == 5
    out = []
    while sequencer.has_work():
        out.extend(sequencer.step())
    assert context.band == 5 and out == []
    assert sequencer.present(items[2])
    assert context.late and context.release == 5
    assert sequencer.present(items[3])
    assert context.release == 8
    out = drive(sequencer, [])
    assert [piece.dose for piece in out[:-1]] == [1, 2]
    assert isinstance(out[-1], EndToken)
    assert sequencer.extra_sweeps == 1 and not sequencer.contexts


def test_buffer_full_rule_releases_all_eight_bands():
    sequencer = BandSequencer()
    items = items_of(lines(0, 0, 129, 400), 0, 0, True)
    drive(sequencer, items[:-2])
    context = sequencer.contexts[0]
    assert sequencer.live == 128 and context.release == 0
    assert not sequencer.present(items[-2])
    assert context.release == 8 and context.order_free
    out = []
    while sequencer.has_work():
        out.extend(sequencer.step())
    assert len(out) == 128 * 8 and sequencer.extra_sweeps == 1


# row order

def test_sent_slices_alternate_from_ascending_in_each_band():
    figures = [at(1, 1, 1000 + 4000 * number, 0, 1000, SUBFIELD)
               for number in range(3)]
    # its band-0 slice is sent last in that band, its band-1 slice lies east
    # of the window and is not sent, although band 1 takes it first
    figures.append(at(1, 1, 60000, 0, 500, 2 * DOUBLE_BAND, SIDE_EAST,
                      SIDE_EAST))
    pieces = slices_of(figures)
    by_band = {}
    for piece in pieces:
        by_band.setdefault(piece.y // DOUBLE_BAND, []).append(piece)
    assert [piece.descending for piece in by_band[0]] == [False, True, False,
                                                          True]
    assert all(piece.x_left < SUBFIELD for piece in by_band[1])
    for band in range(1, 8):
        assert [piece.descending for piece in by_band[band]] == \
            [False, True, False]
    single = slices_of(figures, double_bands=False)
    assert not any(piece.descending for piece in single)


def test_new_sweep_starts_each_band_ascending():
    figures = [at(1, 1, 1000 + 4000 * number, 0, 1000, 2 * DOUBLE_BAND)
               for number in range(3)]
    figures.append(at(1, 1, 30000, 3 * DOUBLE_BAND + 100, 500, 500, dose=1))
    figures.append(at(1, 1, 40000, DOUBLE_BAND + 100, 500, 500, dose=2))
    sequencer = BandSequencer()
    out = drive(sequencer, items_of(figures, 1, 1, True))
    pieces = [piece for piece in out if not isinstance(piece, EndToken)]
    assert sequencer.extra_sweeps == 1
    assert [(piece.y // DOUBLE_BAND, piece.descending)
            for piece in pieces] == [(0, False), (0, True), (0, False),
                                     (1, False), (1, True), (1, False),
                                     (3, False), (1, False)]


def test_descending_slice_cut_from_the_top():
    def band_slice(height, descending, left=SIDE_VERTICAL,
                   right=SIDE_VERTICAL, x_left=100, x_right=1100):
        return Slice(8000, height, x_left, x_right, left, right, 0, True, 0,
                     descending)

    ascending = fracture(band_slice(8000, False), 4000, 3000)
    assert [(piece.y, piece.height) for piece in ascending] == [
        (8000, 3000), (11000, 3000), (14000, 2000)]
    descending = fracture(band_slice(8000, True), 4000, 3000)
    assert [(piece.y, piece.height) for piece in descending] == [
        (13000, 3000), (10000, 3000), (8000, 2000)]
    assert [(piece.y, piece.height)
            for piece in fracture(band_slice(2500, True), 4000, 3000)] == [
        (8000, 2500)]

    # the shapes of each row and the odd band's east-to-west order stay
    sloped = fracture(band_slice(5000, True, SIDE_WEST, SIDE_EAST, 10100,
                                 11100), 4000, 4000)
    assert sloped == [Piece(12100, 9000, 4000, 4000, SHAPE_UPPER_LEFT),
                      Piece(9100, 9000, 3000, 4000, SHAPE_RECT),
                      Piece(5100, 9000, 4000, 4000, SHAPE_UPPER_RIGHT),
                      Piece(11100, 8000, 1000, 1000, SHAPE_UPPER_LEFT),
                      Piece(10100, 8000, 1000, 1000, SHAPE_RECT),
                      Piece(9100, 8000, 1000, 1000, SHAPE_UPPER_RIGHT)]


def test_review_f5_rows_under_a_reduced_height_limit():
    figures = [at(1, 1, 1000, 0, 1000, SUBFIELD),
               at(1, 1, 5000, 0, 1000, SUBFIELD)]
    model = run_model(subfield(1, 1, figures), lanes=1, limits=(4000, 3000),
                      double_bands=True)
    shots = shots_of(model)
    assert len(shots) == 2 * 8 * 3
    # band 0 west to east: the first line ascending, the second descending
    assert rows_of(shots[:6]) == [(0, 3000), (3000, 3000), (6000, 2000),
                                  (5000, 3000), (2000, 3000), (0, 2000)]
    # band 1 east to west: the second line first, ascending
    assert [shot.x for shot in shots[6:12]] == [-27000] * 3 + [-31000] * 3
    assert rows_of(shots[6:12]) == [(8000, 3000), (11000, 3000),
                                    (14000, 2000), (13000, 3000),
                                    (10000, 3000), (8000, 2000)]
    assert max(shot.height for shot in shots) == 3000

    figures = [at(1, 1, 1000, DOUBLE_BAND, 10, DOUBLE_BAND),
               at(1, 1, 5000, DOUBLE_BAND, 10, 300)]
    model = run_model(subfield(1, 1, figures), lanes=1, limits=(4000, 1),
                      double_bands=True)
    shots = shots_of(model)
    assert len(shots) == 8300
    # band 1 runs east to west, so the short figure is sent first
    assert rows_of(shots[:300]) == [(8000 + row, 1) for row in range(300)]
    assert rows_of(shots[300:]) == [(16000 - 1 - row, 1)
                                    for row in range(8000)]


def test_review_f2_line_and_space_steps_return_to_the_pitch():
    figures = [replace(figure, x_right=figure.x_left + 1000)
               for figure in lines(1, 1, 32, 2000)]

    def classes(double_bands):
        model = run_model(subfield(1, 1, figures), lanes=1,
                          double_bands=double_bands)
        band_zero = [item for item in model.delivered
                     if item.shot.y + 32000 < DOUBLE_BAND]
        return [item.step_class for item in band_zero[1:]]

    assert classes(False)[:31] == [21] * 31
    double = classes(True)
    assert len(double) == 63
    assert double == [23, 21] * 31 + [23]
    assert step_class(2000) == 21 and step_class(4000) == 23


def contacts(index_x, index_y, pitch=2000, extra=False):
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    figures = []
    count = SUBFIELD // pitch
    for row in range(count):
        for column in range(count):
            figures.append(Trapezoid(y0 + 500 + pitch * row,
                                     y0 + 1500 + pitch * row,
                                     x0 + 500 + pitch * column,
                                     x0 + 1500 + pitch * column,
                                     dose=(row + column) % 32))
        if extra and row % 4 == 0:
            figures.append(Trapezoid(y0 + 500 + pitch * row,
                                     y0 + 1500 + pitch * row,
                                     x0 + 63600, x0 + 63900))
    return figures


def in_band_order(figures, index_x, index_y, height):
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    return sorted(figures, key=lambda figure: (
        first_band(figure, y0, height),
        slice_key(figure, first_band(figure, y0, height), x0, y0, height)))


@pytest.mark.parametrize("double_bands", [False, True])
def test_review_f4_contact_density(double_bands):
    height = DOUBLE_BAND if double_bands else BAND
    per_band = [0] * (SUBFIELD // height)
    for figure in contacts(1, 1):
        per_band[first_band(figure, SUBFIELD, height)] += 1
    assert per_band == [128 if double_bands else 64] * len(per_band)

    # three arrays back to back: 128 figures a band is exactly the buffer
    records = []
    for index_x in (1, 2, 3):
        records += subfield(index_x, 1, in_band_order(
            contacts(index_x, 1), index_x, 1, height), last=index_x == 3)
    model = run_model(records, lanes=1, double_bands=double_bands)
    assert len(model.delivered) == 3 * 1024
    assert model.status().extra_sweeps == 0
    assert not any(item.order_free for item in model.subfields)

    # one more contact in every double band
    records = []
    for index_x in (1, 2):
        records += subfield(index_x, 1, in_band_order(
            contacts(index_x, 1, extra=True), index_x, 1, height),
            last=index_x == 2)
    model = run_model(records, lanes=1, double_bands=double_bands)
    assert len(model.delivered) == 2 * 1032
    if double_bands:
        assert model.status().extra_sweeps > 0
        assert all(item.order_free for item in model.subfields)
    else:
        assert model.status().extra_sweeps == 0


SIDES = (SIDE_VERTICAL, SIDE_EAST, SIDE_WEST)


@pytest.mark.parametrize("left", SIDES)
@pytest.mark.parametrize("right", SIDES)
def test_double_band_shots_cover_the_figure(left, right):
    rng = random.Random(7 + 3 * left + right)
    index_x, index_y = 2, 3
    for trial in range(12):
        figures = []
        line = DOUBLE_BAND * rng.randint(0, 8)
        for number in range(3):
            height = rng.randint(1, 40)
            narrowing = (SLOPE[left] - SLOPE[right]) * height
            bottom = max(0, narrowing) + rng.randint(0, 20)
            if bottom == 0 and narrowing == 0:
                bottom = 1
            x = 200 + 100 * number + (height if left == SIDE_WEST else 0)
            if trial % 4 == 0:
                x -= 230
            figures.append(at(index_x, index_y, x,
                              line - rng.randint(-30, height), bottom, height,
                              left, right, rng.randrange(32)))
        limits = (rng.randint(1, 30), rng.randint(1, 30))
        for figure in figures:
            model = run_model(subfield(index_x, index_y, [figure]),
                              limits=limits, double_bands=True)
            assert coverage_errors(figure, shots_of(model), index_x,
                                   index_y) == []
        model = run_model(subfield(index_x, index_y, figures), limits=limits,
                          double_bands=True)
        shots = shots_of(model)
        for figure in figures:
            mine = [shot for shot in shots if shot.dose == figure.dose]
            if len({item.dose for item in figures}) == len(figures):
                assert coverage_errors(figure, mine, index_x, index_y) == []
        assert all(1 <= shot.height <= limits[1] for shot in shots)
