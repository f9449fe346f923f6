# Reference model self-test

import os
import sys
import time
from pathlib import Path

# Pin the BLAS under numpy to one thread, because its start-up otherwise
# spins one thread a core.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import ncc_model as model  # noqa: E402

CASE_DIR = HERE.parent / "tests" / "cases"


def random_roi(rng):
    return rng.integers(0, 256, size=(64, 64)).astype(np.uint8)


def random_templates(rng):
    return rng.integers(0, 256, size=(32, 32, 32)).astype(np.uint8)


def smooth(rng, shape, passes=3):
    image = rng.normal(size=shape)
    for _ in range(passes):
        image = (image + np.roll(image, 1, 0) + np.roll(image, 1, 1) + np.roll(image, -1, 0)
                 + np.roll(image, -1, 1)) / 5.0
    image = (image - image.min()) / (image.max() - image.min())
    return image


def float_score(window, template):
    w = window.astype(np.float64).ravel()
    t = template.astype(np.float64).ravel()
    w -= w.mean()
    t -= t.mean()
    cross = (w * t).sum()
    if cross <= 0:
        return 0.0
    return 65536.0 * cross * cross / ((w * w).sum() * (t * t).sum())


def model_score(window, template):
    w = window.astype(np.int64)
    t = template.astype(np.int64)
    return model.score(int((w * t).sum()), int(t.sum()), int((t * t).sum()),
                       int(w.sum()), int((w * w).sum()))


# Addressing

def test_addressing():
    assert model.roi_address(13, 2) == (17, 5)
    assert model.roi_address(63, 63) == (511, 7)
    assert model.template_address(6, 9, 3) == (1, 269, 1)
    assert model.template_address(31, 31, 31) == (7, 511, 7)

    rng = np.random.default_rng(1)
    roi = random_roi(rng)
    words = model.roi_to_words(roi)
    assert (words[17] >> 40) & 0xFF == roi[2, 13]
    assert np.array_equal(model.roi_from_words(words), roi)
    tmpl = random_templates(rng)
    banks = model.templates_to_words(tmpl)
    assert (banks[1][269] >> 8) & 0xFF == tmpl[6, 3, 9]
    assert np.array_equal(model.templates_from_words(banks), tmpl)

    # Check that every template byte has its own place
    places = {model.template_address(t, i, j) for t in range(32) for j in range(32) for i in range(32)}
    assert len(places) == 32 * 1024
    assert model.unpack_stats(model.pack_stats(0x3FFFF, 0x3FFFFFF)) == (0x3FFFF, 0x3FFFFFF)


# Scores

def test_score_against_float():
    rng = np.random.default_rng(2)
    checked = 0
    for trial in range(400):
        template = rng.integers(0, 256, size=(32, 32))
        gain = rng.uniform(-1.0, 1.0)
        noise = rng.normal(scale=rng.uniform(1, 120), size=(32, 32))
        window = np.clip(np.rint(128 + gain * (template - 128) + noise), 0, 255)
        expected = float_score(window, template)
        got = model_score(window, template)
        assert abs(got - min(expected, 65535.0)) <= 1.0, (trial, got, expected)
        checked += 1
    assert checked == 400


def test_score_special_values():
    rng = np.random.default_rng(3)
    template = rng.integers(0, 128, size=(32, 32))
    assert model_score(template, template) == model.Q_MAX
    assert model_score(2 * template + 3, template) == model.Q_MAX
    assert model_score(np.full((32, 32), 77), template) == 0
    assert model_score(template, np.full((32, 32), 77)) == 0
    assert model_score(255 - template, template) == 0

    # Score a positive num against flat host statistics
    w = template.astype(np.int64)
    acc = int((w * w).sum())
    assert model.score(acc, 1024 * 50, 1024 * 2500, int(w.sum()), int((w * w).sum())) == 0


def test_score_widths():
    acc = 1024 * 255 * 255
    total = 1024 * 255
    energy = 1024 * 255 * 255
    assert acc < model.ACC_LIMIT and total < 1 << 18 and energy < 1 << 26
    assert 1024 * acc < 1 << 36 and total * total < 1 << 36
    assert 1024 * energy < 1 << 36


# Thresholds

