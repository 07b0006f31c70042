from model.fields import (SUBFIELD, BAND, Coefficients, Trapezoid,
                          coeff_record, header_record)
from model.gen_cases import (DUAL_LANES, evaluate, subfields_case,
                             tall_case, workload_case)

from .helpers import subfield, run_model
from .test_queue import grid


def squares(index_x, index_y, count):
    # single-shot squares, 100 to a band
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    figures = []
    for number in range(count):
        band, column = divmod(number, 100)
        figures.append(Trapezoid(y0 + BAND * band + 10, y0 + BAND * band + 20,
                                 x0 + 600 * column + 10,
                                 x0 + 600 * column + 20))
    return figures


def test_odd_count_ends_on_lane_0_and_the_next_subfield_starts_on_lane_0():
    records = (subfield(1, 1, grid(1, 1, 5), last=False)
               + subfield(2, 1, grid(2, 1, 4)))
    model = run_model(records, lanes=2)
    assert [item.lane for item in model.delivered] == [0, 1, 0, 1, 0,
                                                       0, 1, 0, 1]
    assert [index for index, item in enumerate(model.delivered)
            if item.last] == [4, 8]
    assert model.delivered[4].lane == 0
    assert model.delivered[5].first and model.delivered[5].lane == 0
    # lane 1 carries the odd entries of each subfield and nothing else
    assert len(model.lane(0)) == 5 and len(model.lane(1)) == 4


def test_single_shot_subfields_leave_lane_1_idle():
    records = []
    for index_x in range(1, 4):
        records += subfield(index_x, 2, grid(index_x, 2, 1), last=False)
    records += subfield(4, 2, grid(4, 2, 2))
    model = run_model(records, lanes=2)
    assert [item.lane for item in model.delivered] == [0, 0, 0, 0, 1]
    assert [item.last for item in model.delivered] == [True, True, True,
                                                       False, True]
    assert model.lane(1)[0].last and not model.lane(1)[0].first


def test_continued_side_restarts_the_lanes_at_entry_0():
    # 1025 shots: a full side of 512, a second of 512 and one entry in a
    # third, which goes to lane 0 and carries last
    model = run_model(subfield(1, 1, squares(1, 1, 1025)), lanes=2)
    delivered = model.delivered
    assert [item.lane for item in delivered[510:515]] == [0, 1, 0, 1, 0]
    assert delivered[1024].lane == 0 and delivered[1024].last
    assert [index for index, item in enumerate(delivered) if item.first] \
        == [0]
    assert len(model.lane(0)) == 513 and len(model.lane(1)) == 512


def test_side_entries_alternate_lanes():
    model = run_model(subfield(3, 3, squares(3, 3, 1100)), lanes=2)
    lanes = [item.lane for item in model.delivered]
    assert lanes == [entry % 512 % 2 for entry in range(1100)]


def test_step_runs_in_entry_order_across_both_lanes():
    # entries 0 to 3 on lanes 0, 1, 0, 1: each step is taken against the
    # entry before, which lies on the other lane
    figures = [Trapezoid(SUBFIELD + 100, SUBFIELD + 110, SUBFIELD + x,
                         SUBFIELD + x + 10) for x in (100, 1100, 1101, 100)]
    model = run_model(subfield(1, 1, figures), lanes=2)
    assert [item.lane for item in model.delivered] == [0, 1, 0, 1]
    assert [item.step_class for item in model.delivered] == [31, 19, 1, 19]
    # against the previous shot of the same lane the third step would be 1001
    assert model.delivered[2].step_class != 19


def test_records_and_slices_are_counted_per_subfield():
    x0, y0 = SUBFIELD * 2, SUBFIELD * 2
    figures = [Trapezoid(y0 + 100, y0 + 600, x0 + 100, x0 + 900),
               # two slices, across the band-1 line
               Trapezoid(y0 + BAND - 300, y0 + BAND + 300, x0 + 2000,
                         x0 + 2500),
               # outside the window: a record, no slice
               Trapezoid(y0 + 100, y0 + 600, x0 - 900, x0 - 100)]
    records = ([header_record(2, 2), coeff_record(Coefficients())]
               + [item.record() for item in figures]
               # an empty subfield between, which counts no record
               + [header_record(3, 2), coeff_record(Coefficients())]
               + subfield(4, 2, grid(4, 2, 3)))
    model = run_model(records, lanes=2)
    assert [(item.records, item.slices) for item in model.subfields] == \
        [(5, 3), (5, 3)]


def test_two_lane_workload_meets_the_sustained_rate_condition():
    # 512 shots in at most 256 records, headers included, and 256 slices
    model = evaluate(workload_case(DUAL_LANES)).model
    assert len(model.subfields) == 12
    for item in model.subfields:
        assert item.count == 512
        assert item.records <= 256 and item.slices <= 256
        assert item.count > 2 * (item.records - 2)


def test_two_lane_tall_case_has_one_and_two_shot_slices():
    model = evaluate(tall_case(DUAL_LANES)).model
    assert [item.count for item in model.subfields] == \
        ([512] * 4 + [1024]) * 4
    single, double = model.subfields[:10], model.subfields[10:]
    assert not any(item.double_bands for item in single)
    assert all(item.slices == item.count for item in single)
    # two shots a slice, and one record and slice a cycle keep up with two
    # lanes after the header pair
    assert all(item.double_bands for item in double)
    assert all(2 * item.slices == item.count for item in double)
    assert all(item.records == item.count // 16 + 2 for item in double)


def test_two_lane_subfields_case_has_odd_counts_and_full_hand_overs():
    case = subfields_case(DUAL_LANES)
    model = evaluate(case).model
    odd = [item for item in model.subfields if item.count % 2]
    assert len(odd) >= 12
    for item in odd:
        end = item.first_entry + item.count - 1
        assert model.delivered[end].last and model.delivered[end].lane == 0
    sweep = next(item.index for item in model.subfields
                 if (item.index_x, item.index_y) == case.sweep_from)
    assert all(item.count == 512 for item in model.subfields[sweep:])
    assert all(item.records == 130 for item in model.subfields[sweep:])
