from dataclasses import dataclass

SUBFIELD = 64000
BAND = 4000
BANDS = 16
DOUBLE_BAND = 2 * BAND
FIGURES = 128
SLOTS = 64
MAX_SHOT = 4000
HALF = SUBFIELD // 2

KIND_TRAPEZOID = 0
KIND_HEADER = 1
KIND_COEFF = 2
KIND_RESERVED = 3

SIDE_VERTICAL = 0
SIDE_EAST = 1
SIDE_WEST = 2
SIDE_INVALID = 3

SLOPE = {SIDE_VERTICAL: 0, SIDE_EAST: 1, SIDE_WEST: -1}

SHAPE_RECT = 0
SHAPE_LOWER_LEFT = 4
SHAPE_LOWER_RIGHT = 5
SHAPE_UPPER_LEFT = 6
SHAPE_UPPER_RIGHT = 7

RING_BITS = 960
DOUBLE_BANDS_BIT = 888
STATUS_LSB = 889
CODE_MIN = -(1 << 19)
CODE_MAX = (1 << 19) - 1
COUNTER_MAX = 0xFFFF


def band_height(double_bands):
    return DOUBLE_BAND if double_bands else BAND


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value & ((1 << width) - 1)


@dataclass(frozen=True)
class Record:
    kind: int
    data: int
    last: bool = False


@dataclass(frozen=True)
class Trapezoid:
    y_bottom: int
    y_top: int
    x_left: int
    x_right: int
    side_left: int = SIDE_VERTICAL
    side_right: int = SIDE_VERTICAL
    dose: int = 0

    def pack(self):
        return (unsigned(self.y_bottom, 24)
                | unsigned(self.y_top, 24) << 24
                | unsigned(self.x_left, 24) << 48
                | unsigned(self.x_right, 24) << 72
                | unsigned(self.side_left, 2) << 96
                | unsigned(self.side_right, 2) << 98
                | unsigned(self.dose, 5) << 100)

    @classmethod
    def unpack(cls, data):
        return cls(field(data, 0, 24), field(data, 24, 24),
                   field(data, 48, 24), field(data, 72, 24),
                   field(data, 96, 2), field(data, 98, 2),
                   field(data, 100, 5))

    def record(self, last=False):
        return Record(KIND_TRAPEZOID, self.pack(), last)


@dataclass(frozen=True)
class Coefficients:
    ax0: int = 0
    ax1: int = 0
    ax2: int = 0
    ax3: int = 0
    ay0: int = 0
    ay1: int = 0
    ay2: int = 0
    ay3: int = 0

    def terms(self):
        return (self.ax0, self.ax1, self.ax2, self.ax3,
                self.ay0, self.ay1, self.ay2, self.ay3)

    def pack(self):
        word = 0
        for index, term in enumerate(self.terms()):
            word |= unsigned(term, 16) << (16 * index)
        return word

    @classmethod
    def unpack(cls, data):
        return cls(*(signed(field(data, 16 * index, 16), 16)
                     for index in range(8)))


def header_record(index_x, index_y, last=False, reserved=0):
    data = unsigned(index_x, 8) | unsigned(index_y, 8) << 8 | reserved << 16
    return Record(KIND_HEADER, data, last)


def coeff_record(coefficients, last=False):
    return Record(KIND_COEFF, coefficients.pack(), last)


def coeff_word(coefficients, index_x, index_y):
    return coefficients.pack() | index_x << 128 | index_y << 136


@dataclass(frozen=True)
class Shot:
    x: int
    y: int
    width: int
    height: int
    shape: int
    dose: int

    def pack(self):
        return (unsigned(self.x, 16)
                | unsigned(self.y, 16) << 16
                | unsigned(self.width, 12) << 32
                | unsigned(self.height, 12) << 44
                | unsigned(self.shape, 3) << 56
                | unsigned(self.dose, 5) << 59)


@dataclass(frozen=True)
class OutShot:
    x_code: int
    y_code: int
    width: int
    height: int
    shape: int
    settle: int
    exposure: int
    first: bool
    last: bool
    tag: int

    def pack(self):
        return (unsigned(self.x_code, 20)
                | unsigned(self.y_code, 20) << 20
                | unsigned(self.width, 12) << 40
                | unsigned(self.height, 12) << 52
                | unsigned(self.shape, 3) << 64
                | unsigned(self.settle, 12) << 67
                | unsigned(self.exposure, 12) << 79
                | int(self.first) << 91
                | int(self.last) << 92
                | unsigned(self.tag, 3) << 93)

    @classmethod
    def unpack(cls, data):
        return cls(signed(field(data, 0, 20), 20),
                   signed(field(data, 20, 20), 20),
                   field(data, 40, 12), field(data, 52, 12),
                   field(data, 64, 3), field(data, 67, 12),
                   field(data, 79, 12), bool(field(data, 91, 1)),
                   bool(field(data, 92, 1)), field(data, 93, 3))


@dataclass(frozen=True)
class Tables:
    settle: tuple
    exposure: tuple
    main: tuple
    limit_w: int = MAX_SHOT
    limit_h: int = MAX_SHOT
    double_bands: bool = False

    def __post_init__(self):
        if len(self.settle) != 32 or len(self.exposure) != 32:
            raise ValueError("settle and exposure tables have 32 entries")
        if len(self.main) != 8:
            raise ValueError("the main-deflector table has 8 entries")

    def ring_word(self):
        word = 0
        for index, value in enumerate(self.settle):
            word |= unsigned(value, 12) << (12 * index)
        for index, value in enumerate(self.exposure):
            word |= unsigned(value, 12) << (384 + 12 * index)
        for index, value in enumerate(self.main):
            word |= unsigned(value, 12) << (768 + 12 * index)
        word |= unsigned(self.limit_w, 12) << 864
        word |= unsigned(self.limit_h, 12) << 876
        word |= int(self.double_bands) << DOUBLE_BANDS_BIT
        return word

    @classmethod
    def from_ring_word(cls, word):
        return cls(tuple(field(word, 12 * i, 12) for i in range(32)),
                   tuple(field(word, 384 + 12 * i, 12) for i in range(32)),
                   tuple(field(word, 768 + 12 * i, 12) for i in range(8)),
                   field(word, 864, 12), field(word, 876, 12),
                   bool(field(word, DOUBLE_BANDS_BIT, 1)))


@dataclass(frozen=True)
class Status:
    record_errors: int = 0
    dropped_records: int = 0
    extra_sweeps: int = 0
    subfields_done: int = 0
    limit_clamped: bool = False
    shift_refused: bool = False

    def ring_bits(self):
        return (self.record_errors << STATUS_LSB
                | self.dropped_records << (STATUS_LSB + 16)
                | self.extra_sweeps << (STATUS_LSB + 32)
                | self.subfields_done << (STATUS_LSB + 48)
                | int(self.limit_clamped) << (STATUS_LSB + 64)
                | int(self.shift_refused) << (STATUS_LSB + 65))
