from collections import Counter

import pytest

from model.cooktown_frac import Model
from model.fields import (SUBFIELD, BAND, SIDE_WEST, Coefficients,
                          Trapezoid, coeff_record, header_record)
from model.gen_cases import (DUAL_LANES, SIDE, default_tables, shot_count,
                             subfields_case, workload_case, evaluate)

from .helpers import subfield, run_model


def grid(index_x, index_y, count, dose=0):
    # count single-shot squares in serpentine-ready order
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    figures = []
    for number in range(count):
        band, column = divmod(number, 60)
        figures.append(Trapezoid(y0 + BAND * band + 10,
                                 y0 + BAND * band + 20,
                                 x0 + 1000 * column + 10,
                                 x0 + 1000 * column + 20, 0, 0, dose))
    return figures


def test_lane_assignment_and_flags():
    for lanes in (1, 2, 3):
        model = run_model(subfield(1, 1, grid(1, 1, 10)), lanes=lanes)
        assert [item.lane for item in model.delivered] == \
            [entry % lanes for entry in range(10)]
        for lane in range(lanes):
            assert len(model.lane(lane)) == len(range(lane, 10, lanes))
        flags = [(item.first, item.last) for item in model.delivered]
        assert flags[0] == (True, False) and flags[-1] == (False, True)
        assert all(flag == (False, False) for flag in flags[1:-1])


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_full_side_continues_in_the_other_side(lanes):
    capacity = 256 * lanes
    model = run_model(subfield(1, 1, grid(1, 1, capacity + 5)), lanes=lanes)
    delivered = model.delivered
    assert len(delivered) == capacity + 5
    assert [item.lane for item in delivered[capacity:]] == \
        [entry % lanes for entry in range(5)]
    assert [index for index, item in enumerate(delivered) if item.first] == \
        [0]
    assert [index for index, item in enumerate(delivered) if item.last] == \
        [capacity + 4]
    assert delivered[capacity].main_class is None
    assert len(model.subfields) == 1


def test_exactly_full_side_ends_the_subfield():
    model = run_model(subfield(1, 1, grid(1, 1, 512)))
    assert model.delivered[511].last and model.delivered[511].lane == 1
    model = run_model(subfield(1, 1, grid(1, 1, 513)))
    assert not model.delivered[511].last and model.delivered[512].last
    assert model.delivered[512].lane == 0


def test_tag_and_slot_count_every_accepted_header():
    records = []
    for number in range(10):
        records += subfield(2 + number, 1, grid(2 + number, 1, 1)
                            if number % 3 == 0 else [])
    model = run_model(records)
    assert [item.subfield.slot for item in model.delivered] == [0, 3, 6, 9]
    assert [item.out().tag for item in model.delivered] == [0, 3, 6, 1]
    assert model.status().subfields_done == 10


def test_review_finding_5_empty_subfields():
    records = subfield(1, 1, grid(1, 1, 512), last=False)
    for number in range(70):
        records += [header_record(2 + number % 5, 1),
                    coeff_record(Coefficients())]
    records += subfield(9, 1, grid(9, 1, 512))
    model = run_model(records)
    assert model.status().subfields_done == 72
    assert len(model.delivered) == 1024
    second = model.delivered[512]
    # main class from the last subfield that wrote a shot, (1, 1) to (9, 1)
    assert second.first and second.main_class == 4
    assert second.subfield.slot == 71 % 64


def test_subfield_whose_figures_all_clip_away_retires():
    x0, y0 = SUBFIELD * 4, SUBFIELD * 4
    away = Trapezoid(y0 - 3000, y0 + 1000, x0 - 4000, x0 + 500, 0, SIDE_WEST)
    model = run_model(subfield(4, 4, [away]) + subfield(5, 4, grid(5, 4, 3)))
    assert model.status().subfields_done == 2
    assert len(model.delivered) == 3
    assert model.delivered[0].subfield.slot == 1


def test_review_finding_7_stripe_end():
    # tlast closes subfield 9 of 300 shots, and the next stripe's header
    # brings its own set
    records = []
    for number in range(9):
        records += subfield(1 + number, 2, grid(1 + number, 2, 4),
                            last=False)
    records += subfield(10, 2, grid(10, 2, 300), last=True)
    records += subfield(11, 3, grid(11, 3, 20), Coefficients(ax0=40))
    model = run_model(records)
    last_of_stripe = [item for item in model.delivered
                      if item.subfield.slot == 9]
    assert len(last_of_stripe) == 300 and last_of_stripe[-1].last
    after = [item for item in model.delivered if item.subfield.slot == 10]
    assert after[0].first and after[0].main_class == 1
    assert after[0].x_code == 16 * after[0].shot.x + 10


