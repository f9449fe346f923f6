#!/usr/bin/env python3
# Fieldfare hand-off views check

import argparse
import difflib
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "fieldfare_chip"
VIEW_CORNERS = ("slow", "typ", "fast")
SIDES = ("south", "east", "north", "west")
CHECKSUMS = {}


class CheckError(Exception):
    pass


def sha256(path):
    real = os.path.realpath(path)
    if real not in CHECKSUMS:
        digest = hashlib.sha256()
        with open(real, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        CHECKSUMS[real] = digest.hexdigest()
    return CHECKSUMS[real]


def need(path):
    if not os.path.isfile(path):
        raise CheckError("missing %s" % path)
    return path


# Sign-off configuration and record

def signoff_config(path):
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    names = config.get("vars", {})

    def expand(value):
        return re.sub(r"\$(\w+)", lambda match: names.get(match.group(1), match.group(0)), value)

    files = {key: expand(value) for key, value in config.get("files", {}).items()}
    corners = [corner["name"] for corner in config.get("corner", [])]
    modes = [mode["name"] for mode in config.get("mode", [])]
    for key in ("odb", "gds"):
        if key not in files:
            raise CheckError("%s names no %s under [files]" % (path, key))
    if not corners or not modes:
        raise CheckError("%s lists no corners or no modes" % path)
    name = config.get("name", os.path.splitext(os.path.basename(path))[0])
    return {"name": name, "files": files, "corners": corners, "modes": modes}


def signoff_inputs(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        inputs = json.load(handle).get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise CheckError("the sign-off's report.json records no inputs")
    return inputs


def corner_of(view_corner, corners):
    found = [name for name in corners if name.split("_")[0] == view_corner]
    if len(found) != 1:
        raise CheckError("no single sign-off corner for the view corner %s in %s" % (view_corner, corners))
    return found[0]


def expected_views(modes):
    views = {"gds": TOP + ".gds", "netlist": TOP + ".v", "netlist-pg": TOP + ".pg.v", "lef": TOP + ".lef"}
    for corner in VIEW_CORNERS:
        views["spef:" + corner] = "%s_%s.spef" % (TOP, corner)
        views["model:" + corner] = "%s_%s.lib" % (TOP, corner)
    for mode in modes:
        views["sdc:" + mode] = "%s_%s.sdc" % (TOP, mode)
    return views


# Manifest

def read_manifest(path):
    manifest = {"commit": [], "tree": [], "changed": [], "database": [], "views": {}}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            if match := re.fullmatch(r"commit ([0-9a-f]{40})", text):
                manifest["commit"].append(match.group(1))
            elif match := re.fullmatch(r"tree (clean|dirty)", text):
                manifest["tree"].append(match.group(1))
            elif match := re.fullmatch(r"changed (\S+) (.+)", text):
                manifest["changed"].append(match.group(2))
            elif match := re.fullmatch(r"database (\S+) ([0-9a-f]{64})", text):
                manifest["database"].append((match.group(1), match.group(2)))
            elif match := re.fullmatch(r"view (\d+) ([0-9a-f]{64}) (\S+)", text):
                if match.group(3) in manifest["views"]:
                    raise CheckError("%s:%d: %s listed twice" % (path, number, match.group(3)))
                manifest["views"][match.group(3)] = (int(match.group(1)), match.group(2))
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, text))
    for key in ("commit", "tree", "database"):
        if len(manifest[key]) != 1:
            raise CheckError("%s holds %d %s lines, not one" % (path, len(manifest[key]), key))
    if (manifest["tree"][0] == "dirty") != bool(manifest["changed"]):
        raise CheckError("%s calls the tree %s with %d changed files" % (path, manifest["tree"][0], len(manifest["changed"])))
    return manifest