def test_threshold_matches_bisection():
    rng = np.random.default_rng(4)
    count = 0
    for trial in range(300):
        template = np.rint(255 * smooth(rng, (32, 32))).astype(np.int64)
        window = np.rint(255 * smooth(rng, (32, 32))).astype(np.int64)
        st, et = int(template.sum()), int((template * template).sum())
        si, ei = int(window.sum()), int((window * window).sum())
        best = int(rng.choice([0, 1, 100, 30000, 65534, 65535, int(rng.integers(0, 65536))]))
        thr = model.threshold(best, st, et, si, ei)
        assert thr == model.threshold_bisection(best, st, et, si, ei), (trial, best)
        if thr < model.ACC_LIMIT:
            assert model.score(thr, st, et, si, ei) > best
            if thr > 0:
                assert model.score(thr - 1, st, et, si, ei) <= best
            count += 1
        else:
            assert model.score(model.ACC_LIMIT - 1, st, et, si, ei) <= best
    assert count > 100


def test_threshold_brute_force():
    rng = np.random.default_rng(5)
    span = 1 << 14
    for trial in range(60):
        template = rng.integers(0, 4, size=(32, 32)).astype(np.int64)
        window = rng.integers(0, 4, size=(32, 32)).astype(np.int64)
        st, et = int(template.sum()), int((template * template).sum())
        si, ei = int(window.sum()), int((window * window).sum())
        for best in (0, 5, 1000, 40000, 65000, 65535):
            thr = model.threshold(best, st, et, si, ei)
            if best == model.Q_MAX:
                assert thr == model.THR_NONE
                continue
            first = next((c for c in range(span) if model.score(c, st, et, si, ei) > best), None)
            if first is None:
                assert thr >= span, (trial, best, thr)
            else:
                assert thr == first, (trial, best, thr, first)
    assert model.threshold(100, 1024, 1024, 1024, 1024) == model.THR_NONE


