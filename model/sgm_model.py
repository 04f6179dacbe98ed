import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

COLUMNS = 256
ROWS = 128
LINE_CYCLES = 516
FRAME_CYCLES = 66556
MAX_COST = 24
MAX_PATH = 63


def package_disparities():
    package = Path(__file__).resolve().parent.parent / "rtl" / "pair" / "sgm_pkg.sv"
    match = re.search(r"DISPARITIES\s*=\s*(\d+)", package.read_text())
    return int(match.group(1))


@dataclass
class PartitionConfig:
    p1: int = 4
    p2: int = 24
    uniqueness: int = 4
    threshold: int = 64
    disparities: int = 32


# pixel input

@dataclass
class Frame:
    start: int
    left: np.ndarray = field(default_factory=lambda: np.zeros((ROWS, COLUMNS), np.uint8))
    right: np.ndarray = field(default_factory=lambda: np.zeros((ROWS, COLUMNS), np.uint8))
    row_ends: list = field(default_factory=list)
    cut: bool = False
    end: int = 0
    errors: int = 0


def clean_frame(start, left, right):
    frame = Frame(start, np.asarray(left, np.uint8), np.asarray(right, np.uint8))
    frame.row_ends = [start + LINE_CYCLES * row + 2 * (COLUMNS - 1) for row in range(ROWS)]
    frame.end = frame.row_ends[-1]
    return frame


class PairInput:
    # events must arrive in cycle order

    def __init__(self):
        self.enabled = False
        self.started = False
        self.frame = None
        self.frames = []
        self.row = 0
        self.column = 0
        self.last_accepted = None
        self.pending_errors = 0

    def count_error(self):
        self.pending_errors += 1

    def close_frame(self, cycle, cut):
        frame = self.frame
        frame.cut = cut
        frame.end = cycle
        frame.errors = min(255, self.pending_errors)
        # a frame cut in row 0 sends no word, so its errors go to the next
        if not (cut and not frame.row_ends):
            self.pending_errors = 0
        self.frames.append(frame)
        self.frame = None

    def end_row(self, cycle):
        self.frame.row_ends.append(cycle)
        if self.row == ROWS - 1:
            self.close_frame(cycle, False)

    def enable(self, cycle):
        if not self.enabled:
            self.enabled = True
            self.started = False

    def disable(self, cycle):
        if self.enabled and self.frame is not None:
            self.close_frame(cycle, True)
        self.pending_errors = 0
        self.enabled = False
        self.started = False

    def offer(self, cycle, sof, sol, left, right):
        if not self.enabled:
            return
        if not self.started and not sof:
            return
        if self.last_accepted is not None and cycle == self.last_accepted + 1:
            self.count_error()
            return

        if sof:
            if self.frame is not None:
                if self.row_in_progress():
                    self.count_error()
                self.close_frame(cycle, True)
            self.started = True
            self.frame = Frame(cycle)
            self.row = 0
            self.column = 0
        elif sol:
            # a short row cuts the frame, pairs up to the next sof are ignored
            if self.frame is not None and self.row_in_progress():
                self.count_error()
                self.close_frame(cycle, True)
                self.started = False
                return
            self.row += 1
            self.column = 0
        else:
            self.column += 1

        if self.row >= ROWS or self.column >= COLUMNS or self.frame is None:
            self.count_error()
            return
        self.last_accepted = cycle
        self.frame.left[self.row, self.column] = left
        self.frame.right[self.row, self.column] = right
        if self.column == COLUMNS - 1:
            self.end_row(cycle)

    def row_in_progress(self):
        return self.row < ROWS and len(self.frame.row_ends) == self.row


# census and cost

CENSUS_OFFSETS = [(dy, dx) for dy in range(-2, 3) for dx in range(-2, 3) if (dy, dx) != (0, 0)]


def census(image):
    image = np.asarray(image, np.int16)
    signature = np.zeros(image.shape, np.uint32)
    rows, columns = image.shape
    centre = image[2:rows - 2, 2:columns - 2]
    for bit, (dy, dx) in enumerate(CENSUS_OFFSETS):
        neighbour = image[2 + dy:rows - 2 + dy, 2 + dx:columns - 2 + dx]
        signature[2:rows - 2, 2:columns - 2] |= (neighbour < centre).astype(np.uint32) << bit
    return signature


def costs(left_signature, right_signature, disparities):
    rows = left_signature.shape[0]
    cost = np.full((rows, COLUMNS, disparities), MAX_COST, np.int16)
    for d in range(disparities):
        left = left_signature[:, 2 + d:COLUMNS - 2]
        right = right_signature[:, 2:COLUMNS - 2 - d]
        cost[:, 2 + d:COLUMNS - 2, d] = np.bitwise_count(left ^ right)
    return cost


# path aggregation

def path_step(previous, cost, p1, p2):
    previous = np.asarray(previous, np.int32)
    least = previous.min(axis=-1, keepdims=True)
    best = np.minimum(previous, least + p2)
    best[..., 1:] = np.minimum(best[..., 1:], previous[..., :-1] + p1)
    best[..., :-1] = np.minimum(best[..., :-1], previous[..., 1:] + p1)
    return np.minimum(MAX_PATH, cost + best - least)