def test_step_class_runs_over_lanes_in_entry_order():
    figures = [Trapezoid(SUBFIELD + 100, SUBFIELD + 110, SUBFIELD + x,
                         SUBFIELD + x + 10) for x in (100, 110, 150, 1150)]
    model = run_model(subfield(1, 1, figures))
    assert [item.step_class for item in model.delivered] == [31, 6, 10, 19]
    assert [item.lane for item in model.delivered] == [0, 1, 0, 1]
    assert model.delivered[0].main_class == 7


def test_previous_shot_spans_subfields_and_core_reset_forgets_it():
    model = Model(2)
    model.update(default_tables().ring_word())
    model.feed_all(subfield(1, 1, grid(1, 1, 1)))
    model.feed_all(subfield(1, 2, grid(1, 2, 1)))
    second = model.delivered[1]
    assert second.step_class == 0 and second.main_class == 1
    model.core_reset()
    model.feed_all(subfield(1, 2, grid(1, 2, 1)))
    third = model.delivered[2]
    assert third.step_class == 31 and third.main_class == 7
    assert third.out().settle == 4095
    assert third.subfield.slot == 0


def test_review_finding_14_workload_subfields():
    case = workload_case()
    model = evaluate(case).model
    assert len(model.subfields) >= 10
    assert all(subfield.count == SIDE for subfield in model.subfields)
    assert len(model.delivered) > 2 * len(case.lines)
    assert model.status().extra_sweeps == 0
    counts = figure_shot_counts(case)
    assert counts[2] > 50 and counts[3] > 50


def figure_shot_counts(case):
    counts = Counter()
    for line in case.lines:
        if line.record.kind == 1:
            index_x = line.record.data & 0xFF
            index_y = (line.record.data >> 8) & 0xFF
        elif line.record.kind == 0:
            figure = Trapezoid.unpack(line.record.data)
            counts[shot_count(figure, index_x, index_y)] += 1
    return counts


def test_review_finding_1_window_edges_and_long_lines():
    case = workload_case()
    model = evaluate(case).model
    edges = Counter()
    long_line = Counter()
    for line in case.lines:
        record = line.record
        if record.kind == 1:
            x0 = SUBFIELD * (record.data & 0xFF)
            y0 = SUBFIELD * ((record.data >> 8) & 0xFF)
            continue
        if record.kind != 0:
            continue
        figure = Trapezoid.unpack(record.data)
        edges["west"] += figure.x_left < x0 < figure.x_right
        edges["east"] += figure.x_left < x0 + SUBFIELD < figure.x_right
        edges["south"] += figure.y_bottom < y0 < figure.y_top
        edges["north"] += figure.y_bottom < y0 + SUBFIELD < figure.y_top
        if figure.x_right - figure.x_left > 10 * SUBFIELD:
            long_line[x0] += 1
    assert min(edges.values()) >= 10 and len(edges) == 4
    assert len(long_line) >= 10
    per_subfield = Counter(item.subfield.index for item in model.delivered
                           if (item.shot.dose, item.shot.height) == (7, 200))
    assert all(count == 16 for count in per_subfield.values())


def test_coefficient_stall_groups_of_the_one_lane_subfields_case():
    case = subfields_case()
    model = evaluate(case).model
    places = [(item.index_x, item.index_y) for item in model.subfields]
    assert len(case.stalled_sets) == 24
    for index_x, index_y in case.stalled_sets:
        index = places.index((index_x, index_y))
        assert model.subfields[index].count == 12
        assert places[index + 1:index + 3] == [(index_x + 1, index_y),
                                               (index_x + 2, index_y)]
    # the marked subfield closes with tlast, and the next header follows
    headers = [number for number, line in enumerate(case.lines)
               if line.record.kind == 1]
    marked = [number for number in headers
              if (case.lines[number].record.data & 0xFF,
                  case.lines[number].record.data >> 8 & 0xFF)
              in case.stalled_sets]
    assert len(marked) == 24
    for number in marked:
        following = headers[headers.index(number) + 1]
        assert case.lines[following - 1].record.last
    assert subfields_case(DUAL_LANES).stalled_sets == []
