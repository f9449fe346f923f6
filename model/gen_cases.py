# Fieldfare bench case generator

import os
import sys
from pathlib import Path

# Pin the BLAS under numpy to one thread, because its start-up otherwise
# spins one thread a core.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ncc_model as model  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
LANES = model.LANES_DEFAULT
STEP_DEGREES = 360.0 / model.ANGLES
SCALES = (1.0, 0.8)
BACKGROUND = 128


# Image generation

def blur(image, sigma):
    radius = int(3 * sigma) + 1
    taps = np.exp(-0.5 * (np.arange(-radius, radius + 1) / sigma) ** 2)
    taps /= taps.sum()
    padded = np.pad(image, radius, mode="reflect")
    rows = np.apply_along_axis(lambda line: np.convolve(line, taps, mode="valid"), 1, padded)
    return np.apply_along_axis(lambda line: np.convolve(line, taps, mode="valid"), 0, rows)


def texture(seed, low=40, high=210, sigma=2.5):
    noise = np.random.default_rng(seed).normal(size=(model.ROI_SIZE, model.ROI_SIZE))
    smooth = blur(noise, sigma)
    smooth = (smooth - smooth.min()) / (smooth.max() - smooth.min())
    return low + (high - low) * smooth


def to_pixels(image):
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def sample_grid(size, shift_x, shift_y, oversample=4):
    steps = (np.arange(size * oversample) + 0.5) / oversample
    centre = size / 2.0
    return np.meshgrid(steps - centre - shift_x, steps - centre - shift_y)


def downsample(image, size, oversample=4):
    return image.reshape(size, oversample, size, oversample).mean(axis=(1, 3))


# Parts

def chip_part(angle_degrees, scale, shift_x=0.0, shift_y=0.0, contrast=1.0):
    """Rectangular part with two terminals and a polarity mark, as value and coverage."""
    u, v = sample_grid(model.TMPL_SIZE, shift_x, shift_y)
    theta = np.radians(angle_degrees)
    along = (u * np.cos(theta) + v * np.sin(theta)) / scale
    across = (-u * np.sin(theta) + v * np.cos(theta)) / scale

    body = (np.abs(along) <= 9.0) & (np.abs(across) <= 5.0)
    terminal = body & (np.abs(along) >= 6.0)
    mark = (np.hypot(along + 3.0, across - 2.5) <= 1.6)
    value = np.full(u.shape, 60.0)
    value[terminal] = 225.0
    value[mark & body] = 200.0
    value = BACKGROUND + contrast * (value - BACKGROUND)
    return downsample(value, model.TMPL_SIZE), downsample(body.astype(float), model.TMPL_SIZE)


def washer_part(shift_x=0.0, shift_y=0.0, outer=9.0, inner=3.5):
    u, v = sample_grid(model.TMPL_SIZE, shift_x, shift_y)
    radius = np.hypot(u, v)
    cover = radius <= outer
    value = np.where(radius <= inner, 70.0, 215.0)
    return downsample(value, model.TMPL_SIZE), downsample(cover.astype(float), model.TMPL_SIZE)


def connector_part():
    """Connector body with pins on a two-pixel pitch, drawn on whole pixels."""
    value = np.full((model.TMPL_SIZE, model.TMPL_SIZE), 40.0)
    cover = np.zeros((model.TMPL_SIZE, model.TMPL_SIZE))
    cover[8:24, 6:26] = 1.0
    for column in range(7, 25, 2):
        value[8:12, column] = 140.0
        value[20:24, column] = 140.0
    return value, cover


def template_of(part, background=BACKGROUND):
    value, cover = part
    return to_pixels(background * (1.0 - cover) + value * cover)


