#!/usr/bin/env python3
# Fieldfare scan chain files

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_chains  # noqa: E402
from check_floorplan import SIDES, pin_table  # noqa: E402


def trace(database, settings):
    """Every cell of every chain, from an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "chains.json")
        environment = dict(os.environ, CHAIN_DB=database, CHAIN_SETTINGS=settings, CHAIN_JSON=output)
        environment.setdefault("OUT_DIR", os.path.dirname(database))
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/chain_files.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("the OpenROAD session that traces the chains failed")
        for line in result.stdout.splitlines():
            if line.startswith("chain "):
                print("  " + line)
        with open(output) as handle:
            return json.load(handle)["chains"]


def netlist_name(name):
    """Instance name as the final netlist writes it, without the database's escapes."""
    return name.replace("\\", "")


def storage(chain):
    return [element for element in chain["elements"] if element["kind"] in ("flop", "lockup")]


def stitch_report(path):
    """Flops of each chain in order, with their clocks, as the stitching stage recorded them."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = chains.setdefault(int(words[1]), {"length": int(words[3]), "flops": []})
            else:
                current["flops"].append((words[0], words[1]))
    return chains


def compare(chains, report, checker):
    """Differences between the traced chains, the stitching report and the chain check's own trace."""
    failures = []
    checked = {chain["index"]: chain for chain in checker["chains"]}
    for chain in chains:
        index = chain["index"]
        flops = [(element["name"], element["clock"]) for element in chain["elements"] if element["kind"] == "flop"]
        if chain["problem"]:
            failures.append("chain %d: %s" % (index, chain["problem"]))
        if chain["scan_out"] != "scan_out[%d]" % index:
            failures.append("chain %d ends at %s" % (index, chain["scan_out"] or "nothing"))
        if any(element["inverted"] for element in chain["elements"]):
            print("  chain %d holds inverted bits" % index)

        stitched = report.get(index)
        if stitched is None:
            failures.append("chain %d is missing from the stitching report" % index)
        elif stitched["length"] != len(flops) or stitched["flops"] != flops:
            failures.append("chain %d: %d flops traced, the stitching report lists %d%s"
                            % (index, len(flops), stitched["length"],
                               "" if stitched["length"] != len(flops) else " in another order or on other clocks"))

        other = checked.get(index)
        if other is None:
            failures.append("chain %d is missing from the chain check's trace" % index)
            continue
        mine = [(element["kind"], element["name"], element["clock"]) for element in storage(chain)]
        theirs = [(element["kind"], element["name"], element["domain"]) for element in other["elements"]]
        if mine != theirs or other["end"] != chain["scan_out"]:
            failures.append("chain %d: %d flops and latches traced, the chain check traces %d%s"
                            % (index, len(mine), len(theirs),
                               "" if len(mine) != len(theirs) else " in another order or on other clocks"))
    return failures


def pad_numbers():
    """Pad number of each port, counted counter-clockwise from the south-west corner."""
    table = pin_table()
    order = [name for side in SIDES for name in table[side]]
    return {name: position + 1 for position, name in enumerate(order)}


def domains(chain):
    """Clocks of the chain's flops in shift order, each run of one clock once."""
    order = []
    for element in chain["elements"]:
        if element["kind"] == "flop" and (not order or order[-1] != element["clock"]):
            order.append(element["clock"])
    return order


def chain_file(chain, numbers, database, run):
    index = chain["index"]
    flops = [element for element in chain["elements"] if element["kind"] == "flop"]
    latches = [element for element in chain["elements"] if element["kind"] == "lockup"]
    length = len(flops)
    scan_in, scan_out = chain["scan_in"], chain["scan_out"]
    out_inverted = chain["elements"][-1]["inverted"]
    kinds = sorted({element["edge"] for element in flops})
    edges = "every flop on the %s edge" % kinds[0] if len(kinds) == 1 else "flops on the %s edges" % " and ".join(kinds)
    lines = [
        "# Fieldfare scan chain %d" % index,
        "# Generated by scripts/chain_files.py from the final database of run %s (%s)." % (run, os.path.basename(database)),
        "# Do not edit. Run the script again on the next database.",
        "#",
        "# %s (pad %d) to %s (pad %d), %d scan flops, %d lockup latch%s."
        % (scan_in, numbers[scan_in], scan_out, numbers[scan_out], length, len(latches), "" if len(latches) == 1 else "es"),
        "# Clocks in shift order: %s, %s." % (" then ".join(domains(chain)), edges),
        "# Shift with test_mode and scan_en at 1 and clk and pix_clk pulsed together.",
        "# %s is the last flop's value AND %s, so it shows the chain only while %s is 1."
        % (scan_out, chain["gate_input"], chain["gate_input"]),
        "# Bit n is the n-th flop from %s. Bit %d is on %s before the first shift edge," % (scan_in, length, scan_out),
        "# and bit n reaches it after %d - n rising edges. Unloaded bits are %s relative to loaded ones."
        % (length, "inverted" if out_inverted else "not inverted"),
        "# A lockup latch adds no bit. It is transparent while its clock is at the level under active.",
        "# inverted: the cell holds the inverse of the value driven on %s." % scan_in,
        "# Names are instance names of the final netlist.",
        "#",
        "# %-5s %-7s %-8s %-8s %-8s %-22s %s" % ("bit", "kind", "clock", "active", "inverted", "cell", "instance"),
    ]
    bit = 0
    for element in chain["elements"]:
        if element["kind"] == "flop":
            bit += 1
        position = str(bit) if element["kind"] == "flop" else "-"
        lines.append("  %-5s %-7s %-8s %-8s %-8s %-22s %s"
                     % (position, element["kind"], element["clock"] or "-", element["edge"] or "-",
                        "yes" if element["inverted"] else "no", element["master"], netlist_name(element["name"])))
    return "\n".join(lines) + "\n"


