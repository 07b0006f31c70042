from model.cooktown_frac import Model
from model.fields import (SUBFIELD, Status, Tables, Trapezoid, field)
from model.gen_cases import default_tables, second_tables

from .helpers import subfield, run_model


def test_ring_word_layout():
    tables = Tables(tuple(range(32)), tuple(100 + i for i in range(32)),
                    tuple(200 + i for i in range(8)), 1234, 2345)
    word = tables.ring_word()
    assert field(word, 12 * 5, 12) == 5
    assert field(word, 384 + 12 * 31, 12) == 131
    assert field(word, 768 + 12 * 7, 12) == 207
    assert field(word, 864, 12) == 1234
    assert field(word, 876, 12) == 2345
    assert word >> 888 == 0
    assert Tables.from_ring_word(word) == tables
    double = Tables(tables.settle, tables.exposure, tables.main, 1234, 2345,
                    True)
    assert double.ring_word() == word | 1 << 888
    assert Tables.from_ring_word(double.ring_word()) == double


def test_status_bits_lie_above_double_bands():
    bits = Status(0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, True, True).ring_bits()
    assert bits == ((1 << 66) - 1) << 889
    assert bits >> 955 == 0


def test_status_bits():
    bits = Status(1, 2, 3, 4, True, True).ring_bits()
    assert field(bits, 889, 16) == 1
    assert field(bits, 905, 16) == 2
    assert field(bits, 921, 16) == 3
    assert field(bits, 937, 16) == 4
    assert field(bits, 953, 2) == 3
    assert bits >> 955 == 0
    assert field(Status(shift_refused=True).ring_bits(), 954, 1) == 1


def wide(index_x, index_y):
    x0, y0 = SUBFIELD * index_x, SUBFIELD * index_y
    return Trapezoid(y0 + 100, y0 + 106, x0 + 1000, x0 + 9001)


def test_review_finding_11_reset_limits_and_clamps():
    model = Model(2)
    model.feed_all(subfield(1, 1, [wide(1, 1)]))
    assert [item.shot.width for item in model.delivered] == [4000, 4000, 1]
    assert model.delivered[0].out().settle == 0

    model.update(default_tables(limit_w=0, limit_h=4095).ring_word())
    assert (model.limit_w, model.limit_h) == (1, 4000)
    assert model.status().limit_clamped
    before = len(model.delivered)
    model.feed_all(subfield(1, 2, [wide(1, 2)]))
    assert len(model.delivered) - before == 8001

    model.update(default_tables(limit_w=4095, limit_h=0).ring_word())
    assert (model.limit_w, model.limit_h) == (4000, 1)
    before = len(model.delivered)
    model.feed_all(subfield(1, 3, [wide(1, 3)]))
    assert len(model.delivered) - before == 6 * 3

    model.core_reset()
    assert (model.limit_w, model.limit_h) == (4000, 4000)
    assert not model.status().limit_clamped
    assert model.tables == default_tables(limit_w=4095, limit_h=0)


def test_limits_in_range_do_not_flag():
    model = Model(2)
    model.update(default_tables(limit_w=1, limit_h=4000).ring_word())
    assert not model.status().limit_clamped


def test_tables_apply_to_settle_and_exposure():
    old, new = default_tables(), second_tables()
    model = Model(2)
    model.update(old.ring_word())
    model.feed_all(subfield(1, 1, [wide(1, 1)]))
    shot = model.delivered[1]
    assert shot.out().settle == old.settle[shot.step_class]
    assert shot.out(new).settle == new.settle[shot.step_class]
    assert shot.out(new).exposure == new.exposure[0]


def test_ring_reset_clears_shift_refused_only():
    model = run_model(subfield(1, 1, [wide(1, 1)]))
    model.shift_refused = True
    model.ring_reset()
    status = model.status()
    assert not status.shift_refused and status.subfields_done == 1
