#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass

import numpy as np

REVISIONS = ("base", "eco", "metal_eco")
RADIUS = 2
WINDOW_WIDTH = 2 * RADIUS + 1
WINDOW_ROWS = 5
RIGHT_COLUMNS = WINDOW_WIDTH + 2
MAX_DISP = 2047

# line bound of the base revision's memories; the wide-line derivative passes its own
BASE_MAX_LINE = 2048


# stream records

@dataclass(frozen=True)
class Beat:
    left: int = 0
    right: int = 0
    disp: int = 0
    disp_valid: int = 0
    sof: int = 0
    eol: int = 0
    eof: int = 0
    config: int = 0


@dataclass(frozen=True)
class CoreReset:
    pass


@dataclass(frozen=True)
class OutputReset:
    pass


@dataclass(frozen=True)
class Idle:
    cycles: int


@dataclass(frozen=True)
class Result:
    sof: int
    eol: int
    eof: int
    valid: int
    cost: int
    disp: int


@dataclass(frozen=True)
class Cut:
    pass


# case file words

END_WORD = 0xF0000000


def encode_stimulus(record):
    if isinstance(record, Beat):
        return ((record.config & 1) << 27 | (record.sof & 1) << 26
                | (record.eol & 1) << 25 | (record.eof & 1) << 24
                | (record.disp_valid & 1) << 23 | (record.disp & 0x7F) << 16
                | (record.right & 0xFF) << 8 | (record.left & 0xFF))
    if isinstance(record, CoreReset):
        return 1 << 28
    if isinstance(record, OutputReset):
        return 2 << 28
    if isinstance(record, Idle):
        if not 0 < record.cycles <= 0xFFFF:
            raise ValueError(f"idle of {record.cycles} cycles")
        return 3 << 28 | record.cycles
    raise TypeError(record)


def decode_stimulus(word):
    kind = word >> 28
    if kind == 0:
        return Beat(left=word & 0xFF, right=(word >> 8) & 0xFF,
                    disp=(word >> 16) & 0x7F, disp_valid=(word >> 23) & 1,
                    eof=(word >> 24) & 1, eol=(word >> 25) & 1,
                    sof=(word >> 26) & 1, config=(word >> 27) & 1)
    if kind == 1:
        return CoreReset()
    if kind == 2:
        return OutputReset()
    if kind == 3:
        return Idle(word & 0xFFFF)
    if kind == 15:
        return None
    raise ValueError(f"stimulus word {word:08x}")


def encode_expected(record):
    if isinstance(record, Result):
        return ((record.sof & 1) << 22 | (record.eol & 1) << 21
                | (record.eof & 1) << 20 | (record.valid & 1) << 19
                | (record.cost & 0xFF) << 11 | (record.disp & 0x7FF))
    if isinstance(record, Cut):
        return 1 << 28
    raise TypeError(record)


def decode_expected(word):
    kind = word >> 28
    if kind == 0:
        return Result(sof=(word >> 22) & 1, eol=(word >> 21) & 1,
                      eof=(word >> 20) & 1, valid=(word >> 19) & 1,
                      cost=(word >> 11) & 0xFF, disp=word & 0x7FF)
    if kind == 1:
        return Cut()
    if kind == 15:
        return None
    raise ValueError(f"expected word {word:08x}")


