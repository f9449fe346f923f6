#!/usr/bin/env python3
"""Self-test of the design's own TopMetal2 deck (signoff/topmetal2.drc).

Draws a small layout with TopMetal2 lines that break the kit's TM2.bR rule and
lines that keep it, runs the deck on it with KLayout as the sign-off runs its
own decks, and holds each marker to the pair that breaks the rule. It also
runs the deck on a layout with no TopMetal2, which must stop the run.
Exit status 0 only when every case comes out as expected.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "topmetal2.drc")
TOP = "topmetal2_selftest"

# Each case: name, whether it breaks TM2.bR, and its boxes in um on
# TopMetal2 (134/0) and on the inductor layer (27/0). Cases stand 200 um apart.
CASES = [
    ("wide_pair_4um", True, [(0, 0, 100, 10), (0, 14, 100, 24)], []),
    ("wide_beside_narrow_4um", True, [(0, 0, 100, 10), (0, 14, 100, 16.5)], []),
    ("wide_pair_4um_run_60um", True, [(0, 0, 60, 10), (0, 14, 60, 24)], []),
    ("wide_pair_5um", False, [(0, 0, 100, 10), (0, 15, 100, 25)], []),
    ("narrow_pair_4um", False, [(0, 0, 100, 4), (0, 8, 100, 12)], []),
    ("wide_pair_4um_run_40um", False, [(0, 0, 40, 10), (0, 14, 40, 24)], []),
    ("wide_pair_in_inductor", False, [(0, 0, 100, 10), (0, 14, 100, 24)], [(-10, -10, 110, 34)]),
]
PITCH = 200.0


def write_layout(path, with_topmetal2=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    topmetal2 = layout.layer(134, 0)
    inductor = layout.layer(27, 0)
    # A Metal1 box, so that the layout without TopMetal2 is not empty
    top.shapes(layout.layer(8, 0)).insert(db.DBox(0, -50, 10, -40))
    for index, (_, _, lines, inductors) in enumerate(CASES):
        offset = index * PITCH
        if with_topmetal2:
            for x1, y1, x2, y2 in lines:
                top.shapes(topmetal2).insert(db.DBox(x1, y1 + offset, x2, y2 + offset))
        for x1, y1, x2, y2 in inductors:
            top.shapes(inductor).insert(db.DBox(x1, y1 + offset, x2, y2 + offset))
    layout.write(path)


def run_deck(gds, report, log):
    argv = ["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", f"report={report}",
            "-rd", f"top_cell={TOP}", "-rd", "thr=1"]
    with open(log, "w") as handle:
        result = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def read_markers(report):
    """{category: [marker y centres in um]}; raises when the report can't be read."""
    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != TOP or root.find("items") is None:
        raise ValueError(f"{report} is no report on {TOP}")
    markers = {entry.findtext("name"): [] for entry in root.iterfind(".//categories/category")}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)
        if not points:
            raise ValueError(f"marker of {rule} without coordinates: {text!r}")
        ys = [float(y) for _, y in points]
        markers.setdefault(rule, []).append((min(ys) + max(ys)) / 2)
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--keep", help="folder to keep the layouts, reports and logs in")
    args = parser.parse_args()
    folder = args.keep or tempfile.mkdtemp(prefix="topmetal2_selftest_")
    os.makedirs(folder, exist_ok=True)
    failures = []

    # Lines that break the rule and lines that keep it
    gds, report, log = (os.path.join(folder, name) for name in ("cases.gds", "cases.lyrdb", "cases.log"))
    write_layout(gds)
    status = run_deck(gds, report, log)
    if status != 0:
        print(f"FAIL: the deck stopped with status {status} on the test layout, see {log}")
        return 1
    markers = read_markers(report)
    if "TM2.bR" not in markers:
        print(f"FAIL: the report declares no TM2.bR category: {sorted(markers)}")
        return 1
    found = markers.pop("TM2.bR")
    if markers:
        print(f"FAIL: the report holds other categories: {sorted(markers)}")
        failures.append("categories")
    for index, (name, breaks, _, _) in enumerate(CASES):
        count = sum(1 for y in found if index * PITCH - 20 <= y <= index * PITCH + 50)
        verdict = "marked" if count else "clean"
        expected = "marked" if breaks else "clean"
        print(f"{'ok' if verdict == expected else 'FAIL'}: {name}: {verdict} ({count} markers), expected {expected}")
        if verdict != expected:
            failures.append(name)
    stray = [y for y in found if not any(index * PITCH - 20 <= y <= index * PITCH + 50 for index in range(len(CASES)))]
    if stray:
        print(f"FAIL: markers outside every case at y = {stray}")
        failures.append("stray")

    # A layout with no TopMetal2 must stop the run, not pass
    gds, report, log = (os.path.join(folder, name) for name in ("empty.gds", "empty.lyrdb", "empty.log"))
    write_layout(gds, with_topmetal2=False)
    status = run_deck(gds, report, log)
    if status == 0:
        print("FAIL: the deck finished on a layout with no TopMetal2")
        failures.append("no_topmetal2")
    else:
        print(f"ok: no_topmetal2: the deck stopped with status {status}")

    print(f"topmetal2 deck self-test: {len(CASES) + 1 - len(failures)} of {len(CASES) + 1} cases as expected"
          + (f", failed: {' '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
