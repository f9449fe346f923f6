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


def facts(database, settings, spef, broken=None):
    """Clock arrival at every sink of clk, from an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "clock.json")
        environment = dict(os.environ, CHECK_DB=database, CHECK_SETTINGS=settings, CHECK_SPEF=spef,
                           CHECK_JSON=output)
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
    # The timer lists the SRAM clock pins among the registers as well, so
    # each pin is taken once
    sinks = sorted(dict(found["sinks"]).items(), key=lambda sink: sink[1])
    print("Checking clk at the slow corner, parasitics from %s" % found["parasitics"])
    if not sinks:
        return ["no sinks of clk"]
    srams = [sink for sink in sinks if sink[0].endswith(("/A_CLK", "/A_BIST_CLK"))]
    registers = [sink for sink in sinks if sink not in srams]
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
        failures.append("skew %.3f ns is over %.2f ns, from %s to %s" % (skew, skew_limit, earliest[0], latest[0]))
    return failures


def run(database, settings, spef, broken=None):
    found = facts(database, settings, spef, broken)
    failures = check(found)
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    return not failures, failures, found


def selftest(database, settings, spef):
    """The check must fail on the design with one SRAM clocked straight from the pad, and for that reason."""
    print("Selftest: checking the design with one SRAM clocked from the pad")
    passed, failures, found = run(database, settings, spef, broken="sram")
    if passed:
        print("Selftest: the check passed an SRAM clocked ahead of the tree")
        return False

    # The design may miss its skew already, so the failure must name the broken SRAM
    early = "%s/A_CLK" % found["broken"]
    if not found["broken"] or not any(failure.startswith("skew") and (" from %s to " % early) in failure
                                      for failure in failures):
        print("Selftest: the check failed, but its skew does not start at %s" % early)
        print("0 passed, 1 failed")
        return False
    print("Selftest: the check failed on the early SRAM clock, as it must")
    print("1 passed, 0 failed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the core clock tree to its insertion and skew limits")
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--spef", help="parasitics of a routed database (default: 6_final.spef beside it)")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not shutil.which("openroad"):
        raise SystemExit("openroad not found")
    database = os.path.abspath(args.db)
    if not os.path.exists(database):
        raise SystemExit("no database at %s" % database)
    spef = os.path.abspath(args.spef or os.path.join(os.path.dirname(database), "6_final.spef"))
    if args.selftest:
        passed = selftest(database, args.settings, spef)
    else:
        passed = run(database, args.settings, spef)[0]
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