def check_manifest(manifest, views_dir, views):
    problems = []
    listed = set(manifest["views"])
    wanted = set(views.values())
    for name in sorted(wanted - listed):
        problems.append("%s is not listed" % name)
    for name in sorted(listed - wanted):
        problems.append("%s is listed but is no view" % name)
    for name in sorted(listed & wanted):
        size, digest = manifest["views"][name]
        path = os.path.join(views_dir, name)
        if not os.path.isfile(path):
            problems.append("%s is missing" % name)
        elif os.path.getsize(path) != size:
            problems.append("%s has %d bytes, %d listed" % (name, os.path.getsize(path), size))
        elif sha256(path) != digest:
            problems.append("%s has another checksum than listed" % name)
    tree = manifest["tree"][0]
    if tree == "dirty":
        tree += ", %d tracked files changed" % len(manifest["changed"])
    detail = "commit %s (%s), %d views listed" % (manifest["commit"][0][:12], tree, len(listed))
    return not problems, "; ".join(problems) if problems else detail


# Files that the sign-off read

def check_database(manifest, inputs, odb_key, build_odb):
    path, digest = manifest["database"][0]
    if odb_key not in inputs:
        raise CheckError("the sign-off's record holds no %s" % odb_key)
    built = sha256(need(build_odb))
    passed = digest == inputs[odb_key] == built
    return passed, "manifest %s (%s), sign-off %s, build %s" % (digest[:12], path, inputs[odb_key][:12], built[:12])


def check_same(view, reference, reference_name):
    ours = sha256(need(view))
    theirs = sha256(need(reference))
    return ours == theirs, "%s %s, %s %s" % (os.path.basename(view), ours[:12], reference_name, theirs[:12])


def check_recorded(view, inputs, key):
    if key not in inputs:
        raise CheckError("the sign-off's record holds no %s" % key)
    ours = sha256(need(view))
    return ours == inputs[key], "%s %s, sign-off read %s %s" % (os.path.basename(view), ours[:12], key, inputs[key][:12])


def read_back_sdc(view, build, settings):
    """Write the view back from a session that reads it, in the sign-off's units."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "read_back.sdc")
        environment = dict(os.environ, CHECK_DB=need(os.path.join(build, "6_final.odb")), CHECK_SETTINGS=settings,
                           CHECK_SDC=need(view), CHECK_OUT=output, OUT_DIR=build)
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/check_views.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise CheckError("the OpenROAD session that reads back %s failed" % os.path.basename(view))
        with open(output) as handle:
            return handle.read()


def check_sdc(view, mode, build, settings, signoff, corners):
    written = read_back_sdc(view, build, settings).splitlines()
    differing = []
    first = None
    for corner in corners:
        with open(need(os.path.join(signoff, "timing", mode, corner, "effective.sdc"))) as handle:
            effective = handle.read().splitlines()
        if written != effective:
            differing.append(corner)
            if first is None:
                matcher = difflib.SequenceMatcher(None, effective, written, autojunk=False)
                tag, start, end, view_start, view_end = next(code for code in matcher.get_opcodes() if code[0] != "equal")
                first = "line %d of effective.sdc: %r, read back: %r" % (
                    start + 1, effective[start] if start < end else "", written[view_start] if view_start < view_end else "")
    if differing:
        return False, "reads back unlike the sign-off's effective.sdc at %s, %s" % (", ".join(differing), first)
    return True, "reads back equal to the sign-off's effective.sdc at %d corners" % len(corners)


# Abstract, layout and pad ring

def read_lef(path):
    lef = {"macro": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = None
    layer = None
    skipping = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if skipping:
                if words == ["END"]:
                    skipping = False
                continue
            if pin is not None:
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword in ("SHAPE", "PORT") or words == ["END"]:
                    pass
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    pin["rects"].append((layer,) + tuple(float(word) for word in words[1:5]))
                elif keyword == "END" and words[1:2] == [pin["name"]]:
                    pin = None
                else:
                    raise CheckError("%s:%d: unparsed line in pin %s: %s" % (path, number, pin["name"], line.strip()))
                continue
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                           "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "END" and words[1:2] in (["UNITS"], ["LIBRARY"], [lef["macro"]]):
                continue
            if keyword == "MACRO":
                if lef["macro"] is not None:
                    raise CheckError("%s holds more than one macro" % path)
                lef["macro"] = words[1]
            elif keyword == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                lef["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "rects": []}
                lef["pins"][words[1]] = pin
            elif keyword == "OBS":
                skipping = True
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if lef["macro"] is None or lef["size"] is None:
        raise CheckError("%s holds no macro with a SIZE" % path)
    return lef


def gds_outline(path):
    """Top cell's name and bounding box in nm."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(need(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells" % (path, len(tops)))
    box = tops[0].bbox()
    scale = layout.dbu * 1000
    return tops[0].name, tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))


