from dataclasses import dataclass, field as dataclass_field

from .fields import (SUBFIELD, BAND, BANDS, FIGURES, SLOTS, SLOPE,
                     SIDE_INVALID, KIND_TRAPEZOID, KIND_HEADER, KIND_COEFF,
                     Trapezoid, Coefficients)
from .fracture import Slice


def left_edge(figure, y):
    return figure.x_left + SLOPE[figure.side_left] * (y - figure.y_bottom)


def right_edge(figure, y):
    return figure.x_right + SLOPE[figure.side_right] * (y - figure.y_bottom)


def malformed(figure):
    if figure.side_left == SIDE_INVALID or figure.side_right == SIDE_INVALID:
        return True
    if figure.y_top <= figure.y_bottom:
        return True
    if figure.x_right < figure.x_left:
        return True
    top_left = left_edge(figure, figure.y_top)
    top_right = right_edge(figure, figure.y_top)
    if top_right < top_left:
        return True
    return figure.x_right == figure.x_left and top_right == top_left


def meets_window(figure, x0, y0):
    low = min(figure.x_left, left_edge(figure, figure.y_top))
    high = max(figure.x_right, right_edge(figure, figure.y_top))
    return (low < x0 + SUBFIELD and high > x0
            and figure.y_bottom < y0 + SUBFIELD and figure.y_top > y0)


def first_band(figure, y0):
    if figure.y_bottom <= y0:
        return 0
    return (figure.y_bottom - y0) // BAND


def slice_key(figure, band, x0, y0):
    bottom = max(figure.y_bottom, y0 + BAND * band)
    return min(max(left_edge(figure, bottom) - x0, -1), SUBFIELD)


@dataclass
class FigureItem:
    figure: Trapezoid
    band: int
    key: int


@dataclass
class OpenItem:
    slot: int
    index_x: int
    index_y: int
    coefficients: Coefficients


@dataclass
class CloseItem:
    pass


@dataclass
class Counters:
    record_errors: int = 0
    dropped_records: int = 0


class Intake:
    def __init__(self):
        self.reset()

    def reset(self):
        self.header_count = 0
        self.open = False
        self.pending_header = None
        self.window = (0, 0)
        self.counters = Counters()

    def error(self):
        self.counters.record_errors += 1

    def take(self, record):
        items = []
        if self.pending_header is not None and record.kind != KIND_COEFF:
            self.error()
            self.pending_header = None

        if record.kind == KIND_HEADER:
            items.append(CloseItem())
            self.open = False
            self.pending_header = record.data
            return items

        if record.kind == KIND_COEFF:
            if self.pending_header is None:
                self.error()
            else:
                index_x = self.pending_header & 0xFF
                index_y = (self.pending_header >> 8) & 0xFF
                self.pending_header = None
                slot = self.header_count % SLOTS
                self.header_count += 1
                self.open = True
                self.window = (SUBFIELD * index_x, SUBFIELD * index_y)
                items.append(OpenItem(slot, index_x, index_y,
                                      Coefficients.unpack(record.data)))
        elif record.kind == KIND_TRAPEZOID:
            items.extend(self.trapezoid(Trapezoid.unpack(record.data)))
        else:
            self.error()
            return items

        if record.last:
            items.append(CloseItem())
            self.open = False
        return items

    def trapezoid(self, figure):
        if malformed(figure):
            self.error()
            return []
        if not self.open:
            self.counters.dropped_records += 1
            return []
        x0, y0 = self.window
        if not meets_window(figure, x0, y0):
            return []
        band = first_band(figure, y0)
        return [FigureItem(figure, band, slice_key(figure, band, x0, y0))]


@dataclass
class Live:
    figure: Trapezoid
    band: int
    key: int


@dataclass
class EndToken:
    slot: int
    order_free: bool = False


