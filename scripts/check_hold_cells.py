#!/usr/bin/env python3
# Fieldfare hold cell check

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Hold cells must stay under 8% of the cell area (the requirements, section
# Clock tree). The specification gives no other figure for it.
HOLD_LIMIT = 0.08


def facts(database, settings, broken=None):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "hold.json")
        environment = dict(os.environ, CHECK_DB=database, CHECK_SETTINGS=settings, CHECK_JSON=output)
        environment.setdefault("OUT_DIR", os.path.dirname(database))
        if broken:
            environment["CHECK_BREAK"] = broken
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/check_hold_cells.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("the OpenROAD session that counts the cells failed")
        with open(output) as handle:
            return json.load(handle)


def run(database, settings, broken=None):
    found = facts(database, settings, broken)
    share = found["hold_area"] / found["cell_area"] if found["cell_area"] else 1.0
    print("Checking hold cells")
    print("  %d hold cells, %.0f of %.0f um2, %.2f%% (limit %.0f%%)"
          % (found["hold_cells"], found["hold_area"], found["cell_area"], 100 * share, 100 * HOLD_LIMIT))
    failures = []
    if found["cell_area"] <= 0:
        failures.append("no cells")
    elif share >= HOLD_LIMIT:
        failures.append("hold cells take %.2f%% of the cell area" % (100 * share))
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    return not failures


def selftest(database, settings):
    """The check must fail once delay cells worth a tenth of the cell area are added."""
    print("Selftest: checking the design with delay cells added")
    if run(database, settings, broken="delays"):
        print("Selftest: the check passed too many hold cells")
        return False
    print("Selftest: the check failed on the added delay cells, as it must")
    print("1 passed, 0 failed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the hold cell area under its limit")
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not shutil.which("openroad"):
        raise SystemExit("openroad not found")
    database = os.path.abspath(args.db)
    if not os.path.exists(database):
        raise SystemExit("no database at %s" % database)
    passed = selftest(database, args.settings) if args.selftest else run(database, args.settings)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
