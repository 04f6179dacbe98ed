import heapq
import itertools
from dataclasses import dataclass, field

from sgm_model import ROWS, decode_word

PAIRS = 4
RAILS = 2
PACKET_WORDS = 1029
ABSENT_POINT = 0x80008000
RESERVED = 0x8000
HEADER_MARK = 0xA5
ABORT_MARK = 0xDEAD0000

NONE = 0
RUNNING_SURFACE = 1
GAUGE_FACE = 2


def sat16(value):
    return max(-32767, min(32767, value))


def trunc_divide(total, count):
    quotient = abs(total) // count
    return quotient if total >= 0 else -quotient


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class Calibration:
    rc: int = 0
    lat: int = 0
    cos: int = 0x4000
    sin: int = 0
    ty: int = 0
    tz: int = 0


@dataclass
class Rail:
    rsmin: int = 0
    rsmax: int = 0
    gfmin: int = 0
    gfmax: int = 0
    y0: int = 0
    z0: int = 0
    shift: int = 0


@dataclass
class TopConfig:
    calibration: list
    rails: list
    range_table: list
    template: list
    window: int = 60000
    min_points: int = 8


# triangulation

def triangulate(disparity, row, calibration, range_table):
    z_range = range_table[disparity]
    scale = (z_range * calibration.lat) >> 16
    lateral = sat16((row - calibration.rc) * scale)
    y = sat16(((calibration.cos * lateral - calibration.sin * z_range) >> 14) + calibration.ty)
    z = sat16(((calibration.sin * lateral + calibration.cos * z_range) >> 14) + calibration.tz)
    return y, z


# registration

def classify(y, z, rail, index_base, template):
    if rail.rsmin <= y <= rail.rsmax:
        index = max(0, min(255, (y - rail.y0) >> rail.shift))
        return RUNNING_SURFACE, z - signed16(template[index_base + index] >> 16)
    if rail.gfmin <= z <= rail.gfmax:
        index = max(0, min(255, (z - rail.z0) >> rail.shift))
        return GAUGE_FACE, y - signed16(template[index_base + index])
    return NONE, 0


@dataclass
class FrameEntry:
    pair: int
    index: int
    start: int
    end: int
    points: list
    count: int


@dataclass
class FrameSet:
    number: int
    bank: int
    opened: int
    frames: dict = field(default_factory=dict)
    closed: int = None
    drained: int = None
    freed: int = None
    discarded: bool = False
    aborted: int = None


def set_points(frame_set, config):
    points = {}
    for pair, entry in frame_set.frames.items():
        rail = pair // 2
        for word in entry.points[:entry.count]:
            fields = decode_word(word)
            if not fields["valid"]:
                continue
            y, z = triangulate(fields["disparity"], fields["row"], config.calibration[pair], config.range_table)
            kind, residual = classify(y, z, config.rails[rail], rail * 256, config.template)
            points[(pair, fields["row"])] = (y, z, kind, residual)
    return points


