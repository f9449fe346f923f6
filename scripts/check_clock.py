#!/usr/bin/env python3
# Fieldfare clock tree check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def clock_targets():
    """Insertion and skew limits from the specification, section Floorplan."""
    with open(os.path.join(ROOT, "doc/specification.rst")) as handle:
        text = " ".join(handle.read().split())
    found = re.search(r"Insertion must be at most ([\d.]+) ns from the pad and skew at most ([\d.]+) ns", text)
    if not found:
        raise SystemExit("cannot read the insertion and skew limits from the specification")
    return float(found.group(1)), float(found.group(2))


def facts(database, settings, broken=None):
    """Clock arrival at every sink of clk, from an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "clock.json")
        environment = dict(os.environ, CHECK_DB=database, CHECK_SETTINGS=settings, CHECK_JSON=output)
        environment.setdefault("OUT_DIR", os.path.dirname(database))
        if broken:
            environment["CHECK_BREAK"] = broken
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/check_clock.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True, timeout=3600)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("the OpenROAD session that times the clock failed")
        with open(output) as handle:
            return json.load(handle)


def check(found):
    failures = []
    insertion_limit, skew_limit = clock_targets()
    sinks = sorted(found["sinks"], key=lambda sink: sink[1])
    print("Checking clk at the slow corner, %s parasitics" % found["parasitics"])
    if not sinks:
        return ["no sinks of clk"]
    srams = [sink for sink in sinks if sink[0].endswith("/A_CLK")]
    registers = [sink for sink in sinks if not sink[0].endswith("/A_CLK")]
    earliest, latest = sinks[0], sinks[-1]
    insertion = latest[1]
    skew = latest[1] - earliest[1]
    print("  %d registers from %.3f to %.3f ns, median %.3f ns"
          % (len(registers), registers[0][1], registers[-1][1], registers[len(registers) // 2][1]))
    if srams:
        print("  %d SRAM clock pins from %.3f to %.3f ns" % (len(srams), srams[0][1], srams[-1][1]))
    else:
        failures.append("no SRAM clock pin among the sinks")
    print("  insertion %.3f ns at %s (limit %.2f)" % (insertion, latest[0], insertion_limit))
    print("  skew %.3f ns, from %s to %s (limit %.2f)" % (skew, earliest[0], latest[0], skew_limit))
    if insertion > insertion_limit:
        failures.append("insertion %.3f ns is over %.2f ns" % (insertion, insertion_limit))
    if skew > skew_limit:
        failures.append("skew %.3f ns is over %.2f ns" % (skew, skew_limit))
    return failures


def run(database, settings, broken=None):
    failures = check(facts(database, settings, broken))
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    return not failures


def selftest(database, settings):
    """The check must fail on the design with one SRAM clocked straight from the pad."""
    print("Selftest: checking the design with one SRAM clocked from the pad")
    if run(database, settings, broken="sram"):
        print("Selftest: the check passed an SRAM clocked ahead of the tree")
        return False
    print("Selftest: the check failed on the early SRAM clock, as it must")
    print("1 passed, 0 failed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the core clock tree to its insertion and skew limits")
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
