import random
from collections import Counter, defaultdict, deque
from dataclasses import dataclass

from .fields import (MAX_SHOT, COUNTER_MAX, KIND_HEADER, OutShot, Status,
                     Tables)
from .fracture import fracture, split, local_shot
from .sequencer import Intake, BandSequencer, OpenItem, EndToken
from .correction import (correct, step_class, main_class, settle_time,
                         RESET_STEP_CLASS, RESET_MAIN_CLASS)


@dataclass
class QueuedShot:
    shot: object
    slot: int
    subfield: object


@dataclass
class Subfield:
    slot: int
    index_x: int
    index_y: int
    coefficients: object
    phase: int
    index: int = -1
    count: int = 0
    first_entry: int = 0
    main_class: int = 0
    order_free: bool = False
    records: int = 0
    slices: int = 0
    double_bands: bool = False
    sweeps: int = 0


@dataclass
class Delivered:
    shot: object
    x_code: int
    y_code: int
    step_class: int
    main_class: object
    first: bool
    last: bool
    lane: int
    subfield: Subfield
    tables: object

    def out(self, tables=None):
        if tables is None:
            tables = self.tables
        if tables is None:
            settle = exposure = 0
        else:
            settle = settle_time(tables, self.step_class, self.main_class)
            exposure = tables.exposure[self.shot.dose]
        return OutShot(self.x_code, self.y_code, self.shot.width,
                       self.shot.height, self.shot.shape, settle, exposure,
                       self.first, self.last, self.subfield.slot & 7)


def clamp_limit(value):
    return min(max(value, 1), MAX_SHOT)