def check_lef_size(lef, outline):
    name, box = outline
    width, height = lef["size"]
    x, y = lef["origin"]
    wanted = (round(-x * 1000), round(-y * 1000), round((width - x) * 1000), round((height - y) * 1000))
    passed = lef["macro"] == TOP == name and box == wanted
    return passed, "LEF %s SIZE %g BY %g, GDS %s outline %s um" % (
        lef["macro"], width, height, name, " ".join("%g" % (value / 1000) for value in box))


def read_settings(path):
    settings = {}
    with open(need(path)) as handle:
        for line in handle:
            if match := re.match(r"^set (pads_\w+|bondpad_size) \{?([^}]*)\}?\s*$", line):
                settings[match.group(1)] = match.group(2).split()
    for side in SIDES:
        if "pads_" + side not in settings:
            raise CheckError("%s sets no pads_%s" % (path, side))
    if len(settings.get("bondpad_size", [])) != 1:
        raise CheckError("%s sets no bondpad_size" % path)
    return settings


def list_tables(path):
    """Rows of each list-table, as lists of cell texts."""
    tables = []
    table = None
    with open(need(path)) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.strip().startswith(".. list-table::"):
                table = []
                tables.append(table)
            elif table is None:
                continue
            elif text and not text[0].isspace():
                table = None
            elif match := re.match(r"^\s*\* -\s?(.*)$", text):
                table.append([match.group(1).strip()])
            elif match := re.match(r"^\s*-\s?(.*)$", text):
                if not table:
                    raise CheckError("%s: cell outside a row: %s" % (path, text))
                table[-1].append(match.group(1).strip())
            elif text.strip() and table and not text.strip().startswith(":"):
                table[-1][-1] = (table[-1][-1] + " " + text.strip()).strip()
    return tables


def find_table(tables, header, path):
    found = [table for table in tables if table and table[0][:len(header)] == header]
    if len(found) != 1:
        raise CheckError("%s holds %d tables headed %s" % (path, len(found), header))
    return found[0][1:]


def interface(path):
    """Each port's direction and each side's pads with their order."""
    tables = list_tables(path)
    ports = {}
    for row in find_table(tables, ["Port", "Dir"], path):
        name = row[0].strip("`")
        if match := re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name):
            high, low = int(match.group(2)), int(match.group(3))
            for index in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (match.group(1), index)] = row[1]
        else:
            ports[name] = row[1]
    ring = {}
    for row in find_table(tables, ["Side", "Pads, in order"], path):
        match = re.fullmatch(r"\((\w+) to (\w+)\)\s*(.*)", row[1])
        if not match:
            raise CheckError("%s: unparsed pad row for %s: %s" % (path, row[0], row[1]))
        ring[row[0].lower()] = ((match.group(1), match.group(2)), [name.strip() for name in match.group(3).split(",")])
    if sorted(ring) != sorted(SIDES):
        raise CheckError("%s gives the pads of sides %s" % (path, sorted(ring)))
    return ports, ring


