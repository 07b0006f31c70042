import pytest

from model.fields import (SUBFIELD, BAND, SIDE_VERTICAL, SIDE_EAST,
                          SIDE_WEST, SIDE_INVALID, KIND_RESERVED,
                          Coefficients, Record, Trapezoid, coeff_record,
                          header_record)
from model.sequencer import (Intake, FigureItem, OpenItem, malformed,
                             meets_window, first_band, slice_key)

from .helpers import run_model

X0, Y0 = 3 * SUBFIELD, 5 * SUBFIELD


def box(x, y, width, height, left=SIDE_VERTICAL, right=SIDE_VERTICAL):
    return Trapezoid(Y0 + y, Y0 + y + height, X0 + x, X0 + x + width, left,
                     right)


def test_record_fields_round_trip():
    figure = Trapezoid(0xABCDEF, 0xFEDCBA, 0x123456, 0x654321, 1, 2, 31)
    assert Trapezoid.unpack(figure.pack()) == figure
    assert figure.pack() >> 105 == 0
    terms = Coefficients(-1, 2, -32768, 32767, 4, -5, 6, -7)
    assert Coefficients.unpack(terms.pack()) == terms
    assert header_record(0x12, 0x34).data == 0x3412


@pytest.mark.parametrize("figure,bad", [
    (box(0, 0, 10, 10), False),
    (box(0, 0, 10, 10, SIDE_INVALID), True),
    (box(0, 0, 10, 10, right=SIDE_INVALID), True),
    (box(0, 0, 10, 0), True),
    (Trapezoid(Y0 + 10, Y0 + 5, X0, X0 + 10), True),
    (Trapezoid(Y0, Y0 + 5, X0 + 10, X0 + 9), True),
    (box(0, 0, 10, 5, SIDE_EAST, SIDE_WEST), False),
    (box(0, 0, 10, 6, SIDE_EAST, SIDE_WEST), True),
    (box(0, 0, 0, 10), True),
    (box(0, 0, 0, 10, SIDE_WEST, SIDE_EAST), False),
    (box(0, 0, 0, 10, SIDE_EAST, SIDE_EAST), True),
    (box(0, 0, 1, 10, SIDE_EAST, SIDE_EAST), False),
    (box(0, 0, 20, 10, SIDE_EAST, SIDE_WEST), False),
])
def test_malformed(figure, bad):
    assert malformed(figure) == bad


@pytest.mark.parametrize("figure,meets", [
    (box(0, 0, 10, 10), True),
    (box(-10, 0, 10, 10), False),
    (box(-10, 0, 11, 10), True),
    (box(SUBFIELD, 0, 10, 10), False),
    (box(SUBFIELD - 1, 0, 10, 10), True),
    (box(100, -10, 10, 10), False),
    (box(100, -10, 10, 11), True),
    (box(100, SUBFIELD, 10, 10), False),
    (box(100, SUBFIELD - 1, 10, 10), True),
    # the top corner reaches into the window
    (box(-20, 0, 10, 15, SIDE_EAST, SIDE_EAST), True),
    (box(-20, 0, 10, 10, SIDE_EAST, SIDE_EAST), False),
    (box(SUBFIELD + 5, 0, 10, 10, SIDE_WEST, SIDE_WEST), True),
])
def test_window_test(figure, meets):
    assert meets_window(figure, X0, Y0) == meets


@pytest.mark.parametrize("y,band", [(-5000, 0), (0, 0), (3999, 0),
                                    (4000, 1), (59999, 14), (60000, 15),
                                    (63999, 15)])
def test_first_band(y, band):
    assert first_band(box(0, y, 10, 10), Y0) == band


def test_key_clamped_to_the_window():
    assert slice_key(box(500, 0, 10, 10), 0, X0, Y0) == 500
    assert slice_key(box(-500, 0, 10, 10), 0, X0, Y0) == -1
    assert slice_key(box(SUBFIELD + 5, 0, 10, 10), 0, X0, Y0) == SUBFIELD
    tall = box(100, 100, 10, 9000, SIDE_EAST, SIDE_EAST)
    assert slice_key(tall, 0, X0, Y0) == 100
    assert slice_key(tall, 1, X0, Y0) == 100 + 3900
    assert slice_key(tall, 2, X0, Y0) == 100 + 7900
    below = Trapezoid(Y0 - 300, Y0 + 10, X0 + 1000, X0 + 1010, SIDE_WEST,
                      SIDE_WEST)
    assert slice_key(below, 0, X0, Y0) == 700


def items(records):
    intake = Intake()
    out = []
    for record in records:
        out.extend(intake.take(record))
    return intake, out


