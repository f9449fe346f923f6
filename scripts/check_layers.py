#!/usr/bin/env python3
# Fieldfare routing layer check

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHOWN = 10


class CheckError(Exception):
    pass


def top_layer():
    with open(os.path.join(ROOT, "signoff/fieldfare.limits.toml"), "rb") as handle:
        return tomllib.load(handle)["routing"]["top_layer"]


def facts(database, top, broken=None):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "layers.json")
        environment = dict(os.environ, CHECK_DB=database, CHECK_TOP_LAYER=top, CHECK_JSON=output)
        if broken:
            environment["CHECK_BREAK"] = broken
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/check_layers.tcl")],
                                    env=environment, cwd=ROOT, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            raise CheckError("the OpenROAD session that reads the wires timed out after 300 s")
        for line in result.stdout.splitlines():
            if line.startswith(("Planted", "Moved", "Decoded", "Matched")):
                print("  " + line)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise CheckError("the OpenROAD session that reads the wires failed")
        with open(output) as handle:
            return json.load(handle)


def table(counts, layers):
    if not counts:
        print("    none")
    for layer in layers:
        if layer in counts:
            print("    %-10s %9d" % (layer, counts[layer]))
    for layer in sorted(set(counts) - set(layers)):
        print("    %-10s %9d" % (layer, counts[layer]))


def offenders(items):
    return ", ".join("%s on %s at %.3f %.3f um (%d of its shapes)" % (item["net"], item["layer"], item["at"][0],
                                                                       item["at"][1], item["shapes"])
                     for item in items[:SHOWN])


def check(found):
    """Run the four checks on the facts, and return the failures."""
    top = found["top_layer"]
    failures = []
    passed = 0

    # Fail a database without routed wires, on which the wire checks below would pass vacuously
    print("Checking that the database is routed")
    print("  %d of %d signal nets routed, %d supply nets left out"
          % (found["routed_nets"], found["signal_nets"], found["supply_nets"]))
    if found["routed_nets"] and sum(found["wire_shapes"].values()):
        passed += 1
    else:
        failures.append("no routed wires in the database")

    print("Checking signal wires up to %s" % top)
    print("  wire shapes and vias by layer:")
    table(found["wire_shapes"], found["layers"])
    high = found["high_wires"]
    if high:
        failures.append("signal nets with wires above %s (%d): %s" % (top, len(high), offenders(high)))
    else:
        passed += 1

    print("Checking special wires of signal nets up to %s" % top)
    if found["special_shapes"]:
        table(found["special_shapes"], found["layers"])
    else:
        print("  no special wires on signal nets")
    print("  %d shapes above %s on %d nets lie on their bond pad bridge (I/O cell to bond pad), allowed"
          % (found["bridge_shapes"], top, found["bridge_nets"]))
    high = found["high_special_wires"]
    if high:
        failures.append("signal nets with special wires above %s (%d): %s" % (top, len(high), offenders(high)))
    else:
        passed += 1

    # Allow signal port shapes above the top layer only on the bond pad of their own net.
    # Supply ports also have pins on the core ring and straps, which are TopMetal1 and TopMetal2 by design.
    print("Checking signal port shapes above %s" % top)
    shapes = [shape for shape in found["high_port_shapes"] if not shape["supply"]]
    stray = [shape for shape in shapes if not shape["pad"]]
    print("  %d ports, %d bond pads, %d port shapes up to %s, %d supply port shapes above it left out"
          % (found["ports"], found["bond_pads"], found["low_port_shapes"], top,
             len(found["high_port_shapes"]) - len(shapes)))
    print("  %d signal port shapes above %s, %d of them on a bond pad of their net"
          % (len(shapes), top, len(shapes) - len(stray)))
    if not shapes and not found["low_port_shapes"]:
        failures.append("no signal port shapes in the database")
    elif stray:
        failures.append("port shapes above %s on no bond pad of their net (%d): %s" % (top, len(stray), ", ".join(
            "%s on %s at %.3f %.3f um" % (shape["port"], shape["layer"], shape["box"][0], shape["box"][1])
            for shape in stray[:SHOWN])))
    else:
        passed += 1
    return passed, failures


def run(database, broken=None):
    top = top_layer()
    print("Reading %s, signal layers Metal1 to %s" % (database, top))
    found = facts(database, top, broken)
    passed, failures = check(found)
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (passed, len(failures)))
    return found, failures


def selftest(database):
    """The check must fail on a TopMetal1 wire added to a signal net, on a TopMetal1 special wire added away from
    a net's bond pad bridge, and on a port pin moved off its pad."""
    results = []
    for broken, reason in (("wire", "with wires above"), ("special", "with special wires above"), ("port", "on no bond pad")):
        print("Selftest: checking the database with a planted %s fault" % broken)
        found, failures = run(database, broken)
        if not found["planted"]:
            raise CheckError("selftest: the %s fault was not planted" % broken)
        name = found["planted"][0]["name"]
        named = [failure for failure in failures
                 if reason in failure and (": %s on " % name in failure or ", %s on " % name in failure)]
        if named:
            print("Selftest: the check failed on the planted %s fault of %s, as it must" % (broken, name))
        else:
            print("Selftest: the check did not name the planted %s fault of %s" % (broken, name))
        results.append(bool(named))
    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Hold signal wires and ports to the signal layers")
    parser.add_argument("--db", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if not shutil.which("openroad"):
            raise CheckError("openroad not found")
        database = os.path.abspath(args.db)
        if not os.path.exists(database):
            raise CheckError("no database at %s" % database)
        passed = selftest(database) if args.selftest else not run(database)[1]
    except CheckError as error:
        print("FAIL %s" % error)
        passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
