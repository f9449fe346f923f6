# Fieldfare search reference model

import math
import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Pin the BLAS under numpy to one thread, because its start-up otherwise
# spins one thread a core.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

ROI_SIZE = 64
TMPL_SIZE = 32
POSITIONS = ROI_SIZE - TMPL_SIZE + 1
TEMPLATES = 32
ANGLES = 16
ROWS_PRUNED = TMPL_SIZE - 1
ACC_LIMIT = 1 << 26
THR_NONE = ACC_LIMIT
Q_MAX = 65535
HALF_STEP = 128
LANES_DEFAULT = 16
LANES_MIN = 12
LANES_MAX = 20

# RES_FLAGS bits
DX_EDGE = 1 << 0
DX_CLAMP = 1 << 1
DY_EDGE = 1 << 2
DY_CLAMP = 1 << 3
DA_EDGE = 1 << 4
DA_CLAMP = 1 << 5
EDGE = 1
CLAMP = 2


# Addressing

def roi_address(x, y):
    return y * 8 + x // 8, x % 8


def template_address(t, i, j):
    return t // 4, (t % 4) * 128 + j * 4 + i // 8, i % 8


def roi_to_words(roi):
    words = [0] * 512
    for y in range(ROI_SIZE):
        for x in range(ROI_SIZE):
            word, byte = roi_address(x, y)
            words[word] |= int(roi[y][x]) << (8 * byte)
    return words


def roi_from_words(words):
    roi = np.zeros((ROI_SIZE, ROI_SIZE), dtype=np.uint8)
    for y in range(ROI_SIZE):
        for x in range(ROI_SIZE):
            word, byte = roi_address(x, y)
            roi[y, x] = (words[word] >> (8 * byte)) & 0xFF
    return roi


def templates_to_words(tmpl):
    banks = [[0] * 512 for _ in range(8)]
    for t in range(TEMPLATES):
        for j in range(TMPL_SIZE):
            for i in range(TMPL_SIZE):
                sram, word, byte = template_address(t, i, j)
                banks[sram][word] |= int(tmpl[t][j][i]) << (8 * byte)
    return banks


def templates_from_words(banks):
    tmpl = np.zeros((TEMPLATES, TMPL_SIZE, TMPL_SIZE), dtype=np.uint8)
    for t in range(TEMPLATES):
        for j in range(TMPL_SIZE):
            for i in range(TMPL_SIZE):
                sram, word, byte = template_address(t, i, j)
                tmpl[t, j, i] = (banks[sram][word] >> (8 * byte)) & 0xFF
    return tmpl


# Template statistics

def template_stats(tmpl):
    values = np.asarray(tmpl, dtype=np.int64)
    sums = values.sum(axis=(1, 2))
    energies = (values * values).sum(axis=(1, 2))
    return [(int(s), int(e)) for s, e in zip(sums, energies)]


def pack_stats(total, energy):
    return (energy << 18) | total


def unpack_stats(word):
    return word & 0x3FFFF, word >> 18


# Search range

@dataclass
class Range:
    x_first: int = 0
    x_last: int = 31
    y_first: int = 0
    y_last: int = 31
    t_first: int = 0
    t_last: int = 31

    def check(self):
        for first, last in ((self.x_first, self.x_last),
                            (self.y_first, self.y_last),
                            (self.t_first, self.t_last)):
            if not 0 <= first <= last <= 31:
                raise ValueError(f"bad range {self}")

    def has_template(self, t):
        return self.t_first <= t <= self.t_last


# Score and threshold

def score(acc, tmpl_sum, tmpl_energy, win_sum, win_energy):
    num = 1024 * acc - tmpl_sum * win_sum
    var_t = 1024 * tmpl_energy - tmpl_sum * tmpl_sum
    var_i = 1024 * win_energy - win_sum * win_sum

    # A negative variance comes only from inconsistent host statistics and
    # is scored like a zero variance.
    if num <= 0 or var_t <= 0 or var_i <= 0:
        return 0
    if num * num >= var_t * var_i:
        return Q_MAX
    return (num * num << 16) // (var_t * var_i)