def chip_template(t, contrast=1.0):
    scale = SCALES[t // model.ANGLES]
    return template_of(chip_part((t % model.ANGLES) * STEP_DEGREES, scale, contrast=contrast))


def plant(image, part, x, y):
    """Draw a part's covered pixels over the image with its window at (x, y)."""
    value, cover = part
    region = image[y:y + model.TMPL_SIZE, x:x + model.TMPL_SIZE]
    height, width = region.shape
    region[:] = region * (1.0 - cover[:height, :width]) + value[:height, :width] * cover[:height, :width]


# Case assembly

class Case:
    def __init__(self, name, roi, templates, bounds, prune_en=False, stats=None):
        self.name = name
        self.roi = to_pixels(roi) if roi.dtype != np.uint8 else roi
        self.tmpl = np.zeros((model.TEMPLATES, model.TMPL_SIZE, model.TMPL_SIZE), dtype=np.uint8)
        for t, pixels in templates.items():
            self.tmpl[t] = pixels
        true_stats = model.template_stats(self.tmpl)
        self.stats = [true_stats[t] if t in templates else (0, 0) for t in range(model.TEMPLATES)]
        for t, value in (stats or {}).items():
            self.stats[t] = value
        self.bounds = bounds
        self.prune_en = prune_en
        self.result = model.search(self.roi, self.tmpl, self.stats, bounds, LANES)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "roi.hex", self.roi.reshape(-1), 2)
        write_hex(folder / "tmpl.hex", self.tmpl.reshape(-1), 2)
        write_hex(folder / "stats.hex", [model.pack_stats(s, e) for s, e in self.stats], 11)
        bounds = self.bounds
        config = [bounds.x_first, bounds.x_last, bounds.y_first, bounds.y_last,
                  bounds.t_first, bounds.t_last, int(self.prune_en), 0]
        write_hex(folder / "config.hex", config, 2)
        write_hex(folder / "expect.hex", self.result.expect_words(), 4)


def write_hex(path, values, digits):
    text = "".join(f"{int(value):0{digits}x}\n" for value in values)
    path.write_text(text)


def require(case, condition, what):
    if not condition:
        summary = model.describe(case.name, case.result, case.prune_en)
        raise SystemExit(f"{case.name}: case does not show {what}: {summary}")


# Cases

def workload():
    roi = texture(101)
    plant(roi, chip_part(31.0, SCALES[0], 0.3, -0.2), 9, 1)
    templates = {t: chip_template(t) for t in range(4)}
    case = Case("workload", roi, templates, model.Range(0, 31, 0, 1, 0, 3))
    best = case.result.best
    require(case, (best.x, best.y) == (9, 1) and case.result.flags == 0,
            "the planted part with three fitted offsets")
    return [case]


def pruned():
    roi = texture(202)
    templates = {0: to_pixels(roi[0:32, 6:38])}
    for t in range(1, 8):
        contrast = 1.0 if t % 2 == 0 else 0.12
        templates[t] = chip_template(t, contrast)
    bounds = model.Range(0, 31, 0, 2, 0, 7)
    cases = [Case("pruned_on", roi, templates, bounds, True),
             Case("pruned_off", roi, templates, bounds, False)]
    on, off = cases
    require(on, on.result.best.q == model.Q_MAX and (on.result.best.x, on.result.best.y) == (6, 0),
            "the exact copy in group 0")
    require(on, on.result.expect_words() == off.result.expect_words(), "equal results")
    row0 = sum(1 for entry in on.result.pruned if entry[6] == 0)
    require(on, row0 >= 100, "pruning after row 0")
    return cases


def pruned_near():
    roi = texture(303)
    plant(roi, chip_part(20.0, SCALES[0], 0.4, -7.3), 13, 1)
    noise = np.random.default_rng(304).normal(scale=6.0, size=roi.shape)
    roi = roi + noise

    # Keep the parts in the top rows on a dark ground, so that the remaining
    # template sum falls early and lanes prune in the middle of a pass
    templates = {t: template_of(chip_part(t * STEP_DEGREES, SCALES[0], 0.0, -7.0), 20)
                 for t in range(6)}
    case = Case("pruned_near", roi, templates, model.Range(0, 31, 0, 2, 0, 5), True)
    rows = {entry[6] for entry in case.result.pruned}
    require(case, case.result.best.q < model.Q_MAX and len(rows) > 3,
            "finite thresholds with pruning at several rows")
    return [case]


