from dataclasses import dataclass

from .fields import (SUBFIELD, HALF, SLOPE, SIDE_VERTICAL, SHAPE_RECT,
                     SHAPE_LOWER_LEFT, SHAPE_LOWER_RIGHT, SHAPE_UPPER_LEFT,
                     SHAPE_UPPER_RIGHT, Shot)


@dataclass(frozen=True)
class Slice:
    y: int
    height: int
    x_left: int
    x_right: int
    side_left: int
    side_right: int
    dose: int
    odd: bool
    slot: int = 0
    descending: bool = False


@dataclass(frozen=True)
class Piece:
    x: int
    y: int
    width: int
    height: int
    shape: int


def row_limit(band_slice, limit_w, limit_h):
    left = band_slice.side_left
    right = band_slice.side_right
    if left == SIDE_VERTICAL and right == SIDE_VERTICAL:
        return limit_h
    limit = min(limit_h, limit_w)
    if left == right:
        limit = min(limit, band_slice.x_right - band_slice.x_left)
    return limit


# a descending slice is cut from its top down, so its bottom row takes the
# rest, and its rows go top to bottom
def rows(band_slice, limit_w, limit_h):
    limit = row_limit(band_slice, limit_w, limit_h)
    if limit < 1:
        raise ValueError("row limit below one unit")
    if band_slice.descending:
        top = band_slice.height
        while top > 0:
            height = min(limit, top)
            yield top - height, height
            top -= height
        return
    bottom = 0
    while bottom < band_slice.height:
        height = min(limit, band_slice.height - bottom)
        yield bottom, height
        bottom += height


def cut(low, high, limit_w, odd):
    pieces = []
    if odd:
        while high > low:
            width = min(limit_w, high - low)
            pieces.append((high - width, width))
            high -= width
    else:
        while low < high:
            width = min(limit_w, high - low)
            pieces.append((low, width))
            low += width
    return pieces


def triangle_inside(x, leg):
    return x + leg > 0 and x < SUBFIELD


def fracture(band_slice, limit_w, limit_h):
    slope_left = SLOPE[band_slice.side_left]
    slope_right = SLOPE[band_slice.side_right]
    shots = []
    for offset, height in rows(band_slice, limit_w, limit_h):
        y = band_slice.y + offset
        a = band_slice.x_left + slope_left * offset
        a_top = a + slope_left * height
        c = band_slice.x_right + slope_right * offset
        c_top = c + slope_right * height

        left = None
        if slope_left == 1:
            left = Piece(a, y, height, height, SHAPE_LOWER_RIGHT)
        elif slope_left == -1:
            left = Piece(a - height, y, height, height, SHAPE_UPPER_RIGHT)
        right = None
        if slope_right == 1:
            right = Piece(c, y, height, height, SHAPE_UPPER_LEFT)
        elif slope_right == -1:
            right = Piece(c - height, y, height, height, SHAPE_LOWER_LEFT)
        if left is not None and not triangle_inside(left.x, height):
            left = None
        if right is not None and not triangle_inside(right.x, height):
            right = None

        low = max(a, a_top, 0)
        high = min(c, c_top, SUBFIELD)
        middle = [Piece(x, y, width, height, SHAPE_RECT)
                  for x, width in cut(low, high, limit_w, band_slice.odd)]

        if band_slice.odd:
            ordered = [right] + middle + [left]
        else:
            ordered = [left] + middle + [right]
        shots.extend(shot for shot in ordered if shot is not None)
    return shots


def split(piece):
    if piece.shape == SHAPE_RECT:
        return [piece]
    leg = piece.height
    low = max(piece.x, 0)
    high = min(piece.x + leg, SUBFIELD)
    if low == piece.x and high == piece.x + leg:
        return [piece]
    kept = high - low
    rest = leg - kept
    right_angle_right = piece.shape in (SHAPE_LOWER_RIGHT, SHAPE_UPPER_RIGHT)
    lower = piece.shape in (SHAPE_LOWER_LEFT, SHAPE_LOWER_RIGHT)
    if right_angle_right:
        acute_kept = low == piece.x
    else:
        acute_kept = high == piece.x + leg
    if acute_kept:
        y = piece.y if lower else piece.y + rest
        return [Piece(low, y, kept, kept, piece.shape)]
    if lower:
        return [Piece(low, piece.y, kept, rest, SHAPE_RECT),
                Piece(low, piece.y + rest, kept, kept, piece.shape)]
    return [Piece(low, piece.y + kept, kept, rest, SHAPE_RECT),
            Piece(low, piece.y, kept, kept, piece.shape)]


def local_shot(piece, dose):
    return Shot(piece.x - HALF, piece.y - HALF, piece.width, piece.height,
                piece.shape, dose)