def threshold(best, tmpl_sum, tmpl_energy, win_sum, win_energy):
    var_t = 1024 * tmpl_energy - tmpl_sum * tmpl_sum
    var_i = 1024 * win_energy - win_sum * win_sum
    if best >= Q_MAX or var_t <= 0 or var_i <= 0:
        return THR_NONE

    # Find the smallest num with 65536 * num^2 >= (best + 1) * var_t * var_i
    need = -(-(best + 1) * var_t * var_i // 65536)
    num = math.isqrt(need - 1) + 1
    acc = -(-(num + tmpl_sum * win_sum) // 1024)
    return acc if acc < ACC_LIMIT else THR_NONE


def threshold_bisection(best, tmpl_sum, tmpl_energy, win_sum, win_energy):
    low = 0
    high = ACC_LIMIT
    while low < high:
        middle = (low + high) // 2
        if score(middle, tmpl_sum, tmpl_energy, win_sum, win_energy) > best:
            high = middle
        else:
            low = middle + 1
    return low


# Refinement offset

def offset(minus, centre, plus):
    """Return the offset in 1/256 step and its flag. None marks an outside neighbour."""
    if minus is None or plus is None:
        return 0, EDGE
    if minus >= centre or plus >= centre:
        if plus > minus:
            return HALF_STEP, CLAMP
        if minus > plus:
            return -HALF_STEP, CLAMP
        return 0, CLAMP

    numerator = HALF_STEP * (plus - minus)
    denominator = 2 * centre - minus - plus
    magnitude = abs(numerator) // denominator
    return (magnitude if numerator >= 0 else -magnitude), 0


# Search geometry

@dataclass
class Pass:
    number: int
    template: int
    group_x: int
    y: int
    index_in_group: int
    lanes: list
    refine: bool = False

    def positions(self):
        return [self.group_x + lane for lane in self.lanes]


def check_lanes(lanes):
    if not LANES_MIN <= lanes <= LANES_MAX:
        raise ValueError(f"LANES {lanes} outside {LANES_MIN}..{LANES_MAX}")


def coarse_passes(bounds, lanes=LANES_DEFAULT):
    check_lanes(lanes)
    number = 0
    for y in range(bounds.y_first, bounds.y_last + 1):
        for group_x in range(bounds.x_first, bounds.x_last + 1, lanes):
            live = [k for k in range(lanes) if group_x + k <= bounds.x_last]
            for index, t in enumerate(range(bounds.t_first, bounds.t_last + 1)):
                yield Pass(number, t, group_x, y, index, live)
                number += 1


def coarse_pass_count(bounds, lanes=LANES_DEFAULT):
    check_lanes(lanes)
    groups = -(-(bounds.x_last - bounds.x_first + 1) // lanes)
    rows = bounds.y_last - bounds.y_first + 1
    templates = bounds.t_last - bounds.t_first + 1
    return groups * rows * templates


def neighbour_templates(t):
    scale = t // ANGLES
    angle = t % ANGLES
    minus = ANGLES * scale + (angle + ANGLES - 1) % ANGLES
    plus = ANGLES * scale + (angle + 1) % ANGLES
    return minus, plus


def refine_passes(x, y, t, bounds, lanes=LANES_DEFAULT):
    check_lanes(lanes)
    minus, plus = neighbour_templates(t)
    group_x = max(x - 1, 0)
    live = [k for k in range(lanes)
            if x - 1 <= group_x + k <= x + 1 and group_x + k <= POSITIONS - 1]
    passes = []
    for yy in (y - 1, y, y + 1):
        if yy < 0 or yy > POSITIONS - 1:
            continue
        for index, tt in enumerate((minus, t, plus)):
            if tt != t and not bounds.has_template(tt):
                continue
            passes.append(Pass(len(passes), tt, group_x, yy, index, live, True))
    return passes


def group_spans(bounds, lanes=LANES_DEFAULT, row_pixels=ROI_SIZE):
    """Pixel span of every coarse group of a range, and of refinement at every x."""
    check_lanes(lanes)
    spans = []
    for group_x in range(bounds.x_first, bounds.x_last + 1, lanes):
        last_live = min(group_x + lanes - 1, bounds.x_last)
        spans.append(("coarse", group_x, last_live))
    for x in range(bounds.x_first, bounds.x_last + 1):
        group_x = max(x - 1, 0)
        spans.append(("refine", group_x, min(x + 1, POSITIONS - 1)))

    report = []
    for kind, group_x, last_live in spans:
        first_pixel = group_x
        last_pixel = last_live + TMPL_SIZE - 1
        group_end = group_x + lanes - 1 + TMPL_SIZE - 1
        ok = last_pixel <= ROI_SIZE - 1 and last_pixel - first_pixel + 1 <= row_pixels
        report.append({"kind": kind, "group_x": group_x, "first_pixel": first_pixel,
                       "last_live_pixel": last_pixel, "group_end_pixel": group_end,
                       "needs": last_pixel - first_pixel + 1, "ok": ok})
    return report


def check_spans(lanes=LANES_DEFAULT, row_pixels=ROI_SIZE):
    """Return the failing spans over every range start and end (empty when all fit)."""
    failures = []
    for x_first in range(32):
        for x_last in range(x_first, 32):
            bounds = Range(x_first, x_last, 0, 0, 0, 0)
            for span in group_spans(bounds, lanes, row_pixels):
                if not span["ok"]:
                    failures.append((x_first, x_last, span))
    return failures


# Search

@dataclass
class Best:
    x: int
    y: int
    template: int
    q: int


@dataclass
class Result:
    best: Best
    dx: int = 0
    dy: int = 0
    da: int = 0
    flags: int = 0
    coarse_passes: int = 0
    refine_passes: int = 0
    candidates: int = 0
    pruned: list = field(default_factory=list)
    pass_end_rows: list = field(default_factory=list)
    refine_scores: dict = field(default_factory=dict)

    def expect_words(self):
        def word(value):
            return value & 0xFFFF
        return [self.best.x, self.best.y, self.best.template, self.best.q,
                word(self.dx), word(self.dy), word(self.da), self.flags,
                self.coarse_passes]


class Engine:
    """Scores every position 0..32 of one ROI against the 32 templates."""

    def __init__(self, roi, tmpl, stats=None, lanes=LANES_DEFAULT):
        check_lanes(lanes)
        self.lanes = lanes
        self.roi = np.asarray(roi, dtype=np.int64)
        self.tmpl = np.asarray(tmpl, dtype=np.int64)
        if self.roi.shape != (ROI_SIZE, ROI_SIZE):
            raise ValueError("ROI must be 64 x 64")
        if self.tmpl.shape != (TEMPLATES, TMPL_SIZE, TMPL_SIZE):
            raise ValueError("templates must be 32 x 32 x 32")
        self.stats = list(stats) if stats is not None else template_stats(self.tmpl)

        # Multiply every template row with every image row. Integer products
        # keep numpy away from its threaded BLAS.
        strips = sliding_window_view(self.roi, TMPL_SIZE, axis=1)
        flat_tmpl = self.tmpl.reshape(TEMPLATES * TMPL_SIZE, TMPL_SIZE)
        lines = (strips @ flat_tmpl.T).reshape(ROI_SIZE, POSITIONS, TEMPLATES, TMPL_SIZE)

        # Gather the rows of each window and accumulate them
        rows = np.arange(POSITIONS)[:, None] + np.arange(TMPL_SIZE)[None, :]
        by_row = lines.transpose(0, 3, 1, 2)[rows, np.arange(TMPL_SIZE)[None, :]]
        self.partial = np.cumsum(by_row.transpose(0, 2, 3, 1), axis=3)
        self.acc = self.partial[..., TMPL_SIZE - 1]

        # Sum each window
        windows = sliding_window_view(self.roi, (TMPL_SIZE, TMPL_SIZE))
        self.win_sum = windows.sum(axis=(2, 3))
        self.win_energy = (windows * windows).sum(axis=(2, 3))

        # Take the remaining template sum from the host's sum
        row_sums = np.cumsum(self.tmpl.sum(axis=2), axis=1)
        host_sums = np.array([s for s, _ in self.stats], dtype=np.int64)
        self.remaining = host_sums[:, None] - row_sums

        self._scores = {}

    def q(self, x, y, t):
        key = (x, y, t)
        if key not in self._scores:
            tmpl_sum, tmpl_energy = self.stats[t]
            self._scores[key] = score(int(self.acc[y, x, t]), tmpl_sum, tmpl_energy,
                                      int(self.win_sum[y, x]), int(self.win_energy[y, x]))
        return self._scores[key]

    def thr(self, best, x, y, t):
        tmpl_sum, tmpl_energy = self.stats[t]
        return threshold(best, tmpl_sum, tmpl_energy,
                         int(self.win_sum[y, x]), int(self.win_energy[y, x]))

    def coarse(self, bounds, prune):
        bounds.check()
        best = Best(bounds.x_first, bounds.y_first, bounds.t_first, 0)
        best_after = []
        pruned = []
        end_rows = []
        candidates = 0

        for p in coarse_passes(bounds, self.lanes):
            positions = p.positions()
            prune_rows = {}

            # Prune against the best after passes 0 to P - 3
            if prune and p.index_in_group >= 2:
                bound = best_after[p.number - 3].q if p.number >= 3 else 0
                xs = np.array(positions)
                limits = np.array([self.thr(bound, x, p.y, p.template) for x in positions])
                sums = self.partial[p.y, xs, p.template, :ROWS_PRUNED]
                reach = sums + 255 * self.remaining[p.template, :ROWS_PRUNED][None, :]
                below = reach < limits[:, None]
                for lane, x, hits in zip(p.lanes, positions, below):
                    if hits.any():
                        row = int(np.argmax(hits))
                        prune_rows[lane] = row
                        pruned.append((p.number, p.template, p.group_x, p.y, lane, x, row))

            if prune_rows and len(prune_rows) == len(p.lanes):
                end_rows.append(max(prune_rows.values()))
            else:
                end_rows.append(TMPL_SIZE - 1)

            # Score the live lanes in lane order
            for lane, x in zip(p.lanes, positions):
                candidates += 1
                if lane in prune_rows:
                    continue
                value = self.q(x, p.y, p.template)
                if value > best.q:
                    best = Best(x, p.y, p.template, value)
            best_after.append(best)

        return best, candidates, pruned, end_rows

    def refine(self, best, bounds):
        x, y, t = best.x, best.y, best.template
        minus_t, plus_t = neighbour_templates(t)
        passes = refine_passes(x, y, t, bounds, self.lanes)
        scores = {}
        for p in passes:
            for xx in p.positions():
                scores[(xx, p.y, p.template)] = self.q(xx, p.y, p.template)

        def get(key):
            return scores.get(key)

        centre = scores[(x, y, t)]
        dx, fx = offset(get((x - 1, y, t)), centre, get((x + 1, y, t)))
        dy, fy = offset(get((x, y - 1, t)), centre, get((x, y + 1, t)))
        da, fa = offset(get((x, y, minus_t)), centre, get((x, y, plus_t)))
        flags = fx | (fy << 2) | (fa << 4)
        return dx, dy, da, flags, len(passes), scores

    def search(self, bounds):
        # Run the search with and without pruning, which must agree
        best, candidates, _, _ = self.coarse(bounds, False)
        pruned_best, _, pruned, end_rows = self.coarse(bounds, True)
        if pruned_best != best:
            raise AssertionError(f"pruned search {pruned_best} differs from unpruned {best}")

        dx, dy, da, flags, count, scores = self.refine(best, bounds)
        return Result(best, dx, dy, da, flags, coarse_pass_count(bounds, self.lanes), count,
                      candidates, pruned, end_rows, scores)


def search(roi, tmpl, stats, bounds, lanes=LANES_DEFAULT):
    return Engine(roi, tmpl, stats, lanes).search(bounds)


# ROI buffers

EMPTY, FILLING, FULL, SEARCHING = 0, 1, 2, 3


class Buffers:
    """Cycle model of the two ROI buffers and the search start rules.

    Events of one cycle are taken in this order: reset, self-test done,
    self-test request, template valid or invalid, frame abort, frame
    complete, frame begin, start, search end.
    """

    EVENTS = {"reset", "bist", "bist_done", "tmpl_valid", "tmpl_invalid",
              "auto_on", "auto_off", "abort", "complete", "begin", "start", "end"}

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [EMPTY, EMPTY]
        self.frame = [None, None]
        self.fill = None
        self.busy = False
        self.bist = False
        self.tmpl_valid = False
        self.auto_start = False
        self.captured = 0
        self.skipped = 0
        self.discarded = 0
        self.searches = []
        self.results = []
        self.errors = []
        self.ignored = []

    def _flag(self, cycle, name):
        self.errors.append((cycle, name))

    def _searching(self):
        return self.state.index(SEARCHING) if SEARCHING in self.state else None

    def _full(self):
        return self.state.index(FULL) if FULL in self.state else None

    def step(self, cycle, events=()):
        events = set(events)
        unknown = events - self.EVENTS
        if unknown:
            raise ValueError(f"unknown events {unknown}")
        if "reset" in events:
            self.reset()
            return
        busy_before = self.busy

        if "bist_done" in events and self.bist:
            self.bist = False
            self.tmpl_valid = False

        # Empty both buffers on a self-test request
        if "bist" in events:
            if self.bist:
                self.ignored.append((cycle, "bist"))
            else:
                self.bist = True
                if self.busy:
                    self._flag(cycle, "ABORTED")
                    self.busy = False
                if self.fill is not None:
                    self.discarded = (self.discarded + 1) % 256
                    self._flag(cycle, "DISCARDED")
                    self.fill = None
                if FULL in self.state:
                    self.skipped = (self.skipped + 1) % 256
                    self._flag(cycle, "SKIPPED")
                self.state = [EMPTY, EMPTY]
                self.frame = [None, None]
                self.tmpl_valid = False

        if "tmpl_valid" in events and not self.bist:
            self.tmpl_valid = True
        if "tmpl_invalid" in events:
            self.tmpl_valid = False
        if "auto_on" in events:
            self.auto_start = True
        if "auto_off" in events:
            self.auto_start = False

        # Apply the capture events
        if "abort" in events and self.fill is not None:
            self.state[self.fill] = EMPTY
            self.frame[self.fill] = None
            self.fill = None
            self.discarded = (self.discarded + 1) % 256
            self._flag(cycle, "DISCARDED")
        if "complete" in events and self.fill is not None:
            other = 1 - self.fill
            if self.state[other] == FULL:
                self.state[other] = EMPTY
                self.frame[other] = None
                self.skipped = (self.skipped + 1) % 256
                self._flag(cycle, "SKIPPED")
            self.captured = (self.captured + 1) % 256
            self.state[self.fill] = FULL
            self.frame[self.fill] = self.captured
            self.fill = None
        if "begin" in events:
            if self.bist:
                self.ignored.append((cycle, "begin"))
            elif self.fill is not None:
                raise ValueError(f"cycle {cycle}: frame begin while a frame is filling")
            elif EMPTY in self.state:
                self.fill = self.state.index(EMPTY)
                self.state[self.fill] = FILLING
            else:
                self.fill = self._full()
                self.state[self.fill] = FILLING
                self.frame[self.fill] = None
                self.skipped = (self.skipped + 1) % 256
                self._flag(cycle, "SKIPPED")

        # Start by command or automatically
        command = "start" in events
        if command or self.auto_start:
            if self.busy or self.bist:
                if command:
                    self._flag(cycle, "START_BUSY")
            else:
                full = self._full()
                if full is not None and self.tmpl_valid:
                    self.state[full] = SEARCHING
                    self.busy = True
                    self.searches.append((cycle, full, self.frame[full]))
                elif command:
                    if not self.tmpl_valid:
                        self._flag(cycle, "NO_TEMPLATES")
                    if full is None:
                        self._flag(cycle, "NO_FRAME")

        # End a search, which frees its buffer for the next cycle
        if "end" in events and not self.bist:
            searching = self._searching()
            if not busy_before or searching is None:
                raise ValueError(f"cycle {cycle}: search end with no search")
            self.results.append((cycle, self.frame[searching]))
            self.state[searching] = EMPTY
            self.frame[searching] = None
            self.busy = False

    def run(self, schedule, cycles=None):
        """Run a {cycle: events} schedule and return the per-cycle trace."""
        last = max(schedule) if schedule else 0
        cycles = cycles if cycles is not None else last + 1
        trace = []
        for cycle in range(cycles):
            self.step(cycle, schedule.get(cycle, ()))
            trace.append({"cycle": cycle, "state": tuple(self.state), "busy": self.busy,
                          "bist": self.bist, "captured": self.captured,
                          "skipped": self.skipped, "discarded": self.discarded})
        return trace

    def error_names(self):
        return {name for _, name in self.errors}


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().split():
        values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    roi = np.array(read_hex(folder / "roi.hex"), dtype=np.uint8).reshape(ROI_SIZE, ROI_SIZE)
    tmpl = np.array(read_hex(folder / "tmpl.hex"), dtype=np.uint8).reshape(
        TEMPLATES, TMPL_SIZE, TMPL_SIZE)
    stats = [unpack_stats(word) for word in read_hex(folder / "stats.hex")]
    config = read_hex(folder / "config.hex")
    bounds = Range(*config[:6])
    return roi, tmpl, stats, bounds, bool(config[6])


def describe(name, result, prune_en):
    best = result.best
    note = "" if prune_en else ", prune off in this case"
    return (f"{name}: x={best.x} y={best.y} t={best.template} q={best.q} "
            f"dx={result.dx} dy={result.dy} da={result.da} flags=0x{result.flags:02x} "
            f"passes={result.coarse_passes}+{result.refine_passes}, "
            f"pruning removes {len(result.pruned)} of {result.candidates}{note}")


def main(argv):
    lanes = LANES_DEFAULT
    folders = []
    for arg in argv:
        if arg.startswith("--lanes="):
            lanes = int(arg.split("=", 1)[1])
        else:
            folders.append(arg)
    if not folders:
        print("usage: ncc_model.py [--lanes=N] CASE_FOLDER...")
        return 2
    status = 0
    for folder in folders:
        roi, tmpl, stats, bounds, prune_en = load_case(folder)
        result = search(roi, tmpl, stats, bounds, lanes)
        print(describe(Path(folder).name, result, prune_en))
        expect_file = Path(folder) / "expect.hex"
        if expect_file.exists() and lanes == LANES_DEFAULT:
            if read_hex(expect_file) != result.expect_words():
                print(f"  MISMATCH with {expect_file}")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
