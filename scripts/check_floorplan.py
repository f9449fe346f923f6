#!/usr/bin/env python3
# Fieldfare floorplan check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UTILIZATION_TOLERANCE = 0.02
# The target holds for the routed design. The trees, hold cells, antenna
# diodes and repair grew the cell area 1.12 times from placement to routing
# in run b07 (1,346,760 to 1,511,003 um2), and scripts/check_utilization.py
# measures the routed design itself.
ROUTE_GROWTH = 1.12
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
SIDES = ("south", "east", "north", "west")


def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def pin_table():
    """Pad order of each side from the interface description, section Ports."""
    text = read("doc/interface.rst")
    table = {}
    for side in SIDES:
        found = re.search(r"\* - %s\s*\n\s*- \(\w+ to \w+\)(.*?)(?=\n\s*\* -|\n\S|\Z)" % side.capitalize(),
                          text, re.S)
        if not found:
            raise SystemExit("no %s row in the pin table of the interface description" % side)
        table[side] = [name.strip() for name in " ".join(found.group(1).split()).split(",")]
    return table


def strip_table():
    """Orientation of each SRAM and the channel height from the specification, section Floorplan."""
    text = read("doc/specification.rst")
    floorplan = text[text.index("\nFloorplan\n"):]
    orientation = {}
    for names, orient in re.findall(r"\* - ((?:``u_\w+``(?:, )?)+)\s*\n\s*- (R0|MX|R180|MY)\b", floorplan):
        for name in re.findall(r"``(u_\w+)``", names):
            orientation[name] = orient
    channel = re.search(r"channel N \((\d+) um\)", floorplan)
    utilization = re.search(r"(\d+)% utilization", floorplan)
    if len(orientation) != 10 or not channel or not utilization:
        raise SystemExit("cannot read the strip table of the specification")
    return orientation, float(channel.group(1)), int(utilization.group(1)) / 100.0


def top_layer():
    with open(os.path.join(ROOT, "signoff/fieldfare.limits.toml"), "rb") as handle:
        return tomllib.load(handle)["routing"]["top_layer"]


def dump(database, settings):
    """Facts of the placed design and the settings, from an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        facts = os.path.join(folder, "facts.json")
        environment = dict(os.environ, CHECK_DB=database, CHECK_SETTINGS=settings, CHECK_JSON=facts)
        environment.setdefault("OUT_DIR", os.path.dirname(database))
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/check_floorplan.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(facts):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("the OpenROAD session that reads the design failed")
        with open(facts) as handle:
            return json.load(handle)


def collar(instance):
    for part in re.split(r"[./]", instance):
        if re.fullmatch(r"u_(roi|tmpl)\d", part):
            return part
    return None


def pad_side(pad, die):
    x0, y0, x1, y1 = pad["box"]
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    distance = {"south": centre_y - die[1], "north": die[3] - centre_y,
                "west": centre_x - die[0], "east": die[2] - centre_x}
    return min(distance, key=distance.get)


def facing(orientation):
    """Direction in which a pad's bond edge (its local y = 0) points."""
    transform = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
                 "R270": lambda x, y: (y, -x), "MX": lambda x, y: (x, -y), "MY": lambda x, y: (-x, y),
                 "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x)}[orientation]
    outer, inner = transform(0, 0), transform(0, 1)
    return (outer[0] - inner[0], outer[1] - inner[1])


def pad_label(pad):
    if pad["port"]:
        return pad["port"]
    return pad["master"].replace("sg13g2_IOPad", "").upper()