def pruned_late():
    roi = texture(1919)
    plant(roi, chip_part(5 * STEP_DEGREES, SCALES[0], -0.3, -7.1), 20, 5)
    noise = np.random.default_rng(1920).normal(scale=6.0, size=roi.shape)
    roi = roi + noise

    # End the rows and templates at the best, so that it sits in lane 12 of the last pass, as the third
    # template of its group, the first one that can be pruned
    templates = {t: template_of(chip_part(t * STEP_DEGREES, SCALES[0], 0.0, -7.0), 20)
                 for t in range(3, 6)}
    case = Case("pruned_late", roi, templates, model.Range(8, 23, 5, 5, 3, 5), True)
    best = case.result.best
    require(case, (best.x, best.y, best.template) == (20, 5, 5) and best.q < model.Q_MAX
            and len(case.result.pruned) > 0, "the best in lane 12 of the last pass, with pruning in that pass")
    return [case]


def review_r2():
    roi = texture(404, sigma=2.0)
    part = chip_part(15 * STEP_DEGREES, SCALES[1], -0.3, 0.2)
    plant(roi, part, 15, 4)
    templates = {t: chip_template(t) for t in range(28, 32)}
    case = Case("r2", roi, templates, model.Range(0, 31, 4, 4, 28, 31))
    best = case.result.best
    require(case, (best.x, best.y, best.template) == (15, 4, 31) and best.q < model.Q_MAX,
            "template 31 at the last lane of group 0")
    return [case]


def review_r3():
    cases = []

    roi = texture(505)
    plant(roi, chip_part(5 * STEP_DEGREES, SCALES[0]), 32, 11)
    templates = {t: chip_template(t) for t in range(4, 7)}
    case = Case("r3_x32", roi, templates, model.Range(16, 31, 10, 12, 4, 6))
    require(case, case.result.best.x == 31 and case.result.dx == 128
            and case.result.flags & model.DX_CLAMP, "a clamp toward x = 32")
    cases.append(case)

    roi = texture(606)
    plant(roi, chip_part(9 * STEP_DEGREES, SCALES[0]), 7, 32)
    templates = {t: chip_template(t) for t in range(8, 11)}
    case = Case("r3_y32", roi, templates, model.Range(0, 15, 29, 31, 8, 10))
    require(case, case.result.best.y == 31 and case.result.dy == 128
            and case.result.flags & model.DY_CLAMP, "a clamp toward y = 32")
    cases.append(case)

    roi = texture(707)
    plant(roi, chip_part(2 * STEP_DEGREES, SCALES[0]), 20, 12)
    templates = {t: chip_template(t) for t in range(1, 4)}
    case = Case("r3_rect", roi, templates, model.Range(4, 19, 9, 11, 1, 3))
    best = case.result.best
    require(case, (best.x, best.y) == (19, 11) and case.result.dx == 128 and case.result.dy == 128,
            "clamps toward a peak outside the rectangle")
    cases.append(case)

    roi = texture(808)
    plant(roi, chip_part(15 * STEP_DEGREES, SCALES[0], 0.2, 0.0), 12, 5)
    case = Case("r3_angle15", roi, {15: chip_template(15)}, model.Range(8, 23, 4, 6, 15, 15))
    require(case, case.result.best.template == 15 and case.result.flags & model.DA_EDGE
            and case.result.da == 0, "an angle edge")
    cases.append(case)
    return cases


def review_case5():
    cases = []

    roi = texture(909, low=150, high=230)
    plant(roi, connector_part(), 11, 6)
    templates = {7: template_of(connector_part(), 200)}
    case = Case("c5_both", roi, templates, model.Range(12, 12, 6, 6, 7, 7))
    scores = case.result.refine_scores
    centre = scores[(12, 6, 7)]
    require(case, scores[(11, 6, 7)] > centre and scores[(13, 6, 7)] > centre
            and case.result.flags & model.DX_CLAMP and case.result.dx == -128,
            "both column neighbours above the centre")
    cases.append(case)

    roi = texture(1010)
    plant(roi, washer_part(0.3, -0.25), 17, 9)
    washer = template_of(washer_part())
    templates = {t: washer for t in range(16)}
    case = Case("c5_round", roi, templates, model.Range(17, 17, 9, 9, 0, 15))
    require(case, case.result.best.template == 0 and case.result.da == 0
            and case.result.flags & model.DA_CLAMP, "three equal angle scores")
    cases.append(case)
    return cases


