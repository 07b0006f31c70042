import random
from collections import Counter

import pytest

from model.fields import (SUBFIELD, BAND, SIDE_EAST, Coefficients,
                          Trapezoid)
from model.sequencer import (BandSequencer, FigureItem, OpenItem, CloseItem,
                             EndToken, first_band, slice_key)
from model.gen_cases import CASES, evaluate, lines

from .helpers import subfield, run_model, shots_of


def at(index_x, index_y, x, y, width, height, left=0, right=0, dose=0):
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    return Trapezoid(y0 + y, y0 + y + height, x0 + x, x0 + x + width, left,
                     right, dose)


def figure_item(figure, index_x=0, index_y=0):
    y0 = SUBFIELD * index_y
    band = first_band(figure, y0)
    return FigureItem(figure, band,
                      slice_key(figure, band, SUBFIELD * index_x, y0))


def slices_by_dose(model):
    order = []
    for item in model.delivered:
        if not order or order[-1] != item.shot.dose:
            order.append(item.shot.dose)
    return order


def slice_order(model):
    order = []
    for item in model.delivered:
        key = (item.shot.dose, (item.shot.y + SUBFIELD // 2) // BAND)
        if not order or order[-1] != key:
            order.append(key)
    return order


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


def test_even_band_keeps_arrival_order_and_odd_band_reverses_it():
    figures = [at(1, 1, x, BAND * band + 10, 100, 100, dose=dose)
               for band, x, dose in ((0, 30000, 1), (0, 10000, 2),
                                     (0, 20000, 3), (1, 5000, 4),
                                     (1, 40000, 5), (1, 20000, 6))]
    model = run_model(subfield(1, 1, figures))
    assert slices_by_dose(model) == [1, 2, 3, 6, 5, 4]
    assert model.status().extra_sweeps == 0


def test_merge_by_key_at_the_lower_line():
    # two tall figures and arrivals in band 1 and band 2
    figures = [at(1, 1, 1000, 0, 500, 9000, dose=1),
               at(1, 1, 9000, 0, 500, 9000, dose=2),
               at(1, 1, 5000, BAND + 10, 500, 100, dose=3),
               at(1, 1, 12000, BAND + 10, 500, 100, dose=4),
               at(1, 1, 500, 2 * BAND + 10, 500, 100, dose=5),
               at(1, 1, 4000, 2 * BAND + 10, 500, 100, dose=6)]
    model = run_model(subfield(1, 1, figures))
    # band 0 west to east, band 1 east to west, band 2 west to east
    assert slices_by_dose(model) == [1, 2, 4, 2, 3, 1, 5, 1, 6, 2]


def test_review_finding_4_remainder_order():
    # a +45-degree figure at x = 0 and a vertical one at x = 2000, both 8000
    # tall, and a third arriving at x = 3000 in band 1
    figures = [at(0, 2, 0, 0, 1000, 8000, SIDE_EAST, SIDE_EAST, dose=1),
               at(0, 2, 2000, 0, 1000, 8000, dose=2),
               at(0, 2, 3000, BAND, 1000, 2000, dose=3)]
    model = run_model(subfield(0, 2, figures))
    # band 1 runs east to west: the sloped figure (key 4000) is placed ahead
    # of the vertical one (key 2000) in the remainder list, so the arrival at
    # 3000 comes between them
    assert slices_by_dose(model) == [1, 2, 1, 3, 2]
    sloped = [item.shot for item in model.delivered if item.shot.dose == 1]
    assert sloped[0].y == -32000 and sloped[-1].y + sloped[-1].height == \
        -32000 + 8000


def test_merge_tie_prefers_the_remainder():
    odd = [at(1, 1, 1000, 0, 500, 5000, dose=1),
           at(1, 1, 1000, BAND, 500, 100, dose=2)]
    assert slice_order(run_model(subfield(1, 1, odd))) == [(1, 0), (1, 1),
                                                           (2, 1)]
    even = [at(1, 1, 1000, BAND, 500, 5000, dose=1),
            at(1, 1, 1000, 2 * BAND, 500, 100, dose=2)]
    assert slice_order(run_model(subfield(1, 1, even))) == [(1, 1), (1, 2),
                                                            (2, 2)]


def test_review_finding_3_late_band_waits_for_the_next_sweep():
    figures = [at(3, 5, 30000, 100, 1000, 500, dose=1),
               at(3, 5, 10000, 200, 1000, 500, dose=2),
               at(3, 5, 20000, 300, 1000, 500, dose=3),
               at(3, 5, 40000, 5 * BAND + 100, 1000, 500, dose=4),
               at(3, 5, 5000, 2 * BAND + 100, 1000, 500, dose=5),
               at(3, 5, 7000, 7 * BAND + 100, 1000, 500, dose=6),
               at(3, 5, 2000, 4 * BAND + 100, 1000, 500, dose=7),
               at(3, 5, 1000, 5 * BAND + 100, 1000, 500, dose=8)]
    model = run_model(subfield(3, 5, figures))
    assert slices_by_dose(model) == [1, 2, 3, 4, 6, 5, 7, 8]
    assert model.status().extra_sweeps == 1
    assert len(model.subfields) == 1


def test_late_list_in_order_and_release_bound_of_the_new_sweep():
    sequencer = BandSequencer()
    sequencer.present(OpenItem(0, 0, 0, Coefficients()))
    context = sequencer.contexts[0]
    full = [figure_item(item) for item in lines(0, 0, 128, 400)]
    drive(sequencer, full)
    assert sequencer.live == 128 and context.release == 0
    waiting = figure_item(at(0, 0, 60000, 0, 100, SUBFIELD))
    assert not sequencer.present(waiting)
    assert context.release == 16 and context.order_free
    out = []
    while sequencer.has_work():
        out.extend(sequencer.step())
    assert len(out) == 128 * 16 and sequencer.live == 0
    assert sequencer.extra_sweeps == 1 and context.band == 0
    assert context.release == 0
    assert sequencer.present(waiting)
    assert context.arrivals[0][0].figure == waiting.figure
    assert sequencer.present(figure_item(at(0, 0, 100, 6 * BAND, 10, 10)))
    assert context.release == 6


def test_late_figures_reenter_their_bands():
    sequencer = BandSequencer()
    items = [OpenItem(0, 0, 0, Coefficients())]
    items += [figure_item(at(0, 0, x, BAND * band + 5, 10, 10))
              for band, x in ((9, 100), (3, 200), (4, 300), (3, 400),
                              (9, 50))]
    drive(sequencer, items)
    context = sequencer.contexts[0]
    assert [live.band for live in context.late] == [3, 4, 3]
    # odd bands take arrivals at the head
    assert [live.key for live in context.arrivals[9]] == [50, 100]
    out = drive(sequencer, [CloseItem()])
    keys = [piece.x_left for piece in out if not isinstance(piece, EndToken)]
    assert keys == [50, 100, 400, 200, 300]
    assert isinstance(out[-1], EndToken) and sequencer.extra_sweeps == 1


def test_review_finding_2_lines():
    exact = run_model(subfield(1, 5, lines(1, 5, 120, 500)))
    assert exact.status().extra_sweeps == 0
    assert not exact.subfields[0].order_free
    order = [(item.shot.y, item.shot.x) for item in exact.delivered]
    expected = []
    for band in range(16):
        xs = [500 * number + 100 - 32000 for number in range(120)]
        if band % 2:
            xs.reverse()
        expected += [(BAND * band - 32000, x) for x in xs]
    assert order == expected
    free = run_model(subfield(2, 5, lines(2, 5, 160, 400)))
    assert free.status().extra_sweeps == 1
    assert free.subfields[0].order_free
    shots = shots_of(free)
    assert len(shots) == 160 * 16 == len(set(shots))


def test_buffer_full_waits_for_an_older_context():
    sequencer = BandSequencer()
    items = [OpenItem(0, 0, 0, Coefficients())]
    items += [figure_item(item) for item in lines(0, 0, 100, 400)]
    items += [CloseItem(), OpenItem(1, 1, 0, Coefficients())]
    items += [figure_item(item, 1, 0) for item in lines(1, 0, 40, 400)]
    taken = 0
    while sequencer.present(items[taken]):
        taken += 1
    # 100 old and 28 new figures fill the buffer; the new context is not
    # the slicing one, so the rule waits for the old context
    assert taken == len(items) - 12
    assert sequencer.live == 128 and len(sequencer.contexts) == 2
    assert sequencer.contexts[1].release == 0
    assert not sequencer.contexts[1].order_free
    while not sequencer.present(items[taken]):
        sequencer.step()
    assert not sequencer.contexts[-1].order_free


def test_third_header_waits():
    sequencer = BandSequencer()
    for slot in range(2):
        assert sequencer.present(OpenItem(slot, slot, 0, Coefficients()))
        assert sequencer.present(figure_item(at(slot, 0, 5, 5, 5, 5), slot))
        assert sequencer.present(CloseItem())
    assert not sequencer.present(OpenItem(2, 2, 0, Coefficients()))
    while sequencer.has_work():
        sequencer.step()
    assert sequencer.present(OpenItem(2, 2, 0, Coefficients()))


@pytest.mark.parametrize("lanes", [1, 2])
@pytest.mark.parametrize("build", CASES, ids=lambda build: build.__name__)
def test_any_schedule_gives_the_same_result(build, lanes):
    case = build(lanes)
    eager = evaluate(case).model
    for seed in range(3):
        other = evaluate(case, random.Random(seed)).model
        assert other.status() == eager.status()
        assert len(other.subfields) == len(eager.subfields)
        for mine, theirs in zip(eager.subfields, other.subfields):
            assert mine.order_free == theirs.order_free
            assert mine.count == theirs.count
            first = mine.first_entry
            ours = eager.delivered[first:first + mine.count]
            first = theirs.first_entry
            others = other.delivered[first:first + theirs.count]
            if mine.order_free:
                assert Counter(item.shot for item in ours) == \
                    Counter(item.shot for item in others)
            else:
                assert [item.shot for item in ours] == \
                    [item.shot for item in others]


def test_remainder_list_in_key_order_for_figures_that_do_not_meet():
    # figure A leans east at 45 degrees from x = 0, figure B is upright at x = 2000 from y = 3000;
    # they never overlap, and at band 1's lower line A (4000) lies east of B (2000)
    figures = [at(0, 0, 0, 0, 100, 8000, SIDE_EAST, SIDE_EAST, dose=1),
               at(0, 0, 2000, 3000, 500, 5000, dose=2)]
    model = run_model(subfield(0, 0, figures))
    # band 0 west to east by key (A 0, B 2000), band 1 east to west by key (A 4000, B 2000)
    assert slices_by_dose(model) == [1, 2, 1, 2]
