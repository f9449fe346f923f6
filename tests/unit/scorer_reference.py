#!/usr/bin/env python3
"""Scorer reference and vector generator for the scorer testbench."""

import argparse
import math
import random
import sys

import numpy as np

NO_THRESHOLD = 1 << 26
ACC_LIMIT = (1 << 26) - 1
EDGE_FLAG = 1
CLAMP_FLAG = 2


def score(acc, tmpl_sum, tmpl_energy, win_sum, win_energy):
    """Squared correlation coefficient in 16 bits, as the specification gives it."""
    numerator = 1024 * acc - tmpl_sum * win_sum
    tmpl_variance = 1024 * tmpl_energy - tmpl_sum * tmpl_sum
    win_variance = 1024 * win_energy - win_sum * win_sum
    # A negative template variance comes only from wrong host statistics and
    # scores 0, like a zero one.
    if numerator <= 0 or tmpl_variance <= 0 or win_variance <= 0:
        return 0
    if numerator * numerator >= tmpl_variance * win_variance:
        return 65535
    return (65536 * numerator * numerator) // (tmpl_variance * win_variance)


def ceil_sqrt(value):
    root = math.isqrt(value)
    return root if root * root == value else root + 1


def threshold(best, tmpl_sum, tmpl_energy, win_sum, win_energy):
    """Smallest accumulator value whose score beats best, found by square root."""
    tmpl_variance = 1024 * tmpl_energy - tmpl_sum * tmpl_sum
    win_variance = 1024 * win_energy - win_sum * win_sum
    if best >= 65535 or tmpl_variance <= 0 or win_variance <= 0:
        return NO_THRESHOLD
    target = (best + 1) * tmpl_variance * win_variance
    least_numerator = max(1, ceil_sqrt(-(-target // 65536)))
    cross = tmpl_sum * win_sum
    value = -(-(least_numerator + cross) // 1024)
    value = max(value, 0)
    if value > ACC_LIMIT:
        value = NO_THRESHOLD
    # Check the result against the definition, so that the square root
    # shortcut cannot hide an error
    if value < NO_THRESHOLD:
        assert score(value, tmpl_sum, tmpl_energy, win_sum, win_energy) > best
    if 0 < value:
        below = min(value, NO_THRESHOLD) - 1
        assert score(below, tmpl_sum, tmpl_energy, win_sum, win_energy) <= best
    return value


def refine_offset(minus, centre, plus, outside):
    """Offset in 1/256 step and flags for one neighbour pair."""
    if outside:
        return 0, EDGE_FLAG
    if minus >= centre or plus >= centre:
        if plus > minus:
            return 128, CLAMP_FLAG
        if minus > plus:
            return -128, CLAMP_FLAG
        return 0, CLAMP_FLAG
    magnitude = (128 * abs(plus - minus)) // (2 * centre - minus - plus)
    return (magnitude if plus >= minus else -magnitude), 0


def random_window_stats(rng):
    """Consistent pixel sum and energy of a 32 x 32 window."""
    total = rng.randint(0, 1024 * 255)
    low = -(-total * total // 1024)
    return total, rng.randint(low, 255 * total)


class Writer:
    def __init__(self, lanes, stream):
        self.lanes = lanes
        self.stream = stream

    def line(self, *words):
        self.stream.write(" ".join(str(word) for word in words) + "\n")


class Search:
    """One search: coarse passes in search order, then refinement passes."""

    def __init__(self, writer, rng, stats, image=None, tmpl_pixels=None, wide=False):
        self.writer = writer
        self.wide = wide
        self.lanes = writer.lanes
        self.rng = rng
        self.stats = stats
        self.image = image
        self.tmpl_pixels = tmpl_pixels
        self.synthetic = {}
        self.best = (0, 0, 0, 0)
        self.group_stats = [(0, 0)] * self.lanes
        self.passes = []

    # Pass contents
    def window(self, x, y):
        if self.image is None:
            return self.synthetic_window(x, y)
        block = self.image[y:y + 32, x:x + 32]
        return int(block.sum()), int((block * block).sum())

    def synthetic_window(self, x, y):
        key = ("window", x, y)
        if key not in self.synthetic:
            if self.rng.random() < 0.1:
                level = self.rng.randint(0, 255)
                self.synthetic[key] = (1024 * level, 1024 * level * level)
            else:
                self.synthetic[key] = random_window_stats(self.rng)
        return self.synthetic[key]

    def accumulator(self, tmpl, x, y):
        if self.image is not None:
            return int((self.image[y:y + 32, x:x + 32] * self.tmpl_pixels[tmpl]).sum())
        return self.synthetic_accumulator(tmpl, x, y)

    def synthetic_accumulator(self, tmpl, x, y):
        # Templates 8 and 9 share statistics and accumulators, so they tie
        key = ("acc", 8 if tmpl == 9 else tmpl, x, y)
        if key in self.synthetic:
            return self.synthetic[key]
        tmpl_sum, tmpl_energy = self.stats[tmpl]
        win_sum, win_energy = self.window(x, y)
        draw = self.rng.random()
        if self.wide and draw < 0.5:
            # Any accumulator value, mostly saturating
            value = self.rng.randint(0, ACC_LIMIT) >> self.rng.randint(0, 25)
        elif draw < 0.1:
            # Below the cross term, for a negative numerator
            value = self.rng.randint(0, max(tmpl_sum * win_sum // 1024, 0))
        else:
            # Just around the threshold of the best so far, or of a random score
            target = self.best[0] if draw < 0.5 else self.rng.randint(0, 64000)
            edge = threshold(target, tmpl_sum, tmpl_energy, win_sum, win_energy)
            value = min(max(edge + self.rng.randint(-2, 1), 0), ACC_LIMIT)
        self.synthetic[key] = value
        return value

    # Search order
    def add_coarse(self, x_first, x_last, y_first, y_last, t_first, t_last, prune, drop):
        for y in range(y_first, y_last + 1):
            for group_x in range(x_first, x_last + 1, self.lanes):
                for order, tmpl in enumerate(range(t_first, t_last + 1)):
                    live = [group_x + lane <= x_last and self.rng.random() >= drop for lane in range(self.lanes)]
                    self.passes.append(dict(tmpl=tmpl, x0=group_x, y=y, first=order == 0, refine=False,
                                            live=live, prunable=prune and order >= 2))

    def add_refinement(self, centre, t_first, t_last):
        best_x, best_y, best_tmpl = centre
        angle = best_tmpl % 16
        scale = best_tmpl // 16
        minus = 16 * scale + (angle + 15) % 16
        plus = 16 * scale + (angle + 1) % 16
        group_x = max(best_x - 1, 0)
        for row in (best_y - 1, best_y, best_y + 1):
            if row < 0 or row > 32:
                continue
            order = 0
            for tmpl in (minus, best_tmpl, plus):
                if tmpl != best_tmpl and not t_first <= tmpl <= t_last:
                    continue
                live = [best_x - 1 <= group_x + lane <= min(best_x + 1, 32) for lane in range(self.lanes)]
                self.passes.append(dict(tmpl=tmpl, x0=group_x, y=row, first=order == 0, refine=True,
                                        live=live, prunable=False))
                order += 1

    # Boundary records
    def emit(self, passes):
        """Write the boundaries that hand over each pass, from an empty first one.

        Returns the refinement scores in the order the scorer streams them.
        """
        write = self.writer.line
        records = [None] + passes
        refinement_scores = []
        for index, snapshot in enumerate(records):
            upcoming = records[index + 2] if index + 2 < len(records) else None
            rows = []
            scores = []
            if snapshot is not None:
                if snapshot["first"]:
                    self.group_stats = [self.window(snapshot["x0"] + lane, snapshot["y"]) for lane in range(self.lanes)]
                for lane in range(self.lanes):
                    x = snapshot["x0"] + lane
                    if snapshot["live"][lane]:
                        acc = self.accumulator(snapshot["tmpl"], x, snapshot["y"])
                    else:
                        acc = self.rng.randint(0, ACC_LIMIT)
                    if snapshot["first"]:
                        win_sum, win_energy = self.group_stats[lane]
                    else:
                        win_sum, win_energy = self.rng.randint(0, (1 << 18) - 1), self.rng.randint(0, ACC_LIMIT)
                    rows.append((acc, win_sum, win_energy))

            # Thresholds for the pass after next, from the best at this boundary
            thresholds = []
            if upcoming is not None and upcoming["prunable"]:
                tmpl_sum, tmpl_energy = self.stats[upcoming["tmpl"]]
                thresholds = [threshold(self.best[0], tmpl_sum, tmpl_energy, *self.group_stats[lane])
                              for lane in range(self.lanes)]

            # Score the snapshot in lane order
            if snapshot is not None:
                tmpl_sum, tmpl_energy = self.stats[snapshot["tmpl"]]
                for lane in range(self.lanes):
                    if not snapshot["live"][lane]:
                        continue
                    value = score(rows[lane][0], tmpl_sum, tmpl_energy, *self.group_stats[lane])
                    x = snapshot["x0"] + lane
                    if snapshot["refine"]:
                        scores.append((value, x, snapshot["y"], snapshot["tmpl"]))
                    elif value > self.best[0]:
                        self.best = (value, x, snapshot["y"], snapshot["tmpl"])
            refinement_scores.extend(scores)

            hold = self.rng.choice([0, 1, 3, 40, 200, 1000, 1000])
            live_mask = 0
            if snapshot is not None:
                live_mask = sum(1 << lane for lane in range(self.lanes) if snapshot["live"][lane])
            write("pass", int(snapshot is not None),
                  int(snapshot is not None and snapshot["first"]),
                  int(snapshot is not None and snapshot["refine"]),
                  snapshot["tmpl"] if snapshot else 0,
                  snapshot["x0"] if snapshot else 0,
                  snapshot["y"] if snapshot else 0,
                  live_mask,
                  int(upcoming is not None), upcoming["tmpl"] if upcoming else 0,
                  int(upcoming is not None and upcoming["prunable"]), hold, int(hold >= 1000))
            for row in rows:
                write(*row)
            write("expect", *self.best, len(scores))
            for entry in scores:
                write(*entry)
            write("thresholds", len(thresholds), *thresholds)
        return refinement_scores

    def run(self, x_first, x_last, y_first, y_last, t_first, t_last, prune, drop):
        """Write one search: start, coarse passes, refinement and fit."""
        write = self.writer.line
        write("start", x_first, y_first, t_first)
        self.best = (0, x_first, y_first, t_first)
        self.add_coarse(x_first, x_last, y_first, y_last, t_first, t_last, prune, drop)
        self.emit(self.passes)

        # Refine around the best
        _, best_x, best_y, best_tmpl = self.best
        write("refine", best_x, best_y, best_tmpl, t_first, t_last)
        self.passes = []
        self.add_refinement((best_x, best_y, best_tmpl), t_first, t_last)
        found = {(x, y, tmpl): value for value, x, y, tmpl in self.emit(self.passes)}
        offsets, flags = expected_fit(best_x, best_y, best_tmpl, t_first, t_last,
                                      lambda x, y, tmpl: found.get((x, y, tmpl), 0))
        write("fit", *offsets, flags)

    def abort(self, delay, start):
        """Write a snapshot of middling scores that a new search cuts short."""
        tmpl = 0
        tmpl_sum, tmpl_energy = self.stats[tmpl]
        values = []
        for lane in range(self.lanes):
            edge = threshold(29999, tmpl_sum, tmpl_energy, *self.group_stats[lane])
            values.append(edge if edge < NO_THRESHOLD else 0)
        self.writer.line("abort", *start, delay, tmpl, *values)


def neighbour_templates(tmpl):
    angle = tmpl % 16
    scale = tmpl // 16
    return 16 * scale + (angle + 15) % 16, 16 * scale + (angle + 1) % 16


def expected_fit(x, y, tmpl, t_first, t_last, lookup):
    """Offsets and flags of the three parabola fits around (x, y, tmpl)."""
    minus_tmpl, plus_tmpl = neighbour_templates(tmpl)
    pairs = [
        (lookup(x - 1, y, tmpl), lookup(x + 1, y, tmpl), x - 1 < 0 or x + 1 > 32),
        (lookup(x, y - 1, tmpl), lookup(x, y + 1, tmpl), y - 1 < 0 or y + 1 > 32),
        (lookup(x, y, minus_tmpl), lookup(x, y, plus_tmpl),
         not (t_first <= minus_tmpl <= t_last and t_first <= plus_tmpl <= t_last)),
    ]
    centre = lookup(x, y, tmpl)
    offsets = []
    flags = 0
    for axis, (minus, plus, outside) in enumerate(pairs):
        offset, flag = refine_offset(minus, centre, plus, outside)
        offsets.append(offset)
        flags |= flag << (2 * axis)
    return offsets, flags


def template_bank(rng, image, count):
    """Random templates, some cut from the image with noise and contrast changes."""
    bank = []
    for _ in range(count):
        kind = rng.randint(0, 4)
        if kind == 0:
            pixels = np.array([[rng.randint(0, 255) for _ in range(32)] for _ in range(32)], dtype=np.int64)
        elif kind == 1:
            pixels = np.full((32, 32), rng.randint(0, 255), dtype=np.int64)
        else:
            x = rng.randint(0, 32)
            y = rng.randint(0, 32)
            pixels = image[y:y + 32, x:x + 32].copy()
            if kind == 3:
                pixels = 255 - pixels
            elif kind == 4:
                noise = np.array([[rng.randint(-20, 20) for _ in range(32)] for _ in range(32)], dtype=np.int64)
                pixels = np.clip(pixels + noise, 0, 255)
        bank.append(pixels)
    return bank


def pixel_image(rng, flat_corner):
    """A 64 x 64 image of shapes on a background, padded with zeros past column
    and row 63 as the lanes read it."""
    image = np.zeros((96, 96), dtype=np.int64)
    image[0:64, 0:64] = rng.randint(20, 80)
    for _ in range(12):
        x = rng.randint(0, 56)
        y = rng.randint(0, 56)
        image[y:y + rng.randint(4, 20), x:x + rng.randint(4, 20)] = rng.randint(0, 255)
    image[64:, :] = 0
    image[:, 64:] = 0
    noise = np.array([[rng.randint(0, 6) for _ in range(64)] for _ in range(64)], dtype=np.int64)
    image[0:64, 0:64] = np.clip(image[0:64, 0:64] + noise, 0, 255)
    if flat_corner:
        image[0:34, 0:34] = 50
    return image


def write_injections(writer):
    """Refinement cases as centre, template range and the seven scores."""
    cases = [
        # Neighbour above the centre clamps toward it
        (10, 10, 5, 0, 31, 40000, 42000, 45000, 30000, 30000, 20000, 20000),
        # Three equal scores stay at 0 with the clamp flag
        (10, 10, 5, 0, 31, 40000, 40000, 40000, 40000, 40000, 40000, 40000),
        # Peak beyond the search rectangle at x = 32
        (31, 12, 5, 0, 31, 40000, 35000, 44000, 39000, 30000, 30000, 39000),
        # Peak beyond the rectangle at y = 32
        (12, 31, 5, 0, 31, 40000, 30000, 30000, 35000, 44000, 30000, 30000),
        # Ordinary parabolas
        (12, 12, 5, 0, 31, 40000, 30000, 35000, 10000, 39999, 39999, 0),
        (12, 12, 5, 0, 31, 65535, 0, 65534, 65534, 0, 1, 2),
        # Position 0 and a one-template range at angle 15
        (0, 0, 15, 15, 15, 50000, 0, 49000, 0, 49000, 1000, 2000),
        # Both neighbours above the centre
        (5, 6, 16, 16, 31, 30000, 31000, 32000, 32000, 31000, 30000, 30000),
        # Angle wrapping inside a scale
        (7, 8, 16, 16, 31, 30000, 29000, 1000, 100, 29999, 12000, 13000),
        (7, 8, 0, 0, 31, 30000, 29000, 1000, 100, 29999, 12000, 13000),
    ]
    for centre_x, centre_y, tmpl, t_first, t_last, *values in cases:
        minus_tmpl, plus_tmpl = neighbour_templates(tmpl)
        places = [(centre_x, centre_y, tmpl), (centre_x - 1, centre_y, tmpl), (centre_x + 1, centre_y, tmpl),
                  (centre_x, centre_y - 1, tmpl), (centre_x, centre_y + 1, tmpl),
                  (centre_x, centre_y, minus_tmpl), (centre_x, centre_y, plus_tmpl)]
        found = dict(zip(places, values))
        offsets, flags = expected_fit(centre_x, centre_y, tmpl, t_first, t_last,
                                      lambda x, y, t: found.get((x, y, t), 0))
        writer.line("inject", centre_x, centre_y, tmpl, t_first, t_last, *values, *offsets, flags)


def self_check(rng):
    """Hold the threshold and refinement rules to brute force on small ranges."""
    print("scorer_reference: checking thresholds by brute force")
    for _ in range(300):
        tmpl_sum, tmpl_energy = random_window_stats(rng)
        win_sum, win_energy = random_window_stats(rng)
        best = rng.choice([0, 1, 100, 30000, 65000, 65534, 65535, rng.randint(0, 65535)])
        value = threshold(best, tmpl_sum, tmpl_energy, win_sum, win_energy)
        start = max(0, min(value, NO_THRESHOLD) - 300)
        for acc in range(start, min(value, ACC_LIMIT + 1)):
            assert score(acc, tmpl_sum, tmpl_energy, win_sum, win_energy) <= best
        if value < NO_THRESHOLD:
            assert score(value, tmpl_sum, tmpl_energy, win_sum, win_energy) > best
    assert refine_offset(42000, 40000, 45000, False) == (128, CLAMP_FLAG)
    assert refine_offset(40000, 40000, 40000, False) == (0, CLAMP_FLAG)
    assert refine_offset(35000, 40000, 44000, False) == (128, CLAMP_FLAG)
    assert refine_offset(30000, 40000, 35000, False) == (42, 0)
    assert refine_offset(35000, 40000, 30000, False) == (-42, 0)
    print("scorer_reference: self-check passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    self_check(rng)

    with open(args.output, "w") as stream:
        writer = Writer(args.lanes, stream)
        lanes = args.lanes

        # Synthetic statistics, with flat and wrong templates among them
        stats = [random_window_stats(rng) for _ in range(32)]
        stats[3] = (1024 * 100, 1024 * 100 * 100)
        stats[4] = (1000, 1)
        stats[9] = stats[8]
        writer.line("stats", *[value for pair in stats for value in pair])
        print("scorer_reference: synthetic searches")
        search = Search(writer, rng, stats)
        search.run(0, 31, 0, 1, 0, 9, True, 0.2)
        for delay in (1, 20, 150, 400):
            search.abort(delay, (7, 9, 11))
        Search(writer, rng, stats).run(0, 31, 2, 4, 2, 12, True, 0.0)
        Search(writer, rng, stats, wide=True).run(3, 3 + lanes + 2, 5, 6, 2, 12, True, 0.0)

        # Pixel searches with statistics computed from the templates
        for index in range(3):
            print(f"scorer_reference: pixel search {index}")
            image = pixel_image(rng, index == 0)
            bank = template_bank(rng, image, 32)
            stats = [(int(pixels.sum()), int((pixels * pixels).sum())) for pixels in bank]
            writer.line("stats", *[value for pair in stats for value in pair])
            t_first = rng.choice([0, 14, 16])
            t_last = min(31, t_first + rng.choice([1, 5, 9]))
            x_first = 0 if index == 0 else rng.choice([5, 31 - lanes])
            y_first = 0 if index == 0 else rng.choice([10, 30])
            y_last = min(31, y_first + 1)
            Search(writer, rng, stats, image, bank).run(x_first, 31, y_first, y_last, t_first, t_last, True, 0.1)

        # Saturation: every template equal to the window at its place
        image = pixel_image(rng, False)
        bank = [image[0:32, x:x + 32].copy() for x in range(32)]
        stats = [(int(pixels.sum()), int((pixels * pixels).sum())) for pixels in bank]
        writer.line("stats", *[value for pair in stats for value in pair])
        print("scorer_reference: saturation search")
        Search(writer, rng, stats, image, bank).run(0, 31, 0, 0, 0, 5, True, 0.0)

        write_injections(writer)
        writer.line("end")
    print(f"scorer_reference: vectors written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