def flat():
    roi = texture(1111)
    plant(roi, chip_part(2 * STEP_DEGREES, SCALES[0], 0.25, 0.0), 26, 0)
    roi[0:40, 0:40] = 97.0
    templates = {0: np.full((32, 32), 150, dtype=np.uint8)}
    for t in range(1, 4):
        templates[t] = chip_template(t)

    # Give template 1 the statistics of a flat template, so that its
    # variance is 0 while its num is not
    stats = {1: (1024 * 100, 1024 * 100 * 100)}
    case = Case("flat", roi, templates, model.Range(0, 31, 0, 0, 0, 3), False, stats)
    engine = model.Engine(case.roi, case.tmpl, case.stats, LANES)
    zero = all(engine.q(x, 0, t) == 0 for x in range(32) for t in (0, 1))
    zero = zero and all(engine.q(x, 0, t) == 0 for x in range(9) for t in range(4))
    positive = max(int(engine.acc[0, x, 1]) * 1024 - case.stats[1][0] * int(engine.win_sum[0, x])
                   for x in range(32)) > 0
    require(case, zero and positive and case.result.best.template == 2
            and case.result.best.x > 15, "zero scores for flat windows and flat templates")
    return [case]


def saturate():
    roi = texture(1212)
    base = np.random.default_rng(1213).integers(20, 110, size=(32, 32)) * 2
    roi[2:34, 21:53] = base
    templates = {0: base.astype(np.uint8), 1: (base // 2 + 40).astype(np.uint8)}
    case = Case("saturate", roi, templates, model.Range(0, 31, 2, 3, 0, 1))
    best = case.result.best
    require(case, (best.x, best.y, best.template, best.q) == (21, 2, 0, model.Q_MAX),
            "saturation with the first maximum kept")
    return [case]


def results():
    roi = texture(1313)
    plant(roi, chip_part(5 * STEP_DEGREES + 4.0, SCALES[0], -0.2, 0.3), 20, 3)
    templates = {t: chip_template(t) for t in range(4, 7)}
    case = Case("results", roi, templates, model.Range(0, 31, 2, 3, 4, 6), True)
    best = case.result.best
    require(case, (best.x, best.y, best.template) == (20, 3, 5) and best.q > 0x8000
            and case.result.flags == 0, "a clear match inside the range")
    return [case]


BUILDERS = (workload, pruned, pruned_near, pruned_late, review_r2, review_r3, review_case5, flat, saturate,
            results)


def main(argv):
    case_dir = Path(argv[0]) if argv else CASE_DIR
    case_dir.mkdir(parents=True, exist_ok=True)
    names = []
    for build in BUILDERS:
        for case in build():
            case.write(case_dir / case.name)
            names.append(case.name)
            result = case.result
            words = " ".join(f"{word:04x}" for word in result.expect_words())
            print(model.describe(case.name, result, case.prune_en))
            print(f"  expect {words}")

            # Read the files back and score them again
            roi, tmpl, stats, bounds, prune_en = model.load_case(case_dir / case.name)
            again = model.search(roi, tmpl, stats, bounds, LANES)
            if again.expect_words() != result.expect_words():
                raise SystemExit(f"{case.name}: files do not reproduce the result")

    (case_dir / "cases.txt").write_text("".join(f"{name}\n" for name in names))
    (case_dir / "GENERATED").write_text(
        "Generated by model/gen_cases.py; do not edit.\n"
        f"Expected results are for LANES = {LANES}.\n")
    print(f"wrote {len(names)} cases to {case_dir}")


if __name__ == "__main__":
    main(sys.argv[1:])
