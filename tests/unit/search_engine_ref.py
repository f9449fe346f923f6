#!/usr/bin/env python3
"""Search engine reference for the unit testbench.

Writes memory images, thresholds and the expected record of every pass
boundary for one scenario into a directory that search_engine_tb.sv reads.
"""

import argparse
import os
import random
import sys

LANES = 16

SCENARIOS = {
    # name: x_first, x_last, y_first, y_last, t_first, t_last, prune, score_cycles, best
    "basic":      (0, 31, 5, 5, 3, 4, 0, 300, "raw"),
    "narrow":     (7, 27, 30, 31, 14, 14, 0, 300, "raw"),
    "prune":      (0, 31, 2, 2, 0, 6, 1, 300, "raw"),
    "stall":      (0, 31, 9, 9, 20, 22, 0, 1500, "raw"),
    "throughput": (0, 31, 0, 3, 0, 7, 0, 300, "raw"),
    "buffers":    (4, 4, 4, 4, 6, 6, 0, 40, "raw"),
    "scorer":     (0, 31, 13, 13, 15, 22, 0, 0, "ncc"),
    "scorer_prune": (0, 31, 13, 13, 15, 22, 1, 0, "ncc"),
}


def make_data(seed):
    rng = random.Random(seed)
    templates = []
    for t in range(32):
        low = rng.randrange(0, 100)
        high = rng.randrange(low + 20, 256)
        templates.append([[rng.randrange(low, high + 1) for _ in range(32)] for _ in range(32)])
    image = [[rng.randrange(0, 256) for _ in range(64)] for _ in range(64)]

    # Plant two template copies so that the best is well defined
    for (t, x0, y0) in ((4, 9, 5), (17, 21, 13)):
        for j in range(32):
            for i in range(32):
                image[y0 + j][x0 + i] = templates[t][j][i]
    # A flat template and a flat patch give zero variances
    templates[30] = [[77] * 32 for _ in range(32)]
    return templates, image


def pixel(image, x, y):
    return image[y][x] if x < 64 and y < 64 else 0


def correlation(template, image, x, y, rows=32):
    total = 0
    for j in range(rows):
        line = image[y + j] if y + j < 64 else [0] * 64
        trow = template[j]
        for i in range(32):
            if x + i < 64:
                total += trow[i] * line[x + i]
    return total


def window_stats(image, x, y):
    total = 0
    energy = 0
    for j in range(32):
        for i in range(32):
            p = pixel(image, x + i, y + j)
            total += p
            energy += p * p
    return total, energy


def template_stats(template):
    total = sum(sum(row) for row in template)
    energy = sum(p * p for row in template for p in row)
    return total, energy


