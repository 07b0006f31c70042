from dataclasses import dataclass, field as dataclass_field, replace

from .fields import (SUBFIELD, BAND, BANDS, FIGURES, SLOTS, SLOPE,
                     SIDE_INVALID, KIND_TRAPEZOID, KIND_HEADER, KIND_COEFF,
                     Trapezoid, Coefficients, band_height)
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


def first_band(figure, y0, height=BAND):
    if figure.y_bottom <= y0:
        return 0
    return (figure.y_bottom - y0) // height


def slice_key(figure, band, x0, y0, height=BAND):
    bottom = max(figure.y_bottom, y0 + height * band)
    return min(max(left_edge(figure, bottom) - x0, -1), SUBFIELD)


# the span of the slice's four corners against the window, half open
def misses_window(piece):
    top_left = piece.x_left + SLOPE[piece.side_left] * piece.height
    top_right = piece.x_right + SLOPE[piece.side_right] * piece.height
    return (max(piece.x_right, top_right) <= 0
            or min(piece.x_left, top_left) >= SUBFIELD)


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
    double_bands: bool = False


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
        self.height = BAND
        self.counters = Counters()

    def error(self):
        self.counters.record_errors += 1

    # double_bands is the core's copy of the ring field, which the intake
    # takes when it accepts a header pair and keeps for that subfield
    def take(self, record, double_bands=False):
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
                self.height = band_height(double_bands)
                items.append(OpenItem(slot, index_x, index_y,
                                      Coefficients.unpack(record.data),
                                      bool(double_bands)))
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
        band = first_band(figure, y0, self.height)
        key = slice_key(figure, band, x0, y0, self.height)
        return [FigureItem(figure, band, key)]


@dataclass
class Live:
    figure: Trapezoid
    band: int
    key: int


@dataclass
class EndToken:
    slot: int
    order_free: bool = False
    sweeps: int = 0


@dataclass
class Context:
    slot: int
    index_x: int
    index_y: int
    coefficients: Coefficients
    double_bands: bool = False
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

    @property
    def height(self):
        return band_height(self.double_bands)

    # the band lists keep 16 entries, and double bands use the first 8
    @property
    def bands(self):
        return SUBFIELD // self.height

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
        sent = 0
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
            piece = self.slice(context, live, band)
            if misses_window(piece):
                continue
            # in double bands the sent slices of a band alternate their row
            # order, starting ascending in each band of each sweep
            if context.double_bands and sent % 2:
                piece = replace(piece, descending=True)
            sent += 1
            out.append(piece)
        context.band += 1
        if context.band == context.bands:
            out.extend(self.end_sweep(context))
        return out

    def slice(self, context, live, band):
        x0, y0 = context.origin
        height = context.height
        figure = live.figure
        line = y0 + height * (band + 1)
        bottom = max(figure.y_bottom, y0 + height * band)
        top = min(figure.y_top, line)
        piece = Slice(bottom - y0, top - bottom,
                      left_edge(figure, bottom) - x0,
                      right_edge(figure, bottom) - x0,
                      figure.side_left, figure.side_right, figure.dose,
                      bool(band % 2), context.slot)
        if band < context.bands - 1 and figure.y_top > line:
            key = slice_key(figure, band + 1, x0, y0, height)
            context.insert_remainder(Live(figure, band + 1, key))
        else:
            self.live -= 1
        return piece

    def end_sweep(self, context):
        if context.closed and not context.late:
            self.contexts.pop(0)
            return [EndToken(context.slot, context.order_free,
                             context.sweeps)]
        context.sweeps += 1
        self.extra_sweeps += 1
        late = context.late
        context.late = []
        for live in late:
            context.link_arrival(live)
        context.release = max((live.band for live in late), default=0)
        if context.closed:
            context.release = context.bands
        context.band = 0
        return []

    def present(self, item):
        if isinstance(item, CloseItem):
            context = self.open_context
            if context is not None:
                context.closed = True
                context.release = context.bands
            return True

        if isinstance(item, OpenItem):
            if len(self.contexts) == 2:
                return False
            self.contexts.append(Context(item.slot, item.index_x,
                                         item.index_y, item.coefficients,
                                         item.double_bands))
            return True

        context = self.open_context
        if context is None:
            raise RuntimeError("figure item without an open context")
        context.release = max(context.release, item.band)
        if self.live == FIGURES:
            if context is self.contexts[0] and not context.released_work():
                context.release = context.bands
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