def check(facts, failures):
    table = pin_table()
    orientation, channel, utilization = strip_table()
    settings = facts["settings"]
    die, core = facts["die"], facts["core"]

    print("Checking utilization")
    if abs(settings["target_utilization"] - utilization) > 1e-6:
        failures.append("settings: target utilization %.3f, the specification asks %.2f"
                        % (settings["target_utilization"], utilization))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    placed = (facts["cell_area"] + macro_area) / core_area
    routed = (facts["cell_area"] * ROUTE_GROWTH + macro_area) / core_area
    print("  core %.2f x %.2f um, utilization %.2f%% placed, %.2f%% routed estimate"
          % (core[2] - core[0], core[3] - core[1], 100 * placed, 100 * routed))
    if abs(routed - utilization) > UTILIZATION_TOLERANCE:
        failures.append("routed utilization estimate %.2f%% is more than %.0f points from %.0f%%"
                        % (100 * routed, 100 * UTILIZATION_TOLERANCE, 100 * utilization))
    if abs((core[2] - core[0]) - (core[3] - core[1])) > 0.01 or abs((die[2] - die[0]) - (die[3] - die[1])) > 0.01:
        failures.append("core or die is not square")

    print("Checking pads")
    for side in SIDES:
        if settings["pads"][side] != table[side]:
            failures.append("settings: %s pads differ from the interface description" % side)
    placed_sides = {side: [] for side in SIDES}
    outward = {"south": (0, -1), "north": (0, 1), "east": (1, 0), "west": (-1, 0)}
    for pad in facts["pads"]:
        side = pad_side(pad, die)
        x0, y0, x1, y1 = pad["box"]
        along = {"south": x0, "north": -x0, "east": y0, "west": -y0}[side]
        placed_sides[side].append((along, pad_label(pad)))
        if facing(pad["orientation"]) != outward[side]:
            failures.append("pad %s on the %s side does not face out (%s)" % (pad["name"], side, pad["orientation"]))
    for side in SIDES:
        order = [label for _, label in sorted(placed_sides[side])]
        print("  %s: %d pads" % (side, len(order)))
        if order != table[side]:
            failures.append("%s pads in the layout: %s" % (side, ", ".join(order)))

    print("Checking SRAMs")
    strips = {}
    for strip in settings["strips"]:
        for name in strip["collars"]:
            if orientation.get(name) != strip["orientation"]:
                failures.append("settings: %s is %s, the specification asks %s"
                                % (name, strip["orientation"], orientation.get(name)))
    for macro in facts["macros"]:
        name = collar(macro["name"])
        if name not in orientation:
            failures.append("SRAM %s is in no collar of the plan" % macro["name"])
            continue
        if macro["orientation"] != orientation[name]:
            failures.append("%s is %s, the specification asks %s" % (name, macro["orientation"], orientation[name]))
        strips.setdefault(round(macro["box"][1], 3), []).append(macro)
    rows = sorted(strips.items(), reverse=True)
    names = [sorted(collar(m["name"]) for m in row) for _, row in rows]
    expected = [["u_tmpl0", "u_tmpl1"], ["u_tmpl2", "u_tmpl3"], ["u_roi0", "u_roi1"],
                ["u_tmpl4", "u_tmpl5"], ["u_tmpl6", "u_tmpl7"]]
    if names != expected:
        failures.append("strips from north to south are %s" % names)
    else:
        tops = [max(m["box"][3] for m in row) for _, row in rows]
        bottoms = [min(m["box"][1] for m in row) for _, row in rows]
        if abs(tops[0] - core[3]) > 0.01 or abs(bottoms[4] - core[1]) > 0.01:
            failures.append("the outer strips are not flush with the core")
        for upper, lower in ((0, 1), (3, 4)):
            if abs(bottoms[upper] - tops[lower] - channel) > 0.01:
                failures.append("channel below strip %d is %.2f um, not %.0f" % (upper, bottoms[upper] - tops[lower], channel))
        for _, row in rows:
            west = min(m["box"][0] for m in row) - core[0]
            east = core[2] - max(m["box"][2] for m in row)
            if abs(west - east) > 0.5:
                failures.append("strip corridors of %.2f and %.2f um are not equal" % (west, east))
    if settings["macro_halo"] <= 0:
        failures.append("settings: no SRAM halo")
    if facts["halo_intruder_count"]:
        failures.append("%d cells inside the SRAM halos, for example %s"
                        % (facts["halo_intruder_count"], ", ".join(facts["halo_intruders"][:5])))

    print("Checking layers")
    top = top_layer()
    layers = settings["signal_layers"]
    if layers[-1] != top or not all(re.fullmatch(r"Metal[1-5]", layer) for layer in layers):
        failures.append("settings: signal layers %s, the limits ask Metal1 to %s" % ("-".join(layers), top))
    shapes = {}
    for net, layer, (x0, y0, x1, y1) in facts["straps"]:
        shapes.setdefault(layer, []).append((x1 - x0, y1 - y0, (x0, y0, x1, y1)))
    for layer, direction in (("TopMetal1", "vertical"), ("TopMetal2", "horizontal")):
        long = [s for s in shapes.get(layer, []) if max(s[0], s[1]) > 500]
        wrong = [s for s in long if (s[0] > s[1]) == (direction == "vertical")]
        if not long or len(wrong) > 4:
            failures.append("%s straps are not %s" % (layer, direction))
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        over = [s for s in shapes.get("Metal5", []) if s[0] > 0.9 * (x1 - x0) and s[2][1] >= y0 and s[2][3] <= y1
                and s[2][0] >= x0 and s[2][2] <= x1]
        if len(over) < 2:
            failures.append("no Metal5 straps across %s" % macro["name"])

    print("Checking scan")
    scan = facts["scan"]
    print("  %d scan flops, %d plain flops" % (scan["scan_flops"], scan["plain_flops"]))
    if scan["plain_flops"] or not scan["scan_flops"]:
        failures.append("%d flops without scan" % scan["plain_flops"])
    if scan["open_enables"]:
        failures.append("%d scan flops without a scan enable" % scan["open_enables"])
    ports = {pad["port"] for pad in facts["pads"]}
    for port in ["scan_en", "test_mode"] + ["scan_in[%d]" % i for i in range(8)] + ["scan_out[%d]" % i for i in range(8)]:
        if port not in ports:
            failures.append("no pad for scan port %s" % port)


def run(database, settings):
    failures = []
    check(dump(database, settings), failures)
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    return not failures


def selftest(database, settings):
    """The check must fail on settings with one SRAM strip turned over."""
    with open(settings) as handle:
        text = handle.read()
    bad = text.replace("{u_tmpl2 u_tmpl3} MX", "{u_tmpl2 u_tmpl3} R0")
    if bad == text:
        raise SystemExit("selftest: the settings have no MX strip to turn over")
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "settings.tcl")
        with open(copy, "w") as handle:
            handle.write(bad)
        print("Selftest: checking settings with u_tmpl2 and u_tmpl3 in R0")
        if run(database, copy):
            print("Selftest: the check passed a wrong orientation")
            return False
    print("Selftest: the check failed on the wrong orientation, as it must")
    print("1 passed, 0 failed")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not shutil.which("openroad"):
        raise SystemExit("openroad not found")
    database = os.path.abspath(args.db)
    settings = os.path.abspath(args.settings)
    if not os.path.exists(database):
        raise SystemExit("no database at %s" % database)
    passed = selftest(database, settings) if args.selftest else run(database, settings)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