def write_hex(path, words, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:08x}\n")
        handle.write(f"{END_WORD:08x}\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word >> 28 == 15:
                break
            words.append(word)
    return words


# configuration registers

def signed4(value):
    value &= 0xF
    return value - 16 if value >= 8 else value


class Config:
    def __init__(self):
        self.weight = [15 - (i >> 1) for i in range(32)]
        self.correction = list(range(16))
        self.ring_shift = [0, 0, 1, 2]
        self.truncation = 60
        self.threshold = 255
        self.fit_mode = 0
        self.invalid_code = 0

    def copy(self):
        other = Config.__new__(Config)
        other.weight = list(self.weight)
        other.correction = list(self.correction)
        other.ring_shift = list(self.ring_shift)
        other.truncation = self.truncation
        other.threshold = self.threshold
        other.fit_mode = self.fit_mode
        other.invalid_code = self.invalid_code
        return other

    def write(self, address, data):
        address &= 0x7F
        data &= 0xFF
        if address < 0x20:
            self.weight[address] = data & 0xF
        elif address < 0x30:
            self.correction[address - 0x20] = data & 0xF
        elif address == 0x30:
            self.ring_shift = [(data >> (2 * ring)) & 3 for ring in range(4)]
        elif address == 0x31:
            self.truncation = data
        elif address == 0x32:
            self.threshold = data
        elif address == 0x33:
            self.fit_mode = data & 1
        elif address == 0x34:
            self.invalid_code = data & 1


# window taps

def left_taps(left, revision):
    """Left taps as an array [dy + 2, dx + RADIUS, row, column]."""
    height, width = left.shape
    mode = "edge" if revision == "eco" else "constant"
    padded = np.pad(left.astype(np.int64), ((2, 2), (RADIUS, RADIUS)), mode=mode)
    taps = np.empty((WINDOW_ROWS, WINDOW_WIDTH, height, width), dtype=np.int64)
    for row in range(WINDOW_ROWS):
        for column in range(WINDOW_WIDTH):
            taps[row, column] = padded[row:row + height, column:column + width]
    return taps


def right_taps(right, disp, revision):
    """Right taps as an array [dy + 2, k, row, column]."""
    height, width = right.shape
    right = right.astype(np.int64)
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    taps = np.empty((WINDOW_ROWS, RIGHT_COLUMNS, height, width), dtype=np.int64)
    for k in range(RIGHT_COLUMNS):
        q = columns - disp.astype(np.int64) - RADIUS - 1 + k
        inside_column = (q >= 0) & (q < width)
        source_column = np.clip(q, 0, width - 1)
        for row in range(WINDOW_ROWS):
            source_row = rows + row - 2
            inside = (source_row >= 0) & (source_row < height) & inside_column
            source_row = np.clip(source_row, 0, height - 1)
            source_row = np.broadcast_to(source_row, (height, width))
            if revision == "eco":
                taps[row, k] = right[source_row, source_column]
            else:
                taps[row, k] = np.where(inside, right[source_row, source_column], 0)
    return taps


# refinement

def fit_offset(cost_minus, cost_center, cost_plus, fit_mode):
    cost_minus = np.asarray(cost_minus, dtype=np.int64)
    cost_center = np.asarray(cost_center, dtype=np.int64)
    cost_plus = np.asarray(cost_plus, dtype=np.int64)
    a = cost_minus - cost_center
    b = cost_plus - cost_center
    numerator = 16 * (a - b)
    if fit_mode:
        denominator = 2 * np.maximum(a, b)
    else:
        denominator = 2 * (a + b)
    positive = denominator > 0
    safe = np.where(positive, denominator, 1)
    q = (2 * np.abs(numerator) + safe) // (2 * safe)
    offset = np.where(numerator >= 0, np.minimum(q, 7), -np.minimum(q, 8))
    return np.where(positive, offset, 0)


def output_disparity(disp, correction):
    return np.clip(16 * np.asarray(disp, dtype=np.int64) + correction, 0, MAX_DISP)


def normalized_cost(cost_center, weight_sum):
    cost_center = np.asarray(cost_center, dtype=np.int64)
    weight_sum = np.asarray(weight_sum, dtype=np.int64)
    return np.where(weight_sum > 0, cost_center // np.maximum(weight_sum, 1), 255)


def refine(left, right, disp, disp_valid, config, revision):
    """Refine one frame, returning every intermediate field as an array."""
    if revision not in REVISIONS:
        raise ValueError(revision)
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    disp = np.asarray(disp, dtype=np.int64)
    disp_valid = np.asarray(disp_valid, dtype=np.int64)
    height, width = left.shape

    left_window = left_taps(left, revision)
    right_window = right_taps(right, disp, revision)
    weight_table = np.array(config.weight, dtype=np.int64)
    truncation = config.truncation

    # weighted sums
    costs = {e: np.zeros((height, width), dtype=np.int64) for e in (-1, 0, 1)}
    weight_sum = np.zeros((height, width), dtype=np.int64)
    for row in range(WINDOW_ROWS):
        for column in range(WINDOW_WIDTH):
            dy = row - 2
            dx = column - RADIUS
            tap = left_window[row, column]
            index = np.abs(tap - left) >> 3
            ring = max(abs(dx), abs(dy))
            weight = weight_table[index] >> config.ring_shift[ring]
            weight_sum += weight
            for e in (-1, 0, 1):
                k = dx + RADIUS + 1 - e
                difference = np.minimum(np.abs(tap - right_window[row, k]), truncation)
                costs[e] += weight * difference

    ncost = normalized_cost(costs[0], weight_sum)
    offset = fit_offset(costs[-1], costs[0], costs[1], config.fit_mode)
    table = np.array([signed4(value) for value in config.correction], dtype=np.int64)
    correction = table[offset & 15]
    out_disp = output_disparity(disp, correction)

    # valid bit
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    if revision == "eco":
        inside = np.ones((height, width), dtype=bool)
    else:
        inside = ((rows >= 2) & (rows <= height - 3)
                  & (columns >= RADIUS) & (columns <= width - 1 - RADIUS)
                  & (columns - disp - RADIUS - 1 >= 0)
                  & (columns - disp + RADIUS + 1 <= width - 1))
    winner = (costs[0] <= costs[-1]) & (costs[0] <= costs[1])
    valid = (disp_valid == 1) & inside & winner & (ncost <= config.threshold)

    # invalid code, metal_eco revision only
    result_disp = out_disp
    result_cost = ncost
    if revision == "metal_eco" and config.invalid_code:
        result_disp = np.where(valid, out_disp, 0)
        result_cost = np.where(valid, ncost, 255)

    return {
        "cost_minus": costs[-1], "cost_center": costs[0], "cost_plus": costs[1],
        "weight_sum": weight_sum, "ncost": ncost, "offset": offset,
        "correction": correction, "out_disp": out_disp, "inside": inside,
        "winner": winner, "valid": valid.astype(np.int64),
        "result_disp": result_disp, "result_cost": result_cost,
    }


# frame assembly

class Frame:
    def __init__(self, config, max_line=BASE_MAX_LINE):
        self.config = config
        self.max_line = max_line
        self.rows = []
        self.line = []
        self.width = None
        self.output_cut = False
        self.marked = False

    def add(self, beat):
        if beat.sof and (self.rows or self.line):
            raise ValueError("second in_sof inside a frame")
        self.line.append((beat.left, beat.right, beat.disp, beat.disp_valid))
        if len(self.line) > self.max_line:
            raise ValueError(f"line longer than the bound of {self.max_line} pixels")
        if beat.eof and not beat.eol:
            raise ValueError("in_eof without in_eol")
        if beat.eol:
            if self.width is None:
                self.width = len(self.line)
            elif len(self.line) != self.width:
                raise ValueError(f"line of {len(self.line)} pixels in a frame of {self.width}")
            self.rows.append(self.line)
            self.line = []

    def arrays(self, rows):
        data = np.array(rows, dtype=np.int64)
        return data[..., 0], data[..., 1], data[..., 2], data[..., 3]

    def results(self, revision, count=None, trace=None):
        rows = self.rows
        if self.line:
            rows = rows + [self.line + [(0, 0, 0, 0)] * (self.width - len(self.line))]
        left, right, disp, disp_valid = self.arrays(rows)
        fields = refine(left, right, disp, disp_valid, self.config, revision)
        height, width = left.shape
        total = height * width if count is None else count
        if trace is not None:
            trace.append((self.config, fields, total))
        records = []
        for position in range(total):
            y, x = divmod(position, width)
            records.append(Result(
                sof=int(position == 0), eol=int(x == width - 1),
                eof=int(y == height - 1 and x == width - 1),
                valid=int(fields["valid"][y, x]), cost=int(fields["result_cost"][y, x]),
                disp=int(fields["result_disp"][y, x])))
        return records

    def complete_prefix(self):
        """Pixels whose windows were complete, counted in raster order."""
        if self.width is None:
            return 0
        if self.line:
            last_row, last_column = len(self.rows), len(self.line) - 1
        else:
            last_row, last_column = len(self.rows) - 1, self.width - 1
        count = 0
        for c in range(max(0, last_row - 1)):
            for x in range(self.width):
                disp = self.rows[c][x][2]
                needed = min(x + RADIUS + (1 if disp == 0 else 0), self.width - 1)
                if c + 2 < last_row or needed <= last_column:
                    count += 1
                else:
                    return count
        return count


def run(records, revision="base", trace=None, max_line=BASE_MAX_LINE):
    """Expected output records for a list of stimulus records.

    With a trace list, every refined frame appends its configuration, its
    fields and the number of results that it delivers. A line longer than
    max_line has no specified outcome and raises ValueError.
    """
    if revision not in REVISIONS:
        raise ValueError(revision)
    config = Config()
    frame = None
    finished = None
    expected = []
    for record in records:
        if isinstance(record, Beat):
            if record.config:
                if frame is None:
                    config.write(record.disp, record.left)
                continue
            if frame is None:
                if not record.sof:
                    continue
                frame = Frame(config.copy(), max_line)
                finished = None
            frame.add(record)
            if record.eof:
                expected.extend(frame.results(revision, trace=trace))
                if frame.output_cut:
                    expected.append(Cut())
                    frame.marked = True
                finished = frame
                frame = None
        elif isinstance(record, CoreReset):
            if frame is not None:
                count = frame.complete_prefix()
                if count:
                    expected.extend(frame.results(revision, count, trace))
                    expected.append(Cut())
            elif finished is not None and not finished.marked:
                expected.append(Cut())
            frame = None
            finished = None
            config = Config()
        elif isinstance(record, OutputReset):
            if frame is not None:
                frame.output_cut = True
            elif finished is not None and not finished.marked:
                expected.append(Cut())
                finished.marked = True
        elif isinstance(record, Idle):
            continue
        else:
            raise TypeError(record)
    return expected


def main():
    parser = argparse.ArgumentParser(description="expected results of a stimulus file")
    parser.add_argument("stimulus")
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    parser.add_argument("--max-line", type=int, default=BASE_MAX_LINE,
                        help="line bound of the design's memories, in pixels")
    parser.add_argument("--output", help="expected file to write, else standard output")
    args = parser.parse_args()

    records = [decode_stimulus(word) for word in read_hex(args.stimulus)]
    words = [encode_expected(record) for record in run(records, args.revision, max_line=args.max_line)]
    if args.output:
        write_hex(args.output, words, f"expected results of {args.stimulus}, {args.revision} revision")
    else:
        for word in words:
            sys.stdout.write(f"{word:08x}\n")


if __name__ == "__main__":
    main()
