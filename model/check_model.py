#!/usr/bin/env python3
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dru_model as m  # noqa: E402

failures = []


def check(name, got, want):
    if got != want:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {want}")
    else:
        print(f"pass {name}")


def flat_frame(width=16, height=5, value=100, disp=5):
    left = np.full((height, width), value)
    return left, left.copy(), np.full((height, width), disp), np.ones((height, width), dtype=int)


def frame_beats(left, right, disp, disp_valid, stop=None):
    height, width = left.shape
    beats = []
    for y in range(height):
        for x in range(width):
            if stop is not None and (y, x) > stop:
                return beats
            beats.append(m.Beat(left=int(left[y, x]), right=int(right[y, x]),
                                disp=int(disp[y, x]), disp_valid=int(disp_valid[y, x]),
                                sof=int(y == 0 and x == 0), eol=int(x == width - 1),
                                eof=int(y == height - 1 and x == width - 1)))
    return beats


def config_beat(address, data):
    return m.Beat(config=1, disp=address, left=data)


# subpixel fit
check("DR-1 costs 3000 1000 1000 parabola", int(m.fit_offset(3000, 1000, 1000, 0)), 7)
check("costs 1000 1000 3000 parabola", int(m.fit_offset(1000, 1000, 3000, 0)), -8)
check("half rounds away from zero, positive", int(m.fit_offset(121, 100, 111, 0)), 3)
check("half rounds away from zero, negative", int(m.fit_offset(111, 100, 121, 0)), -3)
check("parabola 1000 400 700", int(m.fit_offset(1000, 400, 700, 0)), 3)
check("equiangular 1000 400 700", int(m.fit_offset(1000, 400, 700, 1)), 4)
check("equiangular 700 400 1000", int(m.fit_offset(700, 400, 1000, 1)), -4)
check("equiangular 3000 1000 1000", int(m.fit_offset(3000, 1000, 1000, 1)), 7)
check("flat costs", int(m.fit_offset(500, 500, 500, 0)), 0)
check("negative denominator", int(m.fit_offset(50, 100, 60, 0)), 0)

# output clamp
check("clamp at 0", int(m.output_disparity(0, -3)), 0)
check("largest output 16 x 127 + 7", int(m.output_disparity(127, 7)), 2039)
check("clamp at 2047", int(m.output_disparity(128, 0)), 2047)

# flat window, reset weights
left, right, disp, valid = flat_frame()
fields = m.refine(left, right, disp, valid, m.Config(), "base")
pixel = (2, 9)
check("flat window costs", [int(fields[k][pixel]) for k in ("cost_minus", "cost_center", "cost_plus")], [0, 0, 0])
ring_taps = [sum(1 for dy in range(-2, 3) for dx in range(-m.RADIUS, m.RADIUS + 1) if max(abs(dx), abs(dy)) == ring)
             for ring in range(4)]
check("flat window weight sum over the rings", int(fields["weight_sum"][pixel]),
      sum(count * (15 >> shift) for count, shift in zip(ring_taps, (0, 0, 1, 2))))
check("flat window ncost", int(fields["ncost"][pixel]), 0)
check("flat window offset", int(fields["offset"][pixel]), 0)
check("flat window output", int(fields["out_disp"][pixel]), 80)
check("flat window valid", int(fields["valid"][pixel]), 1)
check("last column outside the right image", int(fields["valid"][2, 5 + m.RADIUS]), 0)
check("first column inside the right image", int(fields["valid"][2, 6 + m.RADIUS]), 1)
check("row 1 outside the refined area", int(fields["valid"][1, 9]), 0)
check("flat window valid everywhere in eco",
      int(m.refine(left, right, disp, valid, m.Config(), "eco")["valid"].min()), 1)

# zero weight sum
zero = m.Config()
zero.weight = [0] * 32
fields = m.refine(left, right, disp, valid, zero, "base")
check("zero weight sum ncost", int(fields["ncost"][pixel]), 255)
check("zero weight sum valid at threshold 255", int(fields["valid"][pixel]), 1)
zero.threshold = 254
check("zero weight sum invalid at threshold 254",
      int(m.refine(left, right, disp, valid, zero, "base")["valid"][pixel]), 0)

# winner check
shifted = right.copy()
shifted[:, 4 - m.RADIUS] = 40
fields = m.refine(left, shifted, disp, valid, m.Config(), "base")
check("worse center cost fails the winner", int(fields["valid"][2, 9]), 0)