def aggregate_l2r(cost, p1, p2):
    path = np.zeros(cost.shape, np.int32)
    path[:, 2] = cost[:, 2]
    for x in range(3, COLUMNS - 2):
        path[:, x] = path_step(path[:, x - 1], cost[:, x], p1, p2)
    return path


def aggregate_t2b(cost, valid_rows, p1, p2):
    path = np.zeros(cost.shape, np.int32)
    for y in range(cost.shape[0]):
        if not valid_rows[y]:
            continue
        if y > 0 and valid_rows[y - 1]:
            path[y] = path_step(path[y - 1], cost[y], p1, p2)
        else:
            path[y] = cost[y]
    return path


# winner and sub-pixel

def subpixel(a, b, c):
    n = a - c
    m = a + c - 2 * b
    if m == 0:
        return 0
    magnitude = (8 * abs(n) + m // 2) // m
    fraction = magnitude if n >= 0 else -magnitude
    return max(-8, min(8, fraction))


def select_winner(total, uniqueness):
    total = np.asarray(total, np.int32)
    disparities = total.shape[-1]
    best = total.argmin(axis=-1)
    least = np.take_along_axis(total, best[..., None], axis=-1)[..., 0]

    lanes = np.arange(disparities)
    near = np.abs(lanes - best[..., None]) <= 1
    outside = np.where(near, np.iinfo(np.int32).max, total).min(axis=-1)
    unique = (outside == np.iinfo(np.int32).max) | (outside - least >= uniqueness)

    inner = np.clip(best, 1, disparities - 2)
    a = np.take_along_axis(total, (inner - 1)[..., None], axis=-1)[..., 0]
    c = np.take_along_axis(total, (inner + 1)[..., None], axis=-1)[..., 0]
    n = a - c
    m = a + c - 2 * least
    safe = np.where(m == 0, 1, m)
    magnitude = (8 * np.abs(n) + m // 2) // safe
    fraction = np.clip(np.where(n >= 0, magnitude, -magnitude), -8, 8)
    edge = (best == 0) | (best == disparities - 1) | (m == 0)
    fraction = np.where(edge, 0, fraction)
    return 16 * best + fraction, unique


# stripe picker

@dataclass
class Point:
    row: int
    valid: bool
    disparity: int = 0
    column: int = 0


def valid_centre_rows():
    valid = np.zeros(ROWS, bool)
    valid[2:ROWS - 2] = True
    return valid


def pick(left, valid_rows, disparity, unique, threshold):
    points = []
    for cy in range(ROWS):
        if not valid_rows[cy]:
            points.append(Point(cy, False))
            continue
        row = left[cy, 2:COLUMNS - 2].astype(np.int32)
        cx = 2 + int(row.argmax())
        if row[cx - 2] > threshold and unique[cy, cx]:
            points.append(Point(cy, True, int(disparity[cy, cx]), cx))
        else:
            points.append(Point(cy, False))
    return points


def match_frame(left, right, config):
    valid_rows = valid_centre_rows()
    cost = costs(census(left), census(right), config.disparities)
    total = aggregate_l2r(cost, config.p1, config.p2) + aggregate_t2b(cost, valid_rows, config.p1, config.p2)
    disparity, unique = select_winner(total, config.uniqueness)
    return pick(left, valid_rows, disparity, unique, config.threshold)


# result words

def point_word(pair, point):
    word = (0 << 38) | (pair << 36)
    if point.valid:
        word |= (1 << 35) | (point.row << 28) | (point.disparity << 19) | (point.column << 11)
    else:
        word |= point.row << 28
    return word


def end_word(pair, cut, count, errors):
    return (1 << 38) | (pair << 36) | (int(cut) << 35) | (count << 27) | (min(255, errors) << 19)


def bist_word(pair, fails):
    value = 0
    for macro, failed in enumerate(fails):
        value |= int(bool(failed)) << (31 + macro)
    return (2 << 38) | (pair << 36) | (1 << 35) | value


def decode_word(word):
    kind = word >> 38
    pair = (word >> 36) & 3
    if kind == 0:
        return dict(kind=0, pair=pair, valid=(word >> 35) & 1, row=(word >> 28) & 0x7F,
                    disparity=(word >> 19) & 0x1FF, column=(word >> 11) & 0xFF)
    if kind == 1:
        return dict(kind=1, pair=pair, cut=(word >> 35) & 1, count=(word >> 27) & 0xFF,
                    errors=(word >> 19) & 0xFF)
    return dict(kind=kind, pair=pair, fails=[(word >> (31 + m)) & 1 for m in range(4)])


@dataclass
class Result:
    cycle: int
    word: int


def frame_results(pair, frame, config):
    # each word carries the input cycle of the row end that releases it
    points = match_frame(frame.left, frame.right, config)
    results = []
    for ended, cycle in enumerate(frame.row_ends):
        if ended < 2:
            rows = [ended]
        elif ended == ROWS - 1:
            rows = [ROWS - 3, ROWS - 2, ROWS - 1]
        elif ended >= 4:
            rows = [ended - 2]
        else:
            rows = []
        results.extend(Result(cycle, point_word(pair, points[row])) for row in rows)
    count = len(results)
    # a cut frame that sent no word never started at the top
    if count or not frame.cut:
        results.append(Result(frame.end, end_word(pair, frame.cut, count, frame.errors)))
    return results
