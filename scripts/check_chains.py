#!/usr/bin/env python3
# Fieldfare scan chain check

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def chain_rules():
    """Chain count and balance from the specification, section Clocks, resets and modes."""
    with open(os.path.join(ROOT, "doc/specification.rst")) as handle:
        text = " ".join(handle.read().split())
    found = re.search(r"(\w+) scan chains of equal length \(within (\d+)%\)", text)
    words = {"Eight": 8, "eight": 8}
    if not found or found.group(1) not in words:
        raise SystemExit("cannot read the chain count and balance from the specification")
    return words[found.group(1)], int(found.group(2)) / 100.0


def facts(database, settings, broken=None):
    """Chains as traced in an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "chains.json")
        environment = dict(os.environ, CHECK_DB=database, CHECK_SETTINGS=settings, CHECK_JSON=output)
        environment.setdefault("OUT_DIR", os.path.dirname(database))
        if broken:
            environment["CHECK_BREAK"] = broken
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/check_chains.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("the OpenROAD session that traces the chains failed")
        with open(output) as handle:
            return json.load(handle)


def check(found):
    failures = []
    count, balance = chain_rules()
    chains = found["chains"]
    shift = set(found["shift_clocks"])
    first_stage = found["synchronizer_first_stage"]

    print("Checking %d chains" % len(chains))
    if len(chains) != count:
        failures.append("%d chains, the specification asks %d" % (len(chains), count))
    lengths = []
    lockups = 0
    for chain in chains:
        index = chain["index"]
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        lengths.append(len(flops))
        if chain["problem"]:
            failures.append("chain %d: %s" % (index, chain["problem"]))
        if chain["end"] != "scan_out[%d]" % index:
            failures.append("chain %d ends at %s, not scan_out[%d]" % (index, chain["end"] or "nothing", index))
        for element in flops:
            if element["domain"] not in shift or element["inverted"]:
                failures.append("chain %d holds %s on %s%s" % (index, element["name"], element["domain"],
                                                               " inverted" if element["inverted"] else ""))
        if flops and fnmatch.fnmatchcase(flops[-1]["name"], first_stage):
            failures.append("chain %d ends on synchronizer first stage %s" % (index, flops[-1]["name"]))

        # A lockup latch on the launching clock between every two flops of different clocks
        previous = None
        latch = None
        for element in chain["elements"]:
            if element["kind"] == "lockup":
                lockups += 1
                if latch is not None or previous is None:
                    failures.append("chain %d: lockup latch %s has no flop before it" % (index, element["name"]))
                latch = element
                continue
            if previous is not None and previous["domain"] != element["domain"]:
                if latch is None:
                    failures.append("chain %d passes from %s to %s at %s without a lockup latch"
                                    % (index, previous["domain"], element["domain"], element["name"]))
                elif latch["domain"] != previous["domain"]:
                    failures.append("chain %d: lockup latch %s runs on %s, the launching clock is %s"
                                    % (index, latch["name"], latch["domain"], previous["domain"]))
            elif latch is not None:
                failures.append("chain %d: lockup latch %s sits between flops of one clock" % (index, latch["name"]))
            previous = element
            latch = None
        print("  chain %d: %d flops, %d clock changes, ends at %s"
              % (index, len(flops), sum(1 for a, b in zip(flops, flops[1:]) if a["domain"] != b["domain"]),
                 chain["end"] or "nothing"))

    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print("  longest %d, shortest %d, %.2f%% apart; %d lockup latches" % (max(lengths), min(lengths), 100 * spread, lockups))
        if spread > balance:
            failures.append("chains differ by %.2f%%, more than %.0f%%" % (100 * spread, 100 * balance))
    else:
        failures.append("an empty chain")

    print("Checking the flops off the chains")
    missed = [flop for flop in found["off_chain"] if flop["domain"] in shift and not flop["inverted"]]
    for flop in missed[:20]:
        failures.append("%s on %s is on no chain" % (flop["name"], flop["domain"]))
    if len(missed) > 20:
        failures.append("%d more flops on shift clocks are on no chain" % (len(missed) - 20))
    print("  %d scan flops off the chains, %d of them on a shift clock" % (len(found["off_chain"]), len(missed)))
    return failures


def run(database, settings, broken=None):
    failures = check(facts(database, settings, broken))
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    return not failures


def selftest(database, settings):
    """The check must fail on the design with one lockup latch taken out."""
    print("Selftest: checking the design with its first lockup latch taken out")
    if run(database, settings, broken="lockup"):
        print("Selftest: the check passed a chain without its lockup latch")
        return False
    print("Selftest: the check failed on the missing lockup latch, as it must")
    print("1 passed, 0 failed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the stitched scan chains to the specification")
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