# tap values at the image edges
height, width = 5, 21
rows, columns = np.mgrid[0:height, 0:width]
left = 10 * rows + columns + 1
right = 120 + 5 * rows + columns
disp = np.zeros((height, width), dtype=int)
disp[0, 10] = 2
base_left = m.left_taps(left, "base")
eco_left = m.left_taps(left, "eco")
base_right = m.right_taps(right, disp, "base")
eco_right = m.right_taps(right, disp, "eco")
R = m.RADIUS
LAST = m.RIGHT_COLUMNS - 1
check("base left tap above row 0", int(base_left[1, R, 0, 1]), 0)
check("base left tap left of column 0", int(base_left[2, 0, 0, 1]), 0)
check("eco left tap clamps to (0, 0)", int(eco_left[1, 0, 0, 1]), 1)
check("eco left tap clamps to (4, 20)", int(eco_left[4, m.WINDOW_WIDTH - 1, 4, 19]), 10 * 4 + 20 + 1)
check("base right column left of 0 reads 0", int(base_right[2, 0, 2, 0]), 0)
check("eco right column left of 0 reads column 0", int(eco_right[2, 0, 2, 0]), right[2, 0])
check("base right column past the line reads 0", int(base_right[2, LAST, 2, 20]), 0)
check("base right column 20 reads column 20", int(base_right[2, R + 1, 2, 20]), right[2, 20])
check("eco right column past the line reads column 20", int(eco_right[2, LAST, 2, 20]), right[2, 20])
check("base right tap above row 0", int(base_right[0, 4, 0, 10]), 0)
check("eco right tap clamps to row 0", int(eco_right[0, 4, 0, 10]), right[0, 10 - 2 - R - 1 + 4])

# configuration admission and resets
left, right, disp, valid = flat_frame()
frame = frame_beats(left, right, disp, valid)
pixels = len(frame)
stimulus = (frame[:40] + [config_beat(0x20, 3)] + frame[40:]
            + [config_beat(0x20, 3)] + [m.Beat(left=1, right=1, disp=5, disp_valid=1)] + frame
            + [m.CoreReset()] + frame)
expected = m.run(stimulus)
results = [r for r in expected if isinstance(r, m.Result)]
check("records of three frames and one cut", len(expected), 3 * pixels + 1)
check("beat inside a frame dropped", results[2 * 16 + 9].disp, 80)
check("beat after in_eof applied", results[pixels + 2 * 16 + 9].disp, 83)
check("cut after a core reset that follows in_eof", isinstance(expected[2 * pixels], m.Cut), True)
check("core reset restores the correction table", results[2 * pixels + 2 * 16 + 9].disp, 80)
check("out_sof, out_eol and out_eof", [(r.sof, r.eol, r.eof) for r in (results[0], results[15], results[pixels - 1])],
      [(1, 0, 0), (0, 1, 0), (0, 1, 1)])

stimulus = [config_beat(0x20, 3)] + frame_beats(left, right, disp, valid, stop=(3, 15)) + [m.CoreReset()] + frame
expected = m.run(stimulus)
check("core reset after row 3 keeps rows 0 and 1", len(expected), 32 + 1 + pixels)
check("cut frame used the loaded table", expected[2 * 16 + 9 - 16].disp, 83)
check("cut marker after the prefix", isinstance(expected[32], m.Cut), True)
check("frame after the reset uses reset values", expected[33 + 2 * 16 + 9].disp, 80)

disp[1, 10 - m.RADIUS] = 0
stimulus = frame_beats(left, right, disp, valid, stop=(3, 10)) + [m.CoreReset()]
check("window complete rule with d = 0", len(m.run(stimulus)), 16 + 10 - m.RADIUS + 1)
check("no results before the first window", m.run(frame_beats(left, right, disp, valid, stop=(2, m.RADIUS - 1)) + [m.CoreReset()]), [])

stimulus = frame[:40] + [m.OutputReset()] + frame[40:] + frame
expected = m.run(stimulus)
check("output reset keeps the whole frame then cuts", [isinstance(r, m.Cut) for r in expected].index(True), pixels)
check("records after an output reset", len(expected), 2 * pixels + 1)

# invalid code
left, right, disp, valid = flat_frame()
valid[2, 12] = 0
frame = frame_beats(left, right, disp, valid)
invalid = 2 * 16 + 12
coded = m.Config()
coded.write(0x34, 0xFF)
fields = m.refine(left, right, disp, valid, coded, "metal_eco")
check("invalid code on an invalid pixel", (int(fields["result_disp"][2, 12]), int(fields["result_cost"][2, 12])), (0, 255))
check("invalid code leaves a valid pixel", (int(fields["result_disp"][2, 9]), int(fields["result_cost"][2, 9])), (80, 0))
check("invalid code ignored by the base revision",
      (int(m.refine(left, right, disp, valid, coded, "base")["result_disp"][2, 12]), int(fields["valid"][2, 12])), (80, 0))
coded.write(0x34, 0xFE)
check("invalid code takes bit 0 only", coded.invalid_code, 0)

stimulus = ([config_beat(0x34, 1)] + frame[:40] + [config_beat(0x34, 0)] + frame[40:]
            + [config_beat(0x34, 0)] + frame + [config_beat(0x34, 1)] + frame)
results = m.run(stimulus, "metal_eco")
check("invalid code applied after reset", (results[invalid].disp, results[invalid].cost), (0, 255))
check("invalid code write inside a frame dropped", (results[pixels - 1].disp, results[pixels - 1].cost), (0, 255))
check("invalid code cleared between frames", (results[pixels + invalid].disp, results[pixels + invalid].cost), (80, 0))
check("invalid code set between frames", results[2 * pixels + invalid].cost, 255)
plain = [beat for beat in stimulus if not beat.config]
check("released revisions ignore 0x34", m.run(stimulus, "base") == m.run(plain, "base"), True)
check("code off gives the base results", m.run(plain, "metal_eco") == m.run(plain, "base"), True)