def test_threshold_edges():
    assert model.threshold(65535, 500000 // 4, 9000000, 100000, 12000000) == model.THR_NONE
    assert model.threshold(0, 1024 * 9, 1024 * 81, 5000, 100000) == model.THR_NONE


# Search order and geometry

def spec_order(bounds, lanes):
    order = []
    for y in range(bounds.y_first, bounds.y_last + 1):
        gx = bounds.x_first
        while gx <= bounds.x_last:
            for t in range(bounds.t_first, bounds.t_last + 1):
                order.append((t, gx, y, [gx + k for k in range(lanes) if gx + k <= bounds.x_last]))
            gx += lanes
    return order


def test_pass_order():
    rng = np.random.default_rng(6)
    for lanes in range(model.LANES_MIN, model.LANES_MAX + 1):
        for _ in range(20):
            a, b = sorted(rng.integers(0, 32, size=2))
            c, d = sorted(rng.integers(0, 32, size=2))
            e, f = sorted(rng.integers(0, 32, size=2))
            bounds = model.Range(int(a), int(b), int(c), int(d), int(e), int(f))
            passes = list(model.coarse_passes(bounds, lanes))
            got = [(p.template, p.group_x, p.y, p.positions()) for p in passes]
            assert got == spec_order(bounds, lanes)
            assert len(passes) == model.coarse_pass_count(bounds, lanes)
        full = model.coarse_pass_count(model.Range(), lanes)
        assert full == (2048 if lanes >= 16 else 3072), (lanes, full)


def test_group_spans():
    for lanes in range(model.LANES_MIN, model.LANES_MAX + 1):
        assert model.check_spans(lanes) == [], lanes

    # Check that a 48-pixel row buffer cannot serve 20 lanes
    failures = model.check_spans(20, row_pixels=48)
    assert failures, "48-pixel rows should fail at 20 lanes"
    assert any(span["needs"] == 51 for _, _, span in failures)

    spans = model.group_spans(model.Range(1, 31, 0, 0, 0, 0), 20)
    coarse = [s for s in spans if s["kind"] == "coarse"]
    assert [s["group_x"] for s in coarse] == [1, 21]
    assert coarse[1]["last_live_pixel"] == 62 and coarse[1]["group_end_pixel"] == 71


def test_refine_geometry():
    bounds = model.Range()
    passes = model.refine_passes(0, 0, 0, bounds)
    assert [(p.y, p.template) for p in passes] == [(0, 15), (0, 0), (0, 1), (1, 15), (1, 0), (1, 1)]
    assert passes[0].positions() == [0, 1]
    passes = model.refine_passes(31, 31, 17, model.Range(0, 31, 0, 31, 17, 17))
    assert [(p.y, p.template) for p in passes] == [(30, 17), (31, 17), (32, 17)]
    assert passes[0].positions() == [30, 31, 32]
    assert model.neighbour_templates(16) == (31, 17)
    assert model.neighbour_templates(15) == (14, 0)


# Pruning

def test_pruned_equals_unpruned():
    rng = np.random.default_rng(7)
    total_pruned = 0
    early = 0
    finite = 0
    for trial in range(25):
        roi = np.rint(255 * smooth(rng, (64, 64), passes=rng.integers(0, 4))).astype(np.uint8)
        tmpl = np.rint(255 * smooth(rng, (32, 32, 32))).astype(np.uint8)

        lanes = int(rng.integers(model.LANES_MIN, model.LANES_MAX + 1))
        a, b = sorted(rng.integers(0, 32, size=2))
        c = int(rng.integers(0, 30))
        e = int(rng.integers(0, 26))
        bounds = model.Range(int(a), int(b), c, c + int(rng.integers(0, 3)), e, e + int(rng.integers(2, 7)))

        # Copy an early window into an early template, some with noise
        x = int(rng.integers(bounds.x_first, bounds.x_last + 1))
        t = bounds.t_first + int(rng.integers(0, 2))
        tmpl[t] = roi[bounds.y_first:bounds.y_first + 32, x:x + 32]
        if rng.random() < 0.5:
            noise = rng.integers(-40, 41, size=(32, 32))
            tmpl[t] = np.clip(tmpl[t].astype(int) + noise, 0, 255)

        # Darken the lower rows of some templates so that they prune early
        for t in rng.choice(32, size=8, replace=False):
            tmpl[t, 12:] //= 16
        engine = model.Engine(roi, tmpl, None, lanes)
        plain = engine.coarse(bounds, False)
        pruned = engine.coarse(bounds, True)
        assert plain[0] == pruned[0], (trial, plain[0], pruned[0])

        # Check each pruned candidate against the best it was pruned with
        bests = []
        best = model.Best(bounds.x_first, bounds.y_first, bounds.t_first, 0)
        for p in model.coarse_passes(bounds, lanes):
            for x in p.positions():
                if engine.q(x, p.y, p.template) > best.q:
                    best = model.Best(x, p.y, p.template, engine.q(x, p.y, p.template))
            bests.append(best.q)
        for number, t, gx, y, lane, x, row in pruned[2]:
            bound = bests[number - 3] if number >= 3 else 0
            assert engine.q(x, y, t) <= bound
            early += row < 30
            finite += bound < model.Q_MAX
        total_pruned += len(pruned[2])
    print(f"    {total_pruned} candidates pruned, {early} before row 30, "
          f"{finite} against a best below {model.Q_MAX}")
    assert total_pruned > 1000 and early > 100 and finite > 100


def test_full_search_time():
    rng = np.random.default_rng(8)
    roi = np.rint(255 * smooth(rng, (64, 64))).astype(np.uint8)
    tmpl = np.rint(255 * smooth(rng, (32, 32, 32))).astype(np.uint8)
    tmpl[5] = roi[20:52, 11:43]
    start = time.monotonic()
    result = model.search(roi, tmpl, None, model.Range())
    elapsed = time.monotonic() - start
    print(f"    full search with and without pruning: {elapsed:.2f} s, "
          f"{len(result.pruned)} of {result.candidates} pruned")
    assert (result.best.x, result.best.y, result.best.template) == (11, 20, 5)
    assert result.best.q == model.Q_MAX and result.coarse_passes == 2048
    assert elapsed < 60.0


def test_first_maximum_wins():
    rng = np.random.default_rng(11)

    # Tile the ROI with period 5, so that one template matches everywhere
    tile = rng.integers(0, 256, size=(5, 5))
    roi = np.tile(tile, (13, 13))[:64, :64].astype(np.uint8)
    tmpl = np.zeros((32, 32, 32), dtype=np.uint8)
    for t in (6, 7, 8):
        tmpl[t] = roi[3:35, 2:34]
    for lanes in (12, 16, 20):
        result = model.search(roi, tmpl, None, model.Range(0, 31, 1, 31, 6, 8), lanes)
        assert (result.best.x, result.best.y, result.best.template) == (2, 3, 6), lanes
        assert result.best.q == model.Q_MAX

    # Tie two groups of one row, where the left group must win
    result = model.search(roi, tmpl, None, model.Range(7, 31, 3, 3, 7, 8))
    assert (result.best.x, result.best.y, result.best.template) == (7, 3, 7)


# Refinement

def test_refine_offsets():
    assert model.offset(42000, 40000, 45000) == (128, model.CLAMP)
    assert model.offset(45000, 40000, 42000) == (-128, model.CLAMP)
    assert model.offset(40000, 40000, 40000) == (0, model.CLAMP)
    assert model.offset(35000, 40000, 44000) == (128, model.CLAMP)
    assert model.offset(40000, 40000, 30000) == (-128, model.CLAMP)
    assert model.offset(0, 0, 0) == (0, model.CLAMP)
    assert model.offset(30000, 40000, 35000) == (42, 0)
    assert model.offset(35000, 40000, 30000) == (-42, 0)
    assert model.offset(39999, 40000, 0) == (-127, 0)
    assert model.offset(None, 40000, 45000) == (0, model.EDGE)
    assert model.offset(45000, 40000, None) == (0, model.EDGE)

    # Keep every offset within a half step
    rng = np.random.default_rng(9)
    for _ in range(5000):
        sm, sc, sp = (int(v) for v in rng.integers(0, 65536, size=3))
        d, flag = model.offset(sm, sc, sp)
        assert -128 <= d <= 128
        assert (flag == model.CLAMP) == (sm >= sc or sp >= sc)


def test_refine_search():
    rng = np.random.default_rng(10)
    roi = np.rint(40 + 170 * smooth(rng, (64, 64))).astype(np.uint8)
    tmpl = np.zeros((32, 32, 32), dtype=np.uint8)
    tmpl[3] = roi[7:39, 32:64]
    tmpl[2] = np.rint(255 * smooth(rng, (32, 32))).astype(np.uint8)
    tmpl[4] = np.rint(255 * smooth(rng, (32, 32))).astype(np.uint8)

    # Put the peak at x = 32, outside the search, so that dx clamps
    result = model.search(roi, tmpl, None, model.Range(16, 31, 6, 8, 2, 4))
    assert (result.best.x, result.best.y, result.best.template) == (31, 7, 3)
    assert result.dx == 128 and result.flags & model.DX_CLAMP
    assert result.refine_passes == 9

    # Narrow to one template, which leaves no angle neighbours
    result = model.search(roi, tmpl, None, model.Range(16, 31, 6, 8, 3, 3))
    assert result.da == 0 and result.flags & model.DA_EDGE and result.refine_passes == 3


# ROI buffers

def run_buffers(schedule, cycles=None):
    buffers = model.Buffers()
    trace = buffers.run(schedule, cycles)
    return buffers, trace


def test_buffers_frames_faster_than_search():
    schedule = {0: ["tmpl_valid", "auto_on"], 1: ["begin"], 10: ["complete"],
                12: ["begin"], 20: ["complete"], 22: ["begin"], 30: ["complete"],
                32: ["begin"], 40: ["complete"], 45: ["end"], 50: ["begin"],
                58: ["complete"], 70: ["end"]}
    buffers, trace = run_buffers(schedule, 80)
    assert [(cycle, frame) for cycle, _, frame in buffers.searches] == [(10, 1), (46, 4), (71, 5)]
    assert [frame for _, frame in buffers.results] == [1, 4]
    assert buffers.skipped == 2 and buffers.captured == 5 and buffers.discarded == 0
    assert trace[22]["state"] == (model.SEARCHING, model.FILLING)
    assert trace[45]["state"] == (model.EMPTY, model.FULL)
    assert buffers.error_names() == {"SKIPPED"}


def test_buffers_start_after_reset():
    buffers, trace = run_buffers({0: ["reset"], 1: ["start"]}, 3)
    assert buffers.error_names() == {"NO_FRAME", "NO_TEMPLATES"}
    assert trace[2]["state"] == (model.EMPTY, model.EMPTY) and not trace[2]["busy"]

    buffers, trace = run_buffers({0: ["reset"], 1: ["tmpl_valid"], 2: ["start"]}, 4)
    assert buffers.errors == [(2, "NO_FRAME")] and buffers.searches == []


def test_buffers_complete_and_start_together():
    schedule = {0: ["tmpl_valid", "begin"], 4: ["complete"], 5: ["begin"],
                10: ["complete", "start"]}
    buffers, trace = run_buffers(schedule, 12)
    assert buffers.searches == [(10, 1, 2)]
    assert buffers.skipped == 1
    assert trace[10]["state"] == (model.EMPTY, model.SEARCHING)


def test_buffers_bist_mid_capture():
    schedule = {0: ["tmpl_valid", "begin"], 5: ["complete"], 6: ["start"], 8: ["begin"],
                20: ["bist"], 25: ["complete"], 30: ["begin"], 40: ["start"], 45: ["bist"],
                60: ["bist_done"], 61: ["start"], 62: ["tmpl_valid"], 63: ["begin"],
                70: ["complete"], 71: ["start"]}
    buffers, trace = run_buffers(schedule, 75)
    names = [name for _, name in buffers.errors]
    assert names == ["ABORTED", "DISCARDED", "START_BUSY", "NO_TEMPLATES", "NO_FRAME"], names
    assert buffers.discarded == 1 and buffers.captured == 2
    assert trace[20]["state"] == (model.EMPTY, model.EMPTY) and trace[20]["bist"]
    assert trace[30]["state"] == (model.EMPTY, model.EMPTY)
    assert buffers.results == [] and buffers.searches == [(6, 0, 1), (71, 0, 2)]
    assert (30, "begin") in buffers.ignored and (45, "bist") in buffers.ignored


def test_buffers_other_rules():
    # Overwrite the waiting frame while the other buffer is searched
    schedule = {0: ["tmpl_valid", "begin"], 5: ["complete"], 6: ["start"], 7: ["begin"],
                9: ["complete"], 11: ["begin"], 12: ["abort"], 20: ["end", "start"],
                21: ["start"]}
    buffers, trace = run_buffers(schedule, 23)
    assert buffers.skipped == 1 and buffers.discarded == 1
    assert trace[11]["state"] == (model.SEARCHING, model.FILLING)
    assert trace[12]["state"] == (model.SEARCHING, model.EMPTY)
    assert buffers.errors[-1] == (21, "NO_FRAME") and (20, "START_BUSY") in buffers.errors
    assert buffers.results == [(20, 1)]

    # Keep the newest complete frame
    schedule = {0: ["begin"], 3: ["complete"], 4: ["begin"], 8: ["complete"],
                9: ["tmpl_valid", "start"]}
    buffers, trace = run_buffers(schedule, 10)
    assert trace[8]["state"] == (model.EMPTY, model.FULL)
    assert buffers.searches == [(9, 1, 2)] and buffers.skipped == 1

    # Wrap the counters at 256
    schedule = {}
    for frame in range(300):
        schedule[3 * frame] = ["begin"]
        schedule[3 * frame + 1] = ["abort"]
    buffers, _ = run_buffers(schedule)
    assert buffers.discarded == 300 % 256


# Bench cases

def test_cases_current():
    names = (CASE_DIR / "cases.txt").read_text().split()
    assert names, "no cases listed"
    for name in names:
        folder = CASE_DIR / name
        roi, tmpl, stats, rng, prune_en = model.load_case(folder)
        result = model.search(roi, tmpl, stats, rng)
        assert model.read_hex(folder / "expect.hex") == result.expect_words(), name
        print(f"    {model.describe(name, result, prune_en)}")


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        print(f"{name} ...", flush=True)
        start = time.monotonic()
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
            continue
        print(f"PASS {name} ({time.monotonic() - start:.2f} s)", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