def pad_sequence(lef, bondpad_size):
    """Bond pads of the LEF's pins, by the side they stand on."""
    width, height = lef["size"]
    x, y = lef["origin"]
    found = {side: [] for side in SIDES}
    other = {}
    for name, pin in lef["pins"].items():
        for layer, left, bottom, right, top in pin["rects"]:
            if abs(right - left - bondpad_size) < 1e-6 and abs(top - bottom - bondpad_size) < 1e-6:
                centre = ((left + right) / 2 + x, (bottom + top) / 2 + y)
                distance = {"west": centre[0], "east": width - centre[0], "south": centre[1], "north": height - centre[1]}
                found[min(distance, key=distance.get)].append((centre, name))
            else:
                other[name] = other.get(name, 0) + 1
    return found, other


def ordered(pads, start, end):
    axis = 0 if {start, end} == {"west", "east"} else 1
    return [name for centre, name in sorted(pads, key=lambda pad: pad[0][axis], reverse=start in ("east", "north"))]


def check_lef_pins(lef, settings, ports, ring):
    problems = []
    notes = []
    bondpad_size = float(settings["bondpad_size"][0])
    supplies = set()
    for side in SIDES:
        if settings["pads_" + side] != ring[side][1]:
            problems.append("the %s pads in the flow settings differ from the interface description" % side)
        supplies.update(name for name in ring[side][1] if name not in ports)
    pad_ports = set(ports) | supplies
    pins = set(lef["pins"])
    if pins != pad_ports:
        problems.append("pins without a pad: %s, pads without a pin: %s" % (sorted(pins - pad_ports), sorted(pad_ports - pins)))
    for name, direction in sorted(ports.items()):
        pin = lef["pins"].get(name)
        wanted = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}.get(direction)
        if pin and (pin["direction"] != wanted or pin["use"] != "SIGNAL"):
            problems.append("%s is %s %s, the interface says %s" % (name, pin["direction"], pin["use"], direction))
    for name in sorted(supplies):
        pin = lef["pins"].get(name)
        if pin and pin["use"] not in ("POWER", "GROUND"):
            problems.append("supply %s has USE %s" % (name, pin["use"]))
        if pin and pin["direction"] is None:
            notes.append("%s gives no DIRECTION" % name)
    found, other = pad_sequence(lef, bondpad_size)
    count = 0
    for side in SIDES:
        (start, end), names = ring[side]
        placed = ordered(found[side], start, end)
        count += len(placed)
        if placed != names:
            problems.append("%s side (%s to %s) holds %s" % (side, start, end, placed))
    for name, shapes in sorted(other.items()):
        notes.append("%s has %d shapes besides its bond pads" % (name, shapes))
    detail = "%d pins, %d bond pads on four sides in the ring's order" % (len(pins), count)
    return not problems, "; ".join(problems) if problems else detail, notes


# Timing models

def read_liberty(path):
    with open(need(path)) as handle:
        text = handle.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text, re.M))
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(r"^\s*%s\s*:\s*(-?[\d.]+)\s*;" % key, text, re.M)
        if not match:
            raise CheckError("%s gives no %s" % (path, key))
        values[key] = float(match.group(1))
    if not library:
        raise CheckError("%s names no library" % path)
    return library.group(1), cells, pins, values


def check_model(path, corner, view_corner, lef):
    library, cells, pins, values = read_liberty(path)
    match = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        raise CheckError("unparsed corner name %s" % corner)
    voltage = float("%s.%s" % (match.group(1), match.group(2)))
    temperature = -float(match.group(4)) if match.group(3) else float(match.group(4))
    problems = []
    if library != "%s_%s" % (TOP, view_corner) or cells != [TOP]:
        problems.append("library %s with cells %s" % (library, cells))
    if abs(values["nom_voltage"] - voltage) > 1e-6 or abs(values["nom_temperature"] - temperature) > 1e-6:
        problems.append("%g V and %g C, not %s" % (values["nom_voltage"], values["nom_temperature"], corner))
    if pins != set(lef["pins"]):
        problems.append("pins %s are not in both the model and the abstract" % sorted(pins ^ set(lef["pins"])))
    detail = "%s at %g V and %g C, %d pins as in the abstract" % (library, voltage, temperature, len(pins))
    return not problems, "; ".join(problems) if problems else detail