@dataclass
class Context:
    slot: int
    index_x: int
    index_y: int
    coefficients: Coefficients
    release: int = 0
    closed: bool = False
    band: int = 0
    sweeps: int = 0
    order_free: bool = False
    arrivals: list = dataclass_field(
        default_factory=lambda: [[] for _ in range(BANDS)])
    remainders: list = dataclass_field(
        default_factory=lambda: [[] for _ in range(BANDS)])
    late: list = dataclass_field(default_factory=list)

    @property
    def origin(self):
        return SUBFIELD * self.index_x, SUBFIELD * self.index_y

    def link_arrival(self, live):
        if live.band % 2:
            self.arrivals[live.band].insert(0, live)
        else:
            self.arrivals[live.band].append(live)

    # A continuing figure goes before the first figure that it does not
    # follow in its band's direction, so that the list stays in key order.
    def insert_remainder(self, live):
        remainders = self.remainders[live.band]
        place = 0
        while place < len(remainders):
            other = remainders[place].key
            if live.band % 2 and other <= live.key:
                break
            if live.band % 2 == 0 and other >= live.key:
                break
            place += 1
        remainders.insert(place, live)

    def released_work(self):
        return self.band < self.release


# step() slices one released band of the oldest context and present() offers
# the input's head item. Stepping until no work is left before each present
# is the eager schedule, and any other interleaving is a legal hardware timing.
class BandSequencer:

    def __init__(self):
        self.reset()

    def reset(self):
        self.contexts = []
        self.live = 0
        self.extra_sweeps = 0

    @property
    def open_context(self):
        if self.contexts and not self.contexts[-1].closed:
            return self.contexts[-1]
        return None

    def has_work(self):
        return bool(self.contexts) and self.contexts[0].released_work()

    def step(self):
        context = self.contexts[0]
        if not context.released_work():
            return []
        band = context.band
        arrivals = context.arrivals[band]
        remainders = context.remainders[band]
        context.arrivals[band] = []
        context.remainders[band] = []
        out = []
        while arrivals or remainders:
            if not arrivals:
                live = remainders.pop(0)
            elif not remainders:
                live = arrivals.pop(0)
            elif band % 2 == 0:
                take_remainder = remainders[0].key <= arrivals[0].key
                live = remainders.pop(0) if take_remainder else arrivals.pop(0)
            else:
                take_remainder = remainders[0].key >= arrivals[0].key
                live = remainders.pop(0) if take_remainder else arrivals.pop(0)
            out.append(self.slice(context, live, band))
        context.band += 1
        if context.band == BANDS:
            out.extend(self.end_sweep(context))
        return out

    def slice(self, context, live, band):
        x0, y0 = context.origin
        figure = live.figure
        bottom = max(figure.y_bottom, y0 + BAND * band)
        top = min(figure.y_top, y0 + BAND * (band + 1))
        piece = Slice(bottom - y0, top - bottom,
                      left_edge(figure, bottom) - x0,
                      right_edge(figure, bottom) - x0,
                      figure.side_left, figure.side_right, figure.dose,
                      bool(band % 2), context.slot)
        if band < BANDS - 1 and figure.y_top > y0 + BAND * (band + 1):
            key = slice_key(figure, band + 1, x0, y0)
            context.insert_remainder(Live(figure, band + 1, key))
        else:
            self.live -= 1
        return piece

    def end_sweep(self, context):
        if context.closed and not context.late:
            self.contexts.pop(0)
            return [EndToken(context.slot, context.order_free)]
        context.sweeps += 1
        self.extra_sweeps += 1
        late = context.late
        context.late = []
        for live in late:
            context.link_arrival(live)
        context.release = max((live.band for live in late), default=0)
        if context.closed:
            context.release = BANDS
        context.band = 0
        return []

    def present(self, item):
        if isinstance(item, CloseItem):
            context = self.open_context
            if context is not None:
                context.closed = True
                context.release = BANDS
            return True

        if isinstance(item, OpenItem):
            if len(self.contexts) == 2:
                return False
            self.contexts.append(Context(item.slot, item.index_x,
                                         item.index_y, item.coefficients))
            return True

        context = self.open_context
        if context is None:
            raise RuntimeError("figure item without an open context")
        context.release = max(context.release, item.band)
        if self.live == FIGURES:
            if context is self.contexts[0] and not context.released_work():
                context.release = BANDS
                context.order_free = True
            return False
        late = item.band < context.release
        live = Live(item.figure, item.band, item.key)
        self.live += 1
        if late:
            context.late.append(live)
        else:
            context.link_arrival(live)
        return True
