#!/usr/bin/env python3
# Fieldfare core utilization check

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import UTILIZATION_TOLERANCE, strip_table  # noqa: E402


def facts(database, settings, shift=None):
    """Cell, SRAM and core areas from an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "utilization.json")
        environment = dict(os.environ, CHECK_DB=database, CHECK_SETTINGS=settings, CHECK_JSON=output)
        environment.setdefault("OUT_DIR", os.path.dirname(database))
        if shift is not None:
            environment["CHECK_SHIFT"] = "%.4f" % shift
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/check_utilization.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("the OpenROAD session that measures the areas failed")
        with open(output) as handle:
            return json.load(handle)


def union_area(boxes):
    """Area covered by a few rectangles, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def check(found):
    failures = []
    _, _, target = strip_table()
    core = found["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in found["macros"])
    cell_area = found["cell_area"]

    # The floorplan's own measure: standard cells and SRAMs over the core
    utilization = (cell_area + macro_area) / core_area
    print("Checking core utilization, (standard cells + SRAMs) / core as the floorplan sizes it")
    print("  core %.2f x %.2f um, %.0f um2" % (core[2] - core[0], core[3] - core[1], core_area))
    print("  %d standard cells, %.0f um2, of which %d antenna diodes take %.0f um2"
          % (found["cell_count"], cell_area, found["antenna_count"], found["antenna_area"]))
    print("  fill and decap, %.0f um2, left out" % found["filler_area"])
    print("  %d SRAMs, %.0f um2" % (len(found["macros"]), macro_area))
    print("  utilization %.2f%%, target %.0f%% within %.0f points"
          % (100 * utilization, 100 * target, 100 * UTILIZATION_TOLERANCE))
    if abs(found["target_utilization"] - target) > 1e-6:
        failures.append("settings: target utilization %.3f, the specification asks %.2f"
                        % (found["target_utilization"], target))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.2f%% is more than %.0f points from %.0f%%"
                        % (100 * utilization, 100 * UTILIZATION_TOLERANCE, 100 * target))
    if not found["macros"] or found["cell_count"] == 0:
        failures.append("no SRAMs or no standard cells in the database")
    if found["unplaced"]:
        failures.append("%d standard cells are not placed" % found["unplaced"])

    # The standard cells' own density, shown but not held
    halo = found["macro_halo"]
    kept_out = [[max(core[0], m["box"][0] - halo), max(core[1], m["box"][1] - halo),
                 min(core[2], m["box"][2] + halo), min(core[3], m["box"][3] + halo)] for m in found["macros"]]
    free = core_area - union_area(kept_out)
    print("Standard-cell density, not held")
    print("  core less the SRAMs and their %.0f um halos %.0f um2, rows %.0f um2 in %d rows"
          % (halo, free, found["row_area"], found["rows"]))
    print("  cells over that area %.2f%%, over the rows %.2f%%"
          % (100 * cell_area / free, 100 * cell_area / found["row_area"]))
    return failures


def run(database, settings, shift=None):
    found = facts(database, settings, shift)
    failures = check(found)
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    print("check_utilization: %s" % ("FAIL" if failures else "PASS"))
    return not failures, found


def selftest(database, settings):
    """The check must pass the design brought to the target and fail it ten points above."""
    _, _, target = strip_table()
    problems = []
    for shift, verdict in ((0.0, True), (0.10, False)):
        print("Selftest: checking the design with cells added or taken out to %.0f%% utilization"
              % (100 * (target + shift)))
        passed, found = run(database, settings, shift)
        if passed != verdict:
            problems.append("the check %s the design at %.0f%%" % ("passed" if passed else "failed",
                                                                    100 * (target + shift)))
    if problems:
        for problem in problems:
            print("Selftest: " + problem)
        print("0 passed, 1 failed")
        print("check_utilization selftest: FAIL")
        return False
    print("Selftest: the check passed the design at the target and failed it above, as it must")
    print("1 passed, 0 failed")
    print("check_utilization selftest: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the core utilization of the final database to the specification")
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    database = os.path.abspath(args.db)
    print("check_utilization: database %s" % database)
    try:
        if not shutil.which("openroad"):
            raise SystemExit("openroad not found")
        if not os.path.exists(database):
            raise SystemExit("no database at %s" % database)
        passed = selftest(database, args.settings) if args.selftest else run(database, args.settings)[0]
    except SystemExit as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed")
        print("check_utilization: FAIL")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