def fit(points, config):
    offsets = {}
    for rail in range(RAILS):
        for kind in (RUNNING_SURFACE, GAUGE_FACE):
            residuals = [value[3] for (pair, row), value in points.items() if pair // 2 == rail and value[2] == kind]
            count = len(residuals)
            valid = count >= config.min_points and count > 0
            offsets[(rail, kind)] = (trunc_divide(sum(residuals), count) if valid else None, count, sum(residuals))
    return offsets


def packet(frame_set, config):
    points = set_points(frame_set, config)
    offsets = fit(points, config)

    present = 0
    for pair in frame_set.frames:
        present |= 1 << pair
    fit_valid = 0
    for rail in range(RAILS):
        for position, kind in enumerate((RUNNING_SURFACE, GAUGE_FACE)):
            if offsets[(rail, kind)][0] is not None:
                fit_valid |= 1 << (2 * rail + position)
    words = [(HEADER_MARK << 24) | ((frame_set.number & 0xFF) << 16) | (present << 12) | (fit_valid << 8)]

    wear = {key: 0 for key in offsets}
    for pair in range(PAIRS):
        rail = pair // 2
        for row in range(ROWS):
            if (pair, row) not in points:
                words += [ABSENT_POINT, RESERVED]
                continue
            y, z, kind, residual = points[(pair, row)]
            words.append(((z & 0xFFFF) << 16) | (y & 0xFFFF))
            if kind == NONE:
                words.append(RESERVED)
                continue
            offset = offsets[(rail, kind)][0]
            if offset is None:
                words.append((kind << 30) | (1 << 29) | RESERVED)
                continue
            deviation = sat16(residual - offset)
            wear[(rail, kind)] = max(wear[(rail, kind)], -deviation)
            words.append((kind << 30) | (deviation & 0xFFFF))

    for rail in range(RAILS):
        offset_word = 0
        wear_word = 0
        for kind, position in ((RUNNING_SURFACE, 16), (GAUGE_FACE, 0)):
            offset = offsets[(rail, kind)][0]
            if offset is None:
                offset_word |= RESERVED << position
                wear_word |= RESERVED << position
                continue
            offset_word |= (sat16(offset) & 0xFFFF) << position
            wear_word |= wear[(rail, kind)] << position
        words += [offset_word, wear_word]
    assert len(words) == PACKET_WORDS
    return words


def abort_word(sent):
    return ABORT_MARK + (sent & 0xFFFF)


# frame sets

class SetTracker:
    def __init__(self, window, drain_cycles, stalled=()):
        self.window = window
        self.stalled = set(stalled)
        self.drain_cycles = drain_cycles
        self.sets = []
        self.banks = [None, None]
        self.enabled = set(range(PAIRS))
        self.dropped = [0] * PAIRS
        self.ended = set()
        self.stream_free = 0

    def filling(self):
        return [frame_set for frame_set in self.sets if frame_set.closed is None]

    def start(self, time, entry):
        for bank, frame_set in enumerate(self.banks):
            if frame_set is not None and frame_set.freed is not None:
                if frame_set.freed <= time:
                    self.banks[bank] = None

        filling = self.filling()
        if filling:
            newest = max(filling, key=lambda frame_set: frame_set.opened)
            if entry.pair not in newest.frames:
                if time - newest.opened < self.window:
                    newest.frames[entry.pair] = entry
                    return newest
        for bank in range(2):
            if self.banks[bank] is None:
                frame_set = FrameSet(len(self.sets), bank, time)
                frame_set.frames[entry.pair] = entry
                self.banks[bank] = frame_set
                self.sets.append(frame_set)
                return frame_set
        self.dropped[entry.pair] += 1
        return None

    def try_close(self, time):
        for frame_set in self.filling():
            ended = all(id(entry) in self.ended for entry in frame_set.frames.values())
            expired = time >= frame_set.opened + self.window
            complete = self.enabled <= set(frame_set.frames)
            if ended and (expired or complete):
                frame_set.closed = time
                frame_set.drained = max(time, self.stream_free)
                frame_set.freed = frame_set.drained + self.drain_cycles
                if frame_set.number in self.stalled:
                    frame_set.freed = float("inf")
                self.stream_free = frame_set.freed

    def bist(self, time, sent):
        self.enabled.clear()
        for bank, frame_set in enumerate(self.banks):
            if frame_set is None:
                continue
            if frame_set.closed is None:
                frame_set.discarded = True
            elif frame_set.freed > time:
                if frame_set.drained > time:
                    raise ValueError(f"set {frame_set.number} waits for the stream when BIST starts")
                frame_set.aborted = sent
            frame_set.closed = frame_set.closed if frame_set.closed is not None else time
            frame_set.freed = time
            self.banks[bank] = None
        self.stream_free = time


def compose(frames, window, drain_cycles, controls=(), stalled=()):
    # start is the arrival of the row 0 word (None when it never comes) and end that
    # of the end-of-profile word; a stalled set keeps its bank until BIST aborts it
    tracker = SetTracker(window, drain_cycles, stalled)
    events = []
    for serial, entry in enumerate(frames):
        if entry.start is not None:
            events.append((entry.start, 1, serial, "start", entry))
        events.append((entry.end, 0, serial, "end", entry))
    for serial, (time, action, argument) in enumerate(controls):
        events.append((time, 2, serial, action, argument))
    heapq.heapify(events)
    serials = itertools.count(len(frames) + len(controls))

    joined = set()
    while events:
        time, _, _, action, item = heapq.heappop(events)
        if action == "start":
            frame_set = tracker.start(time, item)
            if frame_set is not None:
                joined.add(id(item))
                if len(frame_set.frames) == 1:
                    heapq.heappush(events, (time + window, 3, next(serials), "expiry", frame_set))
        elif action == "end":
            if id(item) in joined:
                tracker.ended.add(id(item))
        elif action == "expiry":
            pass
        elif action == "disable":
            tracker.enabled.discard(item)
        elif action == "enable":
            tracker.enabled.add(item)
        elif action == "bist":
            tracker.bist(time, item)
        tracker.try_close(time)

    # headers are numbered in stream order, and a set discarded before its header takes no number
    headers = sorted((frame_set for frame_set in tracker.sets if not frame_set.discarded and frame_set.drained is not None),
                     key=lambda frame_set: frame_set.drained)
    for number, frame_set in enumerate(headers):
        frame_set.number = number
    for frame_set in tracker.sets:
        if frame_set.discarded:
            frame_set.number = None
    return tracker