def summary(chain, numbers):
    """One line a chain, with each lockup latch between the flops around it."""
    elements = storage(chain)
    latches = []
    for position, element in enumerate(elements):
        if element["kind"] == "lockup":
            before = sum(1 for item in elements[:position] if item["kind"] == "flop")
            latches.append("%s on %s after bit %d (%s), before bit %d (%s)"
                           % (element["name"], element["clock"], before, netlist_name(elements[position - 1]["name"]),
                              before + 1, netlist_name(elements[position + 1]["name"])))
    length = sum(1 for element in elements if element["kind"] == "flop")
    return ("chain %d: %s (pad %d) to %s (pad %d), %d flops, %s; %s"
            % (chain["index"], chain["scan_in"], numbers[chain["scan_in"]], chain["scan_out"],
               numbers[chain["scan_out"]], length, " then ".join(domains(chain)),
               "; ".join(latches) if latches else "no lockup latch"))


def views(database, settings, report_path):
    print("Tracing every cell of the chains in %s" % database)
    chains = trace(database, settings)
    print("Reading the stitching report %s" % report_path)
    report = stitch_report(report_path)
    print("Tracing the chains as scripts/check_chains.py does")
    checker = check_chains.facts(database, settings)
    return chains, report, checker


def selftest(chains, report, checker):
    """The cross-check must fail on a trace with two flops swapped and one lost."""
    broken = json.loads(json.dumps(chains))
    elements = broken[0]["elements"]
    flops = [position for position, element in enumerate(elements) if element["kind"] == "flop"]
    first, second = flops[0], flops[1]
    elements[first], elements[second] = elements[second], elements[first]
    lost = broken[1]["elements"]
    lost.pop(next(position for position, element in enumerate(lost) if element["kind"] == "flop"))
    print("Selftest: chain 0 with its first two flops swapped, chain 1 without its first flop")
    failures = compare(broken, report, checker)
    for failure in failures:
        print("  found: " + failure)
    caught = {0: 0, 1: 0}
    for failure in failures:
        for index in caught:
            if failure.startswith("chain %d:" % index):
                caught[index] += 1
    if caught != {0: 2, 1: 2}:
        print("Selftest: the cross-check missed a change (%s)" % caught)
        print("0 passed, 1 failed")
        return False
    print("Selftest: both the stitching report and the chain check disagree with each change, as they must")
    print("1 passed, 0 failed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Write one file for each scan chain from the final database")
    parser.add_argument("--db", required=True, help="final database, 6_final.odb")
    parser.add_argument("--run", help="name of the run that built the database, for the files' header")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--report", help="the stitching stage's scan_chains.txt, beside the database by default")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/chains"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not shutil.which("openroad"):
        raise SystemExit("openroad not found")
    database = os.path.abspath(args.db)
    if not os.path.exists(database):
        raise SystemExit("no database at %s" % database)
    report_path = args.report or os.path.join(os.path.dirname(database), "reports/scan_chains.txt")
    if not os.path.exists(report_path):
        raise SystemExit("no stitching report at %s" % report_path)
    if not args.selftest and not args.run:
        raise SystemExit("give the run's name with --run, for the files' header")

    chains, report, checker = views(database, args.settings, report_path)
    if args.selftest:
        sys.exit(0 if selftest(chains, report, checker) else 1)

    print("Comparing %d chains with the stitching report and the chain check" % len(chains))
    failures = compare(chains, report, checker)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("0 passed, 1 failed")
        sys.exit(1)

    numbers = pad_numbers()
    os.makedirs(args.out, exist_ok=True)
    for chain in chains:
        path = os.path.join(args.out, "chain%d.txt" % chain["index"])
        with open(path, "w") as handle:
            handle.write(chain_file(chain, numbers, database, args.run))
        print(summary(chain, numbers))
    print("Wrote %d chain files to %s" % (len(chains), os.path.relpath(args.out, os.getcwd())))
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
