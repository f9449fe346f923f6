#!/usr/bin/env python3
# Fieldfare pin list

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import SIDES, pad_side, pin_table  # noqa: E402

# Nominal supplies of the I/O cells
IO_LIBERTY = "lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"


def facts(database, settings):
    """Pads, bond pads and their nets, from an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "pins.json")
        environment = dict(os.environ, PIN_DB=database, PIN_SETTINGS=settings, PIN_JSON=output)
        environment.setdefault("OUT_DIR", os.path.dirname(database))
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/pin_list.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("the OpenROAD session that reads the pads failed")
        with open(output) as handle:
            return json.load(handle)


def group(text, keyword, name):
    """Body of a Liberty group such as cell (NAME) or pin (pad), braces matched."""
    found = re.search(r"\b%s\s*\(\s*\"?%s\"?\s*\)\s*\{" % (keyword, re.escape(name)), text)
    if not found:
        return None
    depth = 1
    position = found.end()
    while depth:
        character = text[position]
        depth += {"{": 1, "}": -1}.get(character, 0)
        position += 1
    return text[found.end():position - 1]


def attribute(body, name):
    found = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, body)
    return found.group(1).strip() if found else None


def pad_cells(liberty_path, masters):
    """Direction, drive and supply pin of each pad cell's bond side, from the kit's Liberty."""
    with open(liberty_path) as handle:
        text = handle.read()
    voltages = {pin: float(volts) for pin, volts in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text)}
    cells = {}
    for master in masters:
        body = group(text, "cell", master)
        if body is None:
            raise SystemExit("no cell %s in %s" % (master, liberty_path))
        pad = group(body, "pin", "pad")
        if pad is not None:
            direction = attribute(pad, "direction")
            # The kit gives drive_current in mA, although the library's
            # current unit is 1 uA
            drive = attribute(pad, "drive_current")
            cells[master] = {"direction": {"input": "in", "output": "out"}[direction],
                             "drive": "%s mA" % drive if direction == "output" else "input",
                             "supply_pin": attribute(pad, "related_power_pin")}
            continue
        for pin in re.findall(r"\bpg_pin\s*\(\s*(\w+)\s*\)", body):
            pg_body = group(body, "pg_pin", pin)
            if attribute(pg_body, "is_pad") == "true":
                kind = attribute(pg_body, "pg_type")
                cells[master] = {"direction": "power" if kind.endswith("power") else "ground",
                                 "drive": "supply", "supply_pin": pin}
                break
        else:
            raise SystemExit("cell %s has neither a pad pin nor a pad supply pin" % master)
    return cells, voltages


def pad_rows(found):
    """The pads of the database, numbered counter-clockwise from the south-west corner."""
    die = found["die"]
    along = {"south": lambda box: box[0], "east": lambda box: box[1],
             "north": lambda box: -box[0], "west": lambda box: -box[1]}
    sides = {side: [] for side in SIDES}
    for pad in found["pads"]:
        side = pad_side(pad, die)
        sides[side].append(pad)
    rows = []
    for side in SIDES:
        for pad in sorted(sides[side], key=lambda pad: along[side](pad["box"])):
            name = pad["nets"].get("pad") or pad["master"].replace("sg13g2_IOPad", "").upper()
            rows.append(dict(pad, side=side, label=name, number=len(rows) + 1))
    return rows


def compare(rows):
    """Differences between the database's pad order and the interface description's."""
    table = pin_table()
    failures = []
    for side in SIDES:
        placed = [row["label"] for row in rows if row["side"] == side]
        listed = table[side]
        if placed == listed:
            print("  %s: %d pads in the order of the interface description" % (side, len(placed)))
            continue
        if len(placed) != len(listed):
            failures.append("%s side holds %d pads, the interface description lists %d" % (side, len(placed), len(listed)))
        for position, (have, want) in enumerate(zip(placed, listed)):
            if have != want:
                failures.append("%s side, pad %d: %s in the database, %s in the interface description"
                                % (side, position + 1, have, want))
    for row in rows:
        if not row["bond_box"]:
            failures.append("pad %d (%s) has no bond pad" % (row["number"], row["label"]))
        elif row["bond_net"] != row["label"]:
            failures.append("bond pad of pad %d (%s) is on net %s" % (row["number"], row["label"], row["bond_net"] or "none"))
    return failures


def microns(value):
    return "{:,.2f}".format(value)


def size(value):
    return "{:g}".format(round(value, 3))


def document(rows, cells, voltages, found, database, run):
    x0, y0, x1, y1 = found["die"]
    bond = rows[0]["bond_box"]
    inputs = sum(1 for row in rows if cells[row["master"]]["direction"] == "in")
    outputs = sum(1 for row in rows if cells[row["master"]]["direction"] == "out")
    supplies = len(rows) - inputs - outputs
    lines = [
        ".. Generated by scripts/pin_list.py from the final database of run %s (%s)." % (run, os.path.basename(database)),
        "   Do not edit. Run the script again on the next database.",
        "",
        "Fieldfare pin list",
        "==================",
        "",
    ] + textwrap.wrap(
        "Fieldfare has %d pads on a die of %s x %s um: %d signal pads (%d inputs and %d outputs) and %d supply "
        "pads. The pads are numbered from the south-west corner counter-clockwise, %d to a side, in the order "
        "that the interface description gives in its section Ports. The position is the centre of each bond "
        "pad (%s x %s um), in um from the die's lower left corner, as placed in the final database of run %s."
        % (len(rows), microns(x1 - x0), microns(y1 - y0), inputs + outputs, inputs, outputs, supplies,
           len(rows) // 4, size(bond[2] - bond[0]), size(bond[3] - bond[1]), run), 88) + [
        "",
    ] + textwrap.wrap(
        "Every signal pad is a 3.3 V I/O cell powered from IOVDD and IOVSS, with its core side on VDD and VSS. "
        "The outputs are push-pull and always driven.", 88) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 8 16 22 10 10 14 12 12",
        "",
    ]
    header = ["No.", "Side", "Name", "Pad cell", "Direction", "Drive", "Supply", "x (um)", "y (um)"]
    lines.append("   * - " + header[0])
    lines += ["     - " + item for item in header[1:]]
    for row in rows:
        cell = cells[row["master"]]
        net = row["nets"].get(cell["supply_pin"], cell["supply_pin"].upper())
        volts = voltages.get(cell["supply_pin"])
        supply = "%s, %g V" % (net, volts) if volts else "%s, ground" % net
        bx0, by0, bx1, by1 = row["bond_box"]
        items = [str(row["number"]), row["side"].capitalize(), "``%s``" % row["label"], "``%s``" % row["master"],
                 cell["direction"], cell["drive"], supply, microns((bx0 + bx1) / 2), microns((by0 + by1) / 2)]
        lines.append("   * - " + items[0])
        lines += ["     - " + item for item in items[1:]]
    return "\n".join(lines) + "\n"


def selftest(found):
    """The comparison must fail on a database with two pads swapped."""
    rows = pad_rows(found)
    south = [row for row in rows if row["side"] == "south"]
    # Two signal pads of one cell type, so that only the order tells them apart
    first, second = next((a, b) for a, b in zip(south, south[1:])
                         if "pad" in a["nets"] and "pad" in b["nets"] and a["master"] == b["master"])
    print("Selftest: swapping %s (pad %d) and %s (pad %d) in the database's pads"
          % (first["label"], first["number"], second["label"], second["number"]))
    swapped = json.loads(json.dumps(found))
    by_name = {pad["name"]: pad for pad in swapped["pads"]}
    one, two = by_name[first["name"]], by_name[second["name"]]
    for key in ("box", "bond_box"):
        one[key], two[key] = two[key], one[key]
    failures = compare(pad_rows(swapped))
    for failure in failures:
        print("  found: " + failure)
    if not failures:
        print("Selftest: the comparison passed a swapped pad order")
        print("0 passed, 1 failed")
        return False
    print("Selftest: the comparison failed on the swapped order, as it must")
    print("1 passed, 0 failed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Write the pin list from the final database")
    parser.add_argument("--db", required=True, help="final database, 6_final.odb")
    parser.add_argument("--run", help="name of the run that built the database, for the document's header")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/pins.rst"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not shutil.which("openroad"):
        raise SystemExit("openroad not found")
    database = os.path.abspath(args.db)
    if not os.path.exists(database):
        raise SystemExit("no database at %s" % database)
    if not args.selftest and not args.run:
        raise SystemExit("give the run's name with --run, for the document's header")

    print("Reading the pads of %s" % database)
    found = facts(database, args.settings)
    if args.selftest:
        sys.exit(0 if selftest(found) else 1)

    rows = pad_rows(found)
    print("Comparing the order of %d pads with the interface description" % len(rows))
    failures = compare(rows)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("0 passed, 1 failed")
        sys.exit(1)

    liberty = os.path.join(found["platform_dir"], IO_LIBERTY)
    print("Reading the pad cells from %s" % liberty)
    cells, voltages = pad_cells(liberty, sorted({row["master"] for row in rows}))
    with open(args.out, "w") as handle:
        handle.write(document(rows, cells, voltages, found, database, args.run))
    print("Wrote %s" % os.path.relpath(args.out, os.getcwd()))
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