class Model:
    def __init__(self, lanes=2, schedule=None):
        if not 1 <= lanes <= 3:
            raise ValueError("LANES is 1 to 3")
        self.lanes = lanes
        self.capacity = 256 * lanes
        self.schedule = schedule
        self.tables = None
        self.intake = Intake()
        self.sequencer = BandSequencer()
        self.delivered = []
        self.subfields = []
        self.phase = 0
        self.shift_refused = False
        self.core_reset(first=True)

    def core_reset(self, first=False):
        if not first:
            self.phase += 1
        self.intake.reset()
        self.sequencer.reset()
        self.pending = deque()
        self.sets = {}
        self.records = defaultdict(deque)
        self.feeding = None
        self.slices = Counter()
        self.side = None
        self.current = None
        self.previous_position = None
        self.previous_subfield = None
        self.subfields_done = 0
        self.limit_w = MAX_SHOT
        self.limit_h = MAX_SHOT
        self.double_bands = False
        self.limit_clamped = False

    def ring_reset(self):
        self.shift_refused = False

    def update(self, word):
        tables = Tables.from_ring_word(word)
        self.limit_w = clamp_limit(tables.limit_w)
        self.limit_h = clamp_limit(tables.limit_h)
        if (self.limit_w, self.limit_h) != (tables.limit_w, tables.limit_h):
            self.limit_clamped = True
        self.double_bands = tables.double_bands
        self.tables = tables

    def status(self):
        sequencer = self.sequencer
        counters = self.intake.counters
        return Status(min(counters.record_errors, COUNTER_MAX),
                      min(counters.dropped_records, COUNTER_MAX),
                      min(sequencer.extra_sweeps, COUNTER_MAX),
                      min(self.subfields_done, COUNTER_MAX),
                      self.limit_clamped, self.shift_refused)

    def feed(self, record):
        opened = False
        if record.kind == KIND_HEADER:
            self.feeding = None
        for item in self.intake.take(record, self.double_bands):
            if isinstance(item, OpenItem):
                self.sets[item.slot] = item
                # the header record and the coefficient record
                self.feeding = [2]
                self.records[item.slot].append(self.feeding)
                opened = True
            self.pending.append(item)
        if self.feeding is not None and not opened:
            self.feeding[0] += 1
        if not self.intake.open:
            self.feeding = None
        if self.schedule is None:
            self.advance()

    def feed_all(self, records):
        for record in records:
            self.feed(record)
        self.advance()

    def advance(self):
        sequencer = self.sequencer
        while True:
            work = sequencer.has_work()
            if not work and not self.pending:
                return
            take_input = bool(self.pending) and (
                not work or (self.schedule is not None
                             and self.schedule.random() < 0.5))
            if take_input and sequencer.present(self.pending[0]):
                self.pending.popleft()
                continue
            if not sequencer.has_work():
                raise RuntimeError("band sequencer deadlock")
            for output in sequencer.step():
                self.consume(output)

    def consume(self, output):
        if isinstance(output, EndToken):
            self.end_token(output)
            return
        self.slices[output.slot] += 1
        for piece in fracture(output, self.limit_w, self.limit_h):
            for part in split(piece):
                self.bin(output.slot, local_shot(part, output.dose))

    def bin(self, slot, shot):
        if self.current is None:
            opened = self.sets[slot]
            self.current = Subfield(slot, opened.index_x, opened.index_y,
                                    opened.coefficients, self.phase,
                                    double_bands=opened.double_bands)
            self.side = self.new_side(starts=True)
        elif len(self.side["entries"]) == self.capacity:
            self.close_side(ends=False)
            self.side = self.new_side(starts=False)
        self.side["entries"].append(shot)

    def new_side(self, starts):
        return {"entries": [], "starts": starts, "subfield": self.current}

    def end_token(self, token):
        records = self.records[token.slot].popleft()[0]
        slices = self.slices.pop(token.slot, 0)
        subfield = self.current
        if subfield is None:
            self.subfields_done += 1
            return
        if subfield.slot != token.slot:
            raise RuntimeError("end token for another subfield")
        subfield.order_free = token.order_free
        subfield.sweeps = token.sweeps
        subfield.records = records
        subfield.slices = slices
        self.close_side(ends=True)
        self.side = None
        self.current = None
        self.subfields_done += 1

    def close_side(self, ends):
        side = self.side
        subfield = side["subfield"]
        entries = side["entries"]
        if side["starts"]:
            subfield.index = len(self.subfields)
            subfield.first_entry = len(self.delivered)
            self.subfields.append(subfield)
        for entry, shot in enumerate(entries):
            self.deliver(subfield, shot, entry,
                         first=side["starts"] and entry == 0,
                         last=ends and entry == len(entries) - 1)
        subfield.count += len(entries)

    def deliver(self, subfield, shot, entry, first, last):
        if self.previous_position is None:
            step = RESET_STEP_CLASS
        else:
            x_prev, y_prev = self.previous_position
            step = step_class(max(abs(shot.x - x_prev), abs(shot.y - y_prev)))
        self.previous_position = (shot.x, shot.y)
        main = None
        if first:
            if self.previous_subfield is None:
                main = RESET_MAIN_CLASS
            else:
                index_x, index_y = self.previous_subfield
                main = main_class(max(abs(subfield.index_x - index_x),
                                      abs(subfield.index_y - index_y)))
            self.previous_subfield = (subfield.index_x, subfield.index_y)
            subfield.main_class = main
        x_code, y_code = correct(shot.x, shot.y, subfield.coefficients)
        self.delivered.append(Delivered(shot, x_code, y_code, step, main,
                                        first, last, entry % self.lanes,
                                        subfield, self.tables))

    def outputs(self, tables=None):
        return [item.out(tables) for item in self.delivered]

    def lane(self, index, tables=None):
        return [item.out(tables) for item in self.delivered
                if item.lane == index]


def run(records, lanes=2, tables=None, seed=None):
    schedule = None if seed is None else random.Random(seed)
    model = Model(lanes, schedule)
    if tables is not None:
        model.update(tables.ring_word())
    model.feed_all(records)
    return model