stimulus = [config_beat(0x34, 1)] + frame[:40] + [m.OutputReset()] + frame[40:] + frame
results = [r for r in m.run(stimulus, "metal_eco") if isinstance(r, m.Result)]
check("invalid code kept by an output reset", results[pixels + invalid].cost, 255)
stimulus = [config_beat(0x34, 1)] + frame[:40] + [m.CoreReset()] + frame
results = [r for r in m.run(stimulus, "metal_eco") if isinstance(r, m.Result)]
check("invalid code cleared by a core reset", (results[0].cost, results[-pixels + invalid].cost), (255, 0))

# line bound
def long_line(width, height=5):
    left = np.random.default_rng(width).integers(0, 256, (height, width))
    return frame_beats(left, left.copy(), np.full((height, width), 3), np.ones((height, width), dtype=int))


def refused(stimulus, max_line):
    try:
        m.run(stimulus, max_line=max_line)
    except ValueError:
        return True
    return False


check("2,049-pixel line refused at the base bound", refused(long_line(2049), m.BASE_MAX_LINE), True)
check("2,049-pixel line refined at a bound of 4,096", len(m.run(long_line(2049), max_line=4096)), 5 * 2049)
check("4,096-pixel line refined at a bound of 4,096", len(m.run(long_line(4096, height=1), max_line=4096)), 4096)
check("4,097-pixel line refused at a bound of 4,096", refused(long_line(4097, height=1), 4096), True)

# case file words
beat = m.Beat(left=0x12, right=0x34, disp=0x56, disp_valid=1, sof=1, eol=0, eof=1, config=0)
check("stimulus word", f"{m.encode_stimulus(beat):08x}", "05d63412")
check("stimulus round trip", m.decode_stimulus(m.encode_stimulus(beat)), beat)
result = m.Result(sof=1, eol=1, eof=0, valid=1, cost=0xAB, disp=0x7FF)
check("expected word", f"{m.encode_expected(result):08x}", "006d5fff")
check("idle word", f"{m.encode_stimulus(m.Idle(300)):08x}", "3000012c")


# the vectorized model against a per-pixel reading of the rules
def pixel_fields(left, right, disp, disp_valid, config, revision, c, x):
    height, width = left.shape

    def left_tap(y, column):
        if revision == "eco":
            return int(left[min(max(y, 0), height - 1), min(max(column, 0), width - 1)])
        if 0 <= y < height and 0 <= column < width:
            return int(left[y, column])
        return 0

    def right_tap(y, q):
        if revision == "eco":
            return int(right[min(max(y, 0), height - 1), min(max(q, 0), width - 1)])
        if 0 <= y < height and 0 <= q < width:
            return int(right[y, q])
        return 0

    d = int(disp[c, x])
    center = int(left[c, x])
    costs = {-1: 0, 0: 0, 1: 0}
    weight_sum = 0
    for dy in range(-2, 3):
        for dx in range(-m.RADIUS, m.RADIUS + 1):
            tap = left_tap(c + dy, x + dx)
            weight = config.weight[abs(tap - center) >> 3] >> config.ring_shift[max(abs(dx), abs(dy))]
            weight_sum += weight
            for e in (-1, 0, 1):
                q = x + dx - d - e
                costs[e] += weight * min(abs(tap - right_tap(c + dy, q)), config.truncation)
    return costs[-1], costs[0], costs[1], weight_sum


rng = np.random.default_rng(7)
for revision in m.REVISIONS:
    mismatches = 0
    height, width = 6, 21
    left = rng.integers(0, 256, (height, width))
    right = np.clip(left + rng.integers(-20, 21, (height, width)), 0, 255)
    disp = rng.integers(0, 12, (height, width))
    disp_valid = rng.integers(0, 2, (height, width))
    config = m.Config()
    for address in range(0x34):
        config.write(address, int(rng.integers(0, 256)))
    fields = m.refine(left, right, disp, disp_valid, config, revision)
    for c in range(height):
        for x in range(width):
            got = tuple(int(fields[k][c, x]) for k in ("cost_minus", "cost_center", "cost_plus", "weight_sum"))
            if got != pixel_fields(left, right, disp, disp_valid, config, revision, c, x):
                mismatches += 1
    check(f"per-pixel sums, {revision} revision", mismatches, 0)

# the window width agrees with the RTL package
package = (Path(__file__).resolve().parent.parent / "rtl" / "dru_pkg.sv").read_text()
match = re.search(r"WINDOW_WIDTH\s*=\s*(\d+)", package)
check("window width of the RTL package", int(match.group(1)) if match else None, m.WINDOW_WIDTH)

print(f"{len(failures)} failed" if failures else "all checks passed")
sys.exit(1 if failures else 0)