def kinds(out):
    return [type(item).__name__[0] for item in out]


def test_header_pair_opens_and_counts_slots():
    intake, out = items([header_record(3, 5), coeff_record(Coefficients()),
                         header_record(4, 5), coeff_record(Coefficients())])
    assert kinds(out) == ["C", "O", "C", "O"]
    assert [item.slot for item in out if isinstance(item, OpenItem)] == [0, 1]
    assert intake.counters.record_errors == 0


def test_slot_wraps_at_64():
    records = []
    for _ in range(65):
        records += [header_record(1, 1), coeff_record(Coefficients())]
    _, out = items(records)
    slots = [item.slot for item in out if isinstance(item, OpenItem)]
    assert slots[63:] == [63, 0]


def test_records_before_the_first_header():
    intake, out = items([box(0, 0, 10, 10).record(),
                         coeff_record(Coefficients()),
                         Record(KIND_RESERVED, 0),
                         box(0, 0, 10, 0).record()])
    assert out == []
    assert intake.counters.dropped_records == 1
    assert intake.counters.record_errors == 3


def test_header_without_coefficient_record():
    intake, out = items([header_record(3, 5), coeff_record(Coefficients()),
                         box(0, 0, 10, 10).record(),
                         header_record(3, 5),
                         box(0, 0, 10, 10).record()])
    assert kinds(out) == ["C", "O", "F", "C"]
    assert intake.counters.record_errors == 1
    assert intake.counters.dropped_records == 1


def test_header_then_header_then_coefficients():
    intake, out = items([header_record(9, 9), header_record(3, 5),
                         coeff_record(Coefficients())])
    assert kinds(out) == ["C", "C", "O"]
    opened = out[-1]
    assert (opened.index_x, opened.index_y, opened.slot) == (3, 5, 0)
    assert intake.counters.record_errors == 1


def test_header_then_reserved_counts_two_errors():
    intake, _ = items([header_record(3, 5), Record(KIND_RESERVED, 0)])
    assert intake.counters.record_errors == 2


def test_tlast_closes_after_trapezoid_and_coefficient_records():
    _, out = items([header_record(3, 5), coeff_record(Coefficients()),
                    box(0, 0, 10, 10).record(last=True),
                    box(0, 0, 10, 10).record()])
    assert kinds(out) == ["C", "O", "F", "C"]
    _, out = items([header_record(3, 5),
                    coeff_record(Coefficients(), last=True)])
    assert kinds(out) == ["C", "O", "C"]


def test_tlast_on_header_or_reserved_has_no_effect():
    intake, out = items([header_record(3, 5, last=True),
                         coeff_record(Coefficients()),
                         Record(KIND_RESERVED, 0, last=True),
                         box(0, 0, 10, 10).record()])
    assert kinds(out) == ["C", "O", "F"]
    assert intake.counters.record_errors == 1


def test_tlast_on_a_dropped_record_still_closes():
    _, out = items([header_record(3, 5), coeff_record(Coefficients()),
                    box(0, 0, 10, 0).record(last=True),
                    box(0, 0, 10, 10).record()])
    assert kinds(out) == ["C", "O", "C"]
    _, out = items([header_record(3, 5), coeff_record(Coefficients()),
                    box(-100, 0, 10, 10).record(last=True)])
    assert kinds(out) == ["C", "O", "C"]
    _, out = items([header_record(3, 5), coeff_record(Coefficients()),
                    coeff_record(Coefficients(), last=True)])
    assert kinds(out) == ["C", "O", "C"]


def test_outside_window_dropped_without_count():
    intake, out = items([header_record(3, 5), coeff_record(Coefficients()),
                         box(SUBFIELD, 0, 10, 10).record()])
    assert kinds(out) == ["C", "O"]
    assert intake.counters.record_errors == 0
    assert intake.counters.dropped_records == 0


def test_malformed_counted_as_error_in_every_state():
    intake, _ = items([box(0, 0, 10, 0).record(), header_record(3, 5),
                       coeff_record(Coefficients()),
                       box(0, 0, 10, 0).record()])
    assert intake.counters.record_errors == 2
    assert intake.counters.dropped_records == 0


def test_figure_item_carries_band_and_key():
    _, out = items([header_record(3, 5), coeff_record(Coefficients()),
                    box(1234, 2 * BAND + 7, 10, 10).record()])
    figure = out[-1]
    assert isinstance(figure, FigureItem)
    assert (figure.band, figure.key) == (2, 1234)


def test_status_counters_saturate():
    records = [coeff_record(Coefficients())] * 65540
    model = run_model(records)
    assert model.status().record_errors == 0xFFFF