def run(build, views_dir, signoff, config_path, settings_path, interface_path):
    print("Checking the hand-off views in %s against the sign-off in %s" % (views_dir, signoff))
    results = {}

    def item(name, function, *arguments):
        print("  %s ..." % name, flush=True)
        notes = []
        try:
            outcome = function(*arguments)
            passed, detail = outcome[0], outcome[1]
            notes = outcome[2] if len(outcome) > 2 else []
        except Exception as error:
            passed, detail = False, "could not run: %s: %s" % (type(error).__name__, error)
        results[name] = passed
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        for note in notes:
            print("  note: %s" % note)
        return passed

    # Configuration, record and manifest
    state = {}

    def setup():
        state["config"] = signoff_config(config_path)
        state["inputs"] = signoff_inputs(signoff)
        state["views"] = expected_views(state["config"]["modes"])
        return True, "sign-off %s, %d corners, modes %s" % (
            state["config"]["name"], len(state["config"]["corners"]), " ".join(state["config"]["modes"]))

    if not item("setup", setup):
        print("0 passed, 1 failed")
        return results
    config, inputs, views = state["config"], state["inputs"], state["views"]
    files = config["files"]

    def present():
        missing = [name for name in views.values() if not os.path.isfile(os.path.join(views_dir, name))
                   or os.path.getsize(os.path.join(views_dir, name)) == 0]
        return not missing, "missing or empty: %s" % missing if missing else "%d views present" % len(views)

    item("present", present)

    def manifest():
        state["manifest"] = read_manifest(os.path.join(views_dir, "MANIFEST.txt"))
        return check_manifest(state["manifest"], views_dir, views)

    item("manifest", manifest)

    def database():
        if "manifest" not in state:
            raise CheckError("no manifest to name the database")
        return check_database(state["manifest"], inputs, files["odb"], os.path.join(build, "6_final.odb"))

    item("database", database)

    def view(key):
        return os.path.join(views_dir, views[key])

    # What the sign-off read
    item("gds", check_recorded, view("gds"), inputs, files["gds"])
    item("netlist", check_same, view("netlist"), os.path.join(signoff, "layout", "final.v"), "sign-off layout/final.v")
    item("netlist-pg", check_same, view("netlist-pg"), os.path.join(signoff, "layout", "final.pg.v"),
         "sign-off layout/final.pg.v")
    for mode in config["modes"]:
        item("sdc:" + mode, check_sdc, view("sdc:" + mode), mode, build, settings_path, signoff, config["corners"])

    # The flow's extraction, which the sign-off does afresh for itself
    for corner in VIEW_CORNERS:
        item("spef:" + corner, check_same, view("spef:" + corner),
             os.path.join(build, "6_final%s.spef" % ("" if corner == "slow" else "_" + corner)), "build")

    # Abstract against the layout and the pad ring
    def abstract():
        state["lef"] = read_lef(view("lef"))
        return check_lef_size(state["lef"], gds_outline(view("gds")))

    item("lef-size", abstract)

    def lef_pins():
        if "lef" not in state:
            state["lef"] = read_lef(view("lef"))
        ports, ring = interface(interface_path)
        return check_lef_pins(state["lef"], read_settings(settings_path), ports, ring)

    item("lef-pins", lef_pins)

    # Timing models, a corner each
    for view_corner in VIEW_CORNERS:
        def model(view_corner=view_corner):
            if "lef" not in state:
                state["lef"] = read_lef(view("lef"))
            return check_model(view("model:" + view_corner), corner_of(view_corner, config["corners"]), view_corner,
                               state["lef"])

        item("model:" + view_corner, model)

    failed = sorted(name for name, passed in results.items() if not passed)
    if failed:
        print("Failed: " + ", ".join(failed))
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return results