def score(c, st, et, si, ei):
    num = 1024 * c - st * si
    vt = 1024 * et - st * st
    vi = 1024 * ei - si * si
    if num <= 0 or vt == 0 or vi == 0:
        return 0
    if num * num >= vt * vi:
        return 65535
    return min(65535, (65536 * num * num) // (vt * vi))


def offset(sc, sm, sp, edge):
    """Sub-step offset in 1/256 and its EDGE and CLAMP flags."""
    if edge:
        return 0, 1, 0
    if sm >= sc or sp >= sc:
        return (128 if sp > sm else -128 if sm > sp else 0), 0, 1
    num = 128 * (sp - sm)
    den = 2 * sc - sm - sp
    d = abs(num) // den
    return (d if num >= 0 else -d), 0, 0


def refine_fit(templates, image, tstats, bx, by, bt, t_first, t_last):
    def q(x, y, t):
        st, et = tstats[t]
        si, ei = window_stats(image, x, y)
        return score(correlation(templates[t], image, x, y), st, et, si, ei)

    angle = bt % 16
    scale = bt // 16
    tm = 16 * scale + (angle + 15) % 16
    tp = 16 * scale + (angle + 1) % 16
    sc = q(bx, by, bt)
    pairs = []
    edge = bx - 1 < 0 or bx + 1 > 32
    pairs.append((0, 0, edge) if edge else (q(bx - 1, by, bt), q(bx + 1, by, bt), False))
    edge = by - 1 < 0 or by + 1 > 32
    pairs.append((0, 0, edge) if edge else (q(bx, by - 1, bt), q(bx, by + 1, bt), False))
    edge = not (t_first <= tm <= t_last and t_first <= tp <= t_last)
    pairs.append((0, 0, edge) if edge else (q(bx, by, tm), q(bx, by, tp), False))
    offsets = []
    flags = 0
    for n, (sm, sp, edge) in enumerate(pairs):
        d, e, c = offset(sc, sm, sp, edge)
        offsets.append(d & 0x1FF)
        flags |= (e << (2 * n)) | (c << (2 * n + 1))
    return offsets, flags


def row_margins(template, image, x, y, st):
    """C(r) + 255 * R(r) after each row r of 0 to 30."""
    margins = []
    c = 0
    rest = st
    for r in range(31):
        for i in range(32):
            c += template[r][i] * pixel(image, x + i, y + r)
            rest -= template[r][i]
        margins.append(c + 255 * rest)
    return margins


def coarse_passes(x_first, x_last, y_first, y_last, t_first, t_last, prune):
    passes = []
    for y in range(y_first, y_last + 1):
        gx = x_first
        while gx <= x_last:
            for t in range(t_first, t_last + 1):
                live = [gx + k <= x_last for k in range(LANES)]
                passes.append(dict(tmpl=t, x0=gx, y=y, refine=0, first=int(t == t_first),
                                   prunable=int(prune and t >= t_first + 2), live=live))
            gx += LANES
    return passes


def refine_passes(bx, by, bt, t_first, t_last):
    angle = bt % 16
    scale = bt // 16
    tm = 16 * scale + (angle + 15) % 16
    tp = 16 * scale + (angle + 1) % 16
    gx = max(bx - 1, 0)
    passes = []
    for yy in (by - 1, by, by + 1):
        if yy < 0 or yy > 32:
            continue
        first = 1
        for tt in (tm, bt, tp):
            if tt != bt and not (t_first <= tt <= t_last):
                continue
            live = [bx - 1 <= gx + k <= bx + 1 and gx + k <= 32 for k in range(LANES)]
            passes.append(dict(tmpl=tt, x0=gx, y=yy, refine=1, first=first, prunable=0, live=live))
            first = 0
    return passes


def prune_plan(pass_index, prunable, margins_by_lane, rng):
    """Thresholds for one pass: per lane (valid, thr)."""
    plan = [(0, 0)] * LANES
    if not prunable:
        return plan
    mode = {2: 2, 3: 3, 4: 0, 5: 1, 6: 1, 9: 1, 10: 2, 11: 0, 12: 3, 13: 1}.get(pass_index, 0)
    for k in range(LANES):
        m = margins_by_lane[k]
        if m is None:
            continue
        if mode == 0:
            # Prune lane k at a row of its own, some lanes kept
            if k % 3 == 2:
                plan[k] = (1, 0)
            else:
                row = (k * 7 + pass_index) % 31
                plan[k] = (1, m[row] + 1)
        elif mode == 1:
            # Every lane pruned after row 0 or 1, so the pass ends early
            plan[k] = (1, m[k % 2] + 1)
        elif mode == 2:
            # High thresholds that are not valid never prune
            plan[k] = (0, (1 << 26))
        else:
            # Exactly at the margin of row 5 never prunes there
            plan[k] = (1, m[30])
    return plan


def first_pruned_row(margins, valid, thr):
    if not valid:
        return None
    for r, m in enumerate(margins):
        if m < thr:
            return r
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--corrupt", action="store_true",
                        help="spoil one expected value, which the testbench must report")
    args = parser.parse_args()
    global LANES
    LANES = args.lanes
    record_words = 10 + 3 * LANES

    x_first, x_last, y_first, y_last, t_first, t_last, prune, score_cycles, best_mode = SCENARIOS[args.scenario]
    print(f"reference: scenario {args.scenario}, {LANES} lanes")
    templates, image = make_data(args.seed)
    tstats = [template_stats(t) for t in templates]
    rng = random.Random(args.seed + 1)
    os.makedirs(args.outdir, exist_ok=True)

    records = []
    thresholds = []
    best = dict(value=-1 if best_mode == "raw" else 0, x=x_first, y=y_first, tmpl=t_first)

    def run(passes, update_best, use_plan):
        prev = None
        for index, p in enumerate(passes + [None]):
            nxt = passes[index + 1] if p is not None and index + 1 < len(passes) else None
            plan = [(0, 0)] * LANES
            if p is not None and use_plan:
                margins = [row_margins(templates[p["tmpl"]], image, p["x0"] + k, p["y"], tstats[p["tmpl"]][0])
                           if p["live"][k] else None for k in range(LANES)]
                plan = prune_plan(len(thresholds), p["prunable"], margins, rng)
                p["pruned"] = [p["live"][k] and p["prunable"] and
                               first_pruned_row(margins[k], *plan[k]) is not None for k in range(LANES)]
            elif p is not None:
                p["pruned"] = [False] * LANES
            thresholds.append(plan)
            rec = [0] * record_words
            if prev is not None:
                live = [prev["live"][k] and not prev["pruned"][k] for k in range(LANES)]
                rec[0] = 1
                rec[1] = prev["tmpl"]
                rec[2] = prev["x0"]
                rec[3] = prev["y"]
                rec[4] = prev["refine"]
                rec[5] = prev["first"]
                rec[6] = sum(1 << k for k in range(LANES) if live[k])
                for k in range(LANES):
                    x = prev["x0"] + k
                    if live[k]:
                        rec[10 + k] = correlation(templates[prev["tmpl"]], image, x, prev["y"])
                    if prev["first"] and prev["live"][k]:
                        rec[10 + LANES + k], rec[10 + 2 * LANES + k] = window_stats(image, x, prev["y"])
                if update_best:
                    for k in range(LANES):
                        if not live[k]:
                            continue
                        x = prev["x0"] + k
                        if best_mode == "raw":
                            value = rec[10 + k]
                        else:
                            si, ei = window_stats(image, x, prev["y"])
                            st, et = tstats[prev["tmpl"]]
                            value = score(rec[10 + k], st, et, si, ei)
                        if value > best["value"]:
                            best.update(value=value, x=x, y=prev["y"], tmpl=prev["tmpl"])
            if nxt is not None:
                rec[7] = 1
                rec[8] = nxt["tmpl"]
                rec[9] = nxt["prunable"]
            records.append(rec)
            prev = p

    coarse = coarse_passes(x_first, x_last, y_first, y_last, t_first, t_last, prune)
    run(coarse, True, best_mode == "raw")
    refine = refine_passes(best["x"], best["y"], best["tmpl"], t_first, t_last)
    run(refine, False, False)

    if args.corrupt:
        for rec in records:
            if rec[0] and rec[6]:
                lane = (rec[6] & -rec[6]).bit_length() - 1
                rec[10 + lane] += 1
                print(f"reference: expected C of lane {lane} at x0 {rec[2]} y {rec[3]} t {rec[1]} spoiled")
                break

    with open(os.path.join(args.outdir, "tmpl.hex"), "w") as f:
        for t in range(32):
            for j in range(32):
                for w in range(4):
                    word = 0
                    for b in range(8):
                        word |= templates[t][j][8 * w + b] << (8 * b)
                    f.write(f"{word:016x}\n")
    with open(os.path.join(args.outdir, "roi.hex"), "w") as f:
        for y in range(64):
            for w in range(8):
                word = 0
                for b in range(8):
                    word |= image[y][8 * w + b] << (8 * b)
                f.write(f"{word:016x}\n")
    with open(os.path.join(args.outdir, "stats.hex"), "w") as f:
        for st, et in tstats:
            f.write(f"{(st << 26) | et:016x}\n")
    with open(os.path.join(args.outdir, "thr.hex"), "w") as f:
        for plan in thresholds:
            for valid, thr in plan:
                f.write(f"{(valid << 27) | thr:08x}\n")
    with open(os.path.join(args.outdir, "expect.hex"), "w") as f:
        for rec in records:
            for word in rec:
                f.write(f"{word:08x}\n")
    config = [x_first, x_last, y_first, y_last, t_first, t_last, prune, score_cycles,
              int(best_mode == "ncc"), len(coarse), len(records),
              best["x"], best["y"], best["tmpl"], max(best["value"], 0) if best_mode == "ncc" else 0]
    if best_mode == "ncc":
        offsets, flags = refine_fit(templates, image, tstats, best["x"], best["y"], best["tmpl"], t_first, t_last)
        config += offsets + [flags]
        print(f"reference: q {best['value']}, offsets {offsets}, flags {flags:06b}")
    with open(os.path.join(args.outdir, "config.hex"), "w") as f:
        for word in config:
            f.write(f"{word:08x}\n")
    print(f"reference: {len(coarse)} coarse passes, {len(refine)} refinement passes, "
          f"{len(records)} boundaries, best x {best['x']} y {best['y']} t {best['tmpl']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