def selftest(build, views_dir, signoff, config_path, settings_path, interface_path):
    """The check must fail on a copy of the views with one fault in each kind of view."""
    print("Selftest: checking a broken copy of the views")
    wanted = ["manifest", "gds", "netlist", "sdc:func", "lef-size", "lef-pins", "model:slow"]
    with tempfile.TemporaryDirectory() as folder:
        broken = os.path.join(folder, "views")
        os.makedirs(broken)
        need(os.path.join(views_dir, "MANIFEST.txt"))
        for name in os.listdir(views_dir):
            os.symlink(os.path.abspath(os.path.join(views_dir, name)), os.path.join(broken, name))

        def rewrite(name, change):
            source = os.path.join(views_dir, name)
            target = os.path.join(broken, name)
            os.unlink(target)
            with open(need(source)) as handle:
                text = handle.read()
            changed = change(text)
            if changed == text:
                raise CheckError("the selftest found nothing to break in %s" % name)
            with open(target, "w") as handle:
                handle.write(changed)

        # Swap one gate in the netlist
        rewrite(TOP + ".v", lambda text: re.sub(r"\bsg13g2_buf_1\b", "sg13g2_buf_2", text, count=1))

        # Give the functional mode the board load in fF, as the sign-off writes it
        rewrite(TOP + "_func.sdc", lambda text: text.replace("-pin_load 5.000000", "-pin_load 5000.000000"))

        # Shrink the abstract and swap two pads on the east side
        def abstract(text):
            text = re.sub(r"SIZE (\S+) BY", lambda match: "SIZE %g BY" % (float(match.group(1)) - 1), text, count=1)
            return re.sub(r"\b(jtag_tck|jtag_tdo)\b", lambda match: {"jtag_tck": "jtag_tdo", "jtag_tdo": "jtag_tck"}[
                match.group(1)], text)

        rewrite(TOP + ".lef", abstract)

        # Take the fast model for the slow one
        os.unlink(os.path.join(broken, TOP + "_slow.lib"))
        shutil.copy(os.path.join(views_dir, TOP + "_fast.lib"), os.path.join(broken, TOP + "_slow.lib"))

        # Pad the GDS with one more block of zeros
        os.unlink(os.path.join(broken, TOP + ".gds"))
        shutil.copy(os.path.join(views_dir, TOP + ".gds"), os.path.join(broken, TOP + ".gds"))
        with open(os.path.join(broken, TOP + ".gds"), "ab") as handle:
            handle.write(bytes(2048))

        results = run(build, broken, signoff, config_path, settings_path, interface_path)
    caught = [name for name in wanted if results.get(name) is False]
    missed = [name for name in wanted if name not in caught]
    print("Selftest: the check failed %s" % ", ".join(caught) if caught else "Selftest: the check failed nothing")
    if missed:
        print("Selftest: the check passed the broken %s" % ", ".join(missed))
        print("0 passed, 1 failed")
        return False
    print("Selftest: the check failed every broken view, as it must")
    print("1 passed, 0 failed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the files that the sign-off read")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/fieldfare"))
    parser.add_argument("--views", help="default: BUILD/views")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/fieldfare.toml"))
    parser.add_argument("--signoff", help="the sign-off's output folder, default: build/signoff/NAME")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc/interface.rst"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not shutil.which("openroad"):
        raise SystemExit("openroad not found")
    build = os.path.abspath(args.build)
    views_dir = os.path.abspath(args.views or os.path.join(build, "views"))
    signoff = args.signoff
    if signoff is None:
        try:
            signoff = os.path.join(ROOT, "build/signoff", signoff_config(args.config)["name"])
        except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
            raise SystemExit("no sign-off configuration: %s" % error)
    arguments = (build, views_dir, os.path.abspath(signoff), os.path.abspath(args.config),
                 os.path.abspath(args.settings), os.path.abspath(args.interface))
    if args.selftest:
        passed = selftest(*arguments)
    else:
        results = run(*arguments)
        passed = bool(results) and all(results.values())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
