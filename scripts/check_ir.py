#!/usr/bin/env python3
# Fieldfare static IR drop check

import argparse
import concurrent.futures
import csv
import itertools
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import pin_table  # noqa: E402

# 2% of the supply on each core rail. The workload meets it at 1.25 times its
# power, and the memory self-test, at about twice that power, must meet it too.
DROP_LIMIT = 0.02

# Share of the driven nets whose activity must come from the simulation
ANNOTATED_SHARE = 0.95

SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_CONTROLS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
                 "A_BIST_EN")
RAIL_LAYER = "TopMetal1"
SELFTEST_POWER_SCALE = 5.0


def say(text):
    print(text, flush=True)


class CheckError(Exception):
    pass


def kit_views():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
    views = {
        "tech_lef": os.path.join(platform, "lef/sg13g2_tech.lef"),
        "stdcell": os.path.join(platform, "lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        "io": os.path.join(platform, "lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"),
        "sram": os.path.join(platform, "lib/%s_typ_1p20V_25C.lib" % SRAM_MASTER),
    }
    for path in views.values():
        if not os.path.isfile(path):
            raise CheckError("kit view %s not found" % path)
    return views


def layer_resistances(tech_lef):
    """Sheet resistance of each routing layer and resistance of each cut, from the technology LEF."""
    with open(tech_lef) as handle:
        text = handle.read()
    found = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        values = [line.split() for line in body.splitlines()
                  if re.match(r"\s*RESISTANCE\s", line) and not line.strip().startswith("#")]
        if kind.group(1) == "ROUTING":
            values = [value for value in values if len(value) > 2 and value[1] == "RPERSQ"]
            if values:
                found[name] = float(values[0][2].rstrip(";"))
        elif values:
            found[name] = float(values[0][1].rstrip(";"))
    for layer in ("Metal1", "Metal5", "TopMetal1", "TopMetal2", "Via1", "TopVia1", "TopVia2"):
        if layer not in found:
            raise CheckError("the technology LEF gives no resistance for %s" % layer)
    return found


def nominal_volts(liberty):
    with open(liberty) as handle:
        found = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", handle.read())
    if not found:
        raise CheckError("%s states no nom_voltage" % liberty)
    return float(found.group(1))


def braced_block(text, start):
    """Text between the brace that opens at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise CheckError("unbalanced braces in the SRAM Liberty")


def clock_energies(liberty):
    """Energy (J) of each rising and falling edge of the SRAM clock pins, with its when condition."""
    with open(liberty) as handle:
        text = handle.read()
    unit = re.search(r'internal_power\s+unit\s*:\s*"([\d.e+-]+)\s*\*\s*J/toggle', text)
    if not unit:
        raise CheckError("the SRAM Liberty gives no internal power unit")
    scale = float(unit.group(1))
    energies = {}
    for pin in ("A_CLK", "A_BIST_CLK"):
        found = re.search(r"\bpin\s*\(\s*%s\s*\)" % pin, text)
        if not found:
            raise CheckError("the SRAM Liberty has no pin %s" % pin)
        body = braced_block(text, found.end())
        groups = []
        for group in re.finditer(r"internal_power\s*\(\s*\)", body):
            block = braced_block(body, group.end())
            when = re.search(r'when\s*:\s*"([^"]+)"', block)
            rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([\d.e+-]+)', block)
            fall = re.search(r'fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([\d.e+-]+)', block)
            if not when or not rise or not fall:
                raise CheckError("cannot read an internal power group of %s in the SRAM Liberty" % pin)
            groups.append((when.group(1), float(rise.group(1)) * scale, float(fall.group(1)) * scale))
        if not groups:
            raise CheckError("the SRAM Liberty gives %s no internal power" % pin)
        energies[pin] = groups
    return energies


def condition(expression):
    """A when condition as a function of the pin values, and the pins it reads."""
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ").strip()
    if re.search(r"[^\w\s()]", python):
        raise CheckError("cannot read the when condition %s" % expression)
    code = compile(python, "when", "eval")
    return (lambda values: bool(eval(code, {"__builtins__": {}}, values))), pins


def sram_pins(netlist):
    """The net on each control pin of every SRAM in the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"\b%s\s+(\\\S+|\w+)\s*\((.*?)\)\s*;" % SRAM_MASTER, text, re.S):
        name = match.group(1).lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(2)):
            pins[pin] = net.strip().lstrip("\\")
        missing = [pin for pin in SRAM_CONTROLS if not pins.get(pin)]
        if missing:
            raise CheckError("SRAM %s has no net on %s in %s" % (name, ", ".join(missing), netlist))
        found[name] = pins
    if not found:
        raise CheckError("no %s in %s" % (SRAM_MASTER, netlist))
    return found


class Activity:
    """Toggles and high time of every net of one scope of a VCD file, and the SRAM states at each clock edge."""

    def __init__(self, path, scope, srams):
        self.path = path
        self.scope = scope.replace("/", ".").split(".")
        self.srams = srams
        self.names = {}
        self.start = None
        self.end = None
        self.parse()

    def header(self, handle):
        path = []
        codes = {}
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and path == self.scope:
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                if len(words) > 6 and words[5].startswith("["):
                    bounds = [int(value) for value in words[5].strip("[]").split(":")]
                    bits = list(range(bounds[0], bounds[-1] - 1, -1)) if bounds[0] >= bounds[-1] \
                        else list(range(bounds[0], bounds[-1] + 1))
                else:
                    bits = [None] * width
                if len(bits) != width:
                    raise CheckError("VCD variable %s has width %d and range %s" % (name, width, words[5]))
                names = [name if bit is None else "%s[%d]" % (name, bit) for bit in bits]
                codes.setdefault(code, []).append(names)
            elif words[0] == "$enddefinitions":
                return codes
        raise CheckError("%s ends inside its header" % self.path)

    def parse(self):
        with open(self.path) as handle:
            codes = self.header(handle)
            if not codes:
                raise CheckError("no variable in scope %s of %s" % (".".join(self.scope), self.path))

            # One slot per bit, shared by the names of one code: last value, time of the
            # last change, high time, toggles
            slot_of = {}
            width_of = {}
            count = 0
            for code, groups in codes.items():
                width_of[code] = len(groups[0])
                slot_of[code] = count
                for names in groups:
                    if len(names) != width_of[code]:
                        raise CheckError("VCD code %s is used with two widths" % code)
                    for offset, name in enumerate(names):
                        self.names[name] = count + offset
                count += width_of[code]
            value = [None] * count
            since = [0] * count
            high = [0] * count
            toggles = [0] * count

            # Clock and control slots of each SRAM
            watched = {}
            self.sram_slots = {}
            for sram, pins in self.srams.items():
                slots = {}
                for pin in SRAM_CONTROLS:
                    net = pins[pin]
                    if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                        slots[pin] = int(net[-1])
                    elif net in self.names:
                        slots[pin] = ("slot", self.names[net])
                    else:
                        raise CheckError("the VCD has no net %s on %s/%s" % (net, sram, pin))
                self.sram_slots[sram] = slots
                for pin in ("A_CLK", "A_BIST_CLK"):
                    if isinstance(slots[pin], tuple):
                        watched.setdefault(slots[pin][1], []).append((sram, pin))
            self.edges = {sram: {} for sram in self.srams}
            control_slots = {slot[1] for slots in self.sram_slots.values() for slot in slots.values()
                             if isinstance(slot, tuple)}
            before = {}
            now = None

            def state(sram):
                return {pin: (slot if isinstance(slot, int) else before.get(slot[1], value[slot[1]]))
                        for pin, slot in self.sram_slots[sram].items()}

            def change(slot, new):
                old = value[slot]
                if slot in control_slots and slot not in before:
                    before[slot] = old
                if old == 1:
                    high[slot] += now - since[slot]
                if new is not None and old is not None and new != old:
                    toggles[slot] += 1
                    if slot in watched:
                        for sram, pin in watched[slot]:
                            key = (pin, "rise" if new == 1 else "fall", tuple(sorted(state(sram).items())))
                            self.edges[sram][key] = self.edges[sram].get(key, 0) + 1
                if new is not None:
                    value[slot] = new
                elif old is not None:
                    value[slot] = None
                since[slot] = now

            levels = {"0": 0, "1": 1}
            for line in handle:
                if not line or line[0] in "$\n ":
                    continue
                first = line[0]
                if first == "#":
                    now = int(line[1:])
                    if self.start is None:
                        self.start = now
                        since = [now] * count
                    before = {}
                    continue
                if now is None:
                    raise CheckError("value change before the first time in %s: %s" % (self.path, line.strip()))
                if first in "01xXzZ":
                    code = line[1:].strip()
                    if code in slot_of:
                        change(slot_of[code], levels.get(first))
                elif first in "bB":
                    bits, code = line[1:].split()
                    if code not in slot_of:
                        continue
                    width = width_of[code]
                    if len(bits) < width:
                        bits = (bits[0] if bits[0] in "xXzZ" else "0") * (width - len(bits)) + bits
                    for offset, bit in enumerate(bits[-width:]):
                        change(slot_of[code] + offset, levels.get(bit))
                elif first not in "rR":
                    raise CheckError("cannot read this line of %s: %s" % (self.path, line.strip()[:80]))
            if now is None or now <= self.start:
                raise CheckError("%s covers no time" % self.path)
            self.end = now
            for slot in range(count):
                if value[slot] == 1:
                    high[slot] += now - since[slot]
            self.high = high
            self.toggles = toggles

    def seconds(self):
        return (self.end - self.start) * 1e-12

    def write(self, path):
        """Density (toggles per second) and duty of every bit, as a table for the OpenROAD session."""
        duration = self.end - self.start
        with open(path, "w") as handle:
            for name, slot in self.names.items():
                handle.write("%s\t%.6e\t%.6f\n" % (name, self.toggles[slot] / self.seconds(),
                                                   self.high[slot] / duration))
        return len(self.names)


def timescale(path):
    with open(path) as handle:
        head = handle.read(4096)
    found = re.search(r"\$timescale\s+1\s*ps\s+\$end", head)
    if not found:
        raise CheckError("%s is not in picoseconds" % path)


def sram_corrections(activity, energies):
    """Each SRAM's clock-edge power counted from its states at every edge in the VCD, less the same power
    figured from independent pin probabilities, which is what the timer does with a when condition."""
    groups = {pin: [(condition(when), rise, fall) for when, rise, fall in items] for pin, items in energies.items()}
    seconds = activity.seconds()
    duration = activity.end - activity.start
    results = {}
    for sram, edges in activity.edges.items():
        exact = 0.0
        accesses = {"read": 0, "write": 0}
        for (pin, edge, state), count in edges.items():
            values = {name: bool(level) for name, level in state if level is not None}
            for (test, needs), rise, fall in groups[pin]:
                if all(name in values for name in needs) and test(values):
                    exact += count * (rise if edge == "rise" else fall)
            if pin == "A_BIST_CLK" and edge == "rise" and values.get("A_BIST_MEN"):
                if values.get("A_BIST_WEN"):
                    accesses["write"] += count
                elif values.get("A_BIST_REN"):
                    accesses["read"] += count
        exact /= seconds

        # Same groups from each pin's own duty, as if the pins were independent
        slots = activity.sram_slots[sram]
        duty = {}
        density = {}
        for pin, slot in slots.items():
            if isinstance(slot, int):
                duty[pin], density[pin] = float(slot), 0.0
            else:
                duty[pin] = activity.high[slot[1]] / duration
                density[pin] = activity.toggles[slot[1]] / seconds
        independent = 0.0
        for pin, items in groups.items():
            for (test, needs), rise, fall in items:
                chance = 0.0
                for levels in itertools.product((False, True), repeat=len(needs)):
                    values = dict(zip(needs, levels))
                    if test(values):
                        weight = 1.0
                        for name, level in values.items():
                            weight *= duty[name] if level else 1.0 - duty[name]
                        chance += weight
                independent += density[pin] / 2 * (rise + fall) * chance
        results[sram] = {"exact": exact, "independent": independent, "accesses": accesses}
    return results


def tcl_word(text):
    if re.search(r"[{}\\]", str(text)):
        raise CheckError("cannot pass %s to the OpenROAD session" % text)
    return "{%s}" % text


def run_session(label, settings, work, timeout):
    """One OpenROAD session, the power session or the grid session of one net, with its log."""
    parameters = os.path.join(work, "%s.parameters.tcl" % label)
    with open(parameters, "w") as handle:
        for key, value in settings.items():
            if isinstance(value, (list, tuple)):
                handle.write("set %s [list %s]\n" % (key, " ".join(tcl_word(item) for item in value)))
            else:
                handle.write("set %s %s\n" % (key, tcl_word(value)))
    log_path = os.path.join(work, "%s.log" % label)
    environment = dict(os.environ, CHECK_PARAMETERS=parameters, QT_QPA_PLATFORM="offscreen")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/check_ir.tcl")],
                                    env=environment, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out after %.0f s" % timeout
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    say("check_ir: %s session finished in %.0f s, log %s" % (label, time.time() - started, log_path))
    if code != 0:
        for line in lines[-20:]:
            say("  [%s] %s" % (label, line))
        raise CheckError("the %s session failed (%s), see %s" % (label, code, log_path))
    errors = [line for line in lines if re.match(r"^\[ERROR", line) or line.startswith("Error")]
    if errors:
        raise CheckError("the %s session reported: %s" % (label, errors[0]))
    return lines, log_path


def report_lines(label, lines, log_path, wanted):
    """Figures of one session's log. Every section must be there."""
    found = {}
    for key, pattern in wanted.items():
        matches = [re.match(pattern, line) for line in lines]
        matches = [match for match in matches if match]
        if not matches:
            raise CheckError("the %s session log has no %s line, see %s" % (label, key, log_path))
        found[key] = matches[-1].groups()
    return found


POWER_LINES = {
    "annotated": r"^check_ir: annotated (\d+) of (\d+) driven nets",
    "power": r"^Total\s+([\d.e+-]+)\s+([\d.e+-]+)\s+([\d.e+-]+)\s+([\d.e+-]+)\s+100\.0%",
    "macro": r"^Macro\s+([\d.e+-]+)\s+([\d.e+-]+)\s+([\d.e+-]+)\s+([\d.e+-]+)",
    "pad": r"^Pad\s+([\d.e+-]+)\s+([\d.e+-]+)\s+([\d.e+-]+)\s+([\d.e+-]+)",
    "table": r"^check_ir: instance power ([\d.e+-]+) W in (\S+)",
    "rails": r"^check_ir: core rails (.*)$",
}

GRID_LINES = {
    "instances": r"^check_ir: power of (\d+) instances set",
    "sources": r"^check_ir: (\S+) fed at (\d+) supply pads: (.*)$",
    "rail": r"^check_ir: pad ring rail of \S+ in (\d+) shapes on (\S+)",
    "connected": r"^\[INFO PSM-0040\] All shapes on net (\S+) are connected",
    "analysed_power": r"^Total power\s*:\s*([\d.e+-]+)\s*W",
    "supply": r"^Supply voltage\s*:\s*([\d.e+-]+)\s*V",
    "worst_tool": r"^Worstcase IR drop\s*:\s*([\d.e+-]+)\s*V",
    "average_tool": r"^Average IR drop\s*:\s*([\d.e+-]+)\s*V",
    "voltages": r"^check_ir: voltages in (\S+)",
    "picture": r"^check_ir: drop map in (\S+)",
}


def worst_drop(path, volts, ground, drawing):
    """Worst drop over the supply pins of the cells and SRAMs that draw current, from the solver's voltage file."""
    worst = None
    rows = 0
    with open(path) as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise CheckError("%s does not have the columns %s" % (path, ", ".join(sorted(needed))))
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except ValueError:
                raise CheckError("cannot read this row of %s: %s" % (path, row))
            name = row["Instance"].replace("\\", "")
            if name not in drawing:
                continue
            rows += 1
            drop = voltage if ground else volts - voltage
            if worst is None or drop > worst[0]:
                worst = (drop, name, x, y)
    if not rows:
        raise CheckError("%s holds no supply pin of a cell" % path)
    return worst, rows


def pad_count(net):
    """Supply pads of a net in the pin table of the interface description."""
    return sum(row.count(net) for row in pin_table().values())


def check(args, work, power_scale=1.0):
    failures = []
    views = kit_views()
    volts = nominal_volts(views["stdcell"])
    resistances = layer_resistances(views["tech_lef"])
    for path, what in ((args.db, "database"), (args.spef, "parasitics"), (args.vcd, "VCD"),
                       (args.netlist, "netlist")):
        if not os.path.isfile(path):
            raise CheckError("no %s at %s" % (what, path))
    timescale(args.vcd)
    say("check_ir: database %s" % args.db)
    say("check_ir: parasitics %s" % args.spef)
    say("check_ir: activity %s, scope %s" % (args.vcd, args.scope))
    say("check_ir: typical corner, %.2f V" % volts)
    say("check_ir: resistances of the technology LEF: %s"
        % ", ".join("%s %g" % item for item in sorted(resistances.items(), key=lambda item: item[1])))

    # Activity of every net during the self-test
    started = time.time()
    srams = sram_pins(args.netlist)
    activity = Activity(args.vcd, args.scope, srams)
    table = os.path.join(work, "activity.tsv")
    count = activity.write(table)
    say("check_ir: read %d nets over %.3f us of the self-test in %.0f s"
        % (count, activity.seconds() * 1e6, time.time() - started))

    # Clock-edge power of each SRAM from its states at every edge
    corrections = sram_corrections(activity, clock_energies(views["sram"]))
    for sram, figures in sorted(corrections.items()):
        say("check_ir: %s %d BIST writes and %d reads, clock-edge power %.2f mW counted, %.2f mW from pin duties"
            % (sram, figures["accesses"]["write"], figures["accesses"]["read"], 1e3 * figures["exact"],
               1e3 * figures["independent"]))
        if not figures["accesses"]["write"] or not figures["accesses"]["read"]:
            failures.append("%s makes no BIST access in the VCD, which is not the self-test's activity" % sram)

    # Power of every instance in one session
    settings = {
        "ir_db": args.db, "ir_spef": args.spef, "ir_sdc": os.path.join(ROOT, "constraints/bist.sdc"),
        "ir_libs": [views["stdcell"], views["io"], views["sram"]], "ir_activity": table,
        "ir_volts": volts, "ir_rail_layer": RAIL_LAYER, "ir_work": work, "ir_power_scale": power_scale,
        "ir_resistances": [item for pair in sorted(resistances.items()) for item in pair],
        "ir_sram_corrections": [item for sram, figures in sorted(corrections.items())
                                for item in (sram, figures["exact"] - figures["independent"])],
        "ir_picture_resolution": args.resolution,
    }
    say("check_ir: power of every instance in one OpenROAD session of %d threads" % args.threads)
    lines, log_path = run_session("power", dict(settings, ir_mode="power", ir_net="", thread_count=args.threads),
                                  work, args.timeout)
    power = report_lines("power", lines, log_path, POWER_LINES)
    srams_set = {}
    for line in lines:
        match = re.match(r"^check_ir: SRAM (\S+) timer ([\d.e+-]+) W, set to ([\d.e+-]+) W", line)
        if match:
            srams_set[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    annotated, driven = (int(value) for value in power["annotated"])
    share = annotated / driven if driven else 0.0
    if share < ANNOTATED_SHARE:
        failures.append("the VCD gives the activity of %d of %d driven nets (%.1f%%), under %.0f%%"
                        % (annotated, driven, 100 * share, 100 * ANNOTATED_SHARE))
    if sorted(srams_set) != sorted(corrections):
        failures.append("%d SRAM powers were set in the session, %d expected" % (len(srams_set), len(corrections)))
    total = [float(value) for value in power["power"]]
    macro = float(power["macro"][3])
    pad = float(power["pad"][3])
    drawn = float(power["table"][0])
    timer_sram = sum(value[0] for value in srams_set.values())
    set_sram = sum(value[1] for value in srams_set.values())
    say("Power of the self-test at the typical corner")
    say("  activity of %d of %d driven nets from the VCD (%.1f%%)" % (annotated, driven, 100 * share))
    say("  timer: total %.1f mW (internal %.1f, switching %.1f, leakage %.3f), SRAMs %.1f mW, pads %.2f mW"
        % (1e3 * total[3], 1e3 * total[0], 1e3 * total[1], 1e3 * total[2], 1e3 * macro, 1e3 * pad))
    say("  SRAMs %.1f mW with their clock-edge power counted from the VCD%s"
        % (1e3 * set_sram, ", times %.0f" % power_scale if power_scale != 1 else ""))
    say("  total %.1f mW drawn from the core rails, pads left out%s"
        % (1e3 * drawn, ", every instance at %.0f times its power" % power_scale if power_scale != 1 else ""))
    expected = (total[3] - pad - timer_sram) * power_scale + set_sram
    if abs(drawn - expected) > 0.001 * expected:
        failures.append("the instance table holds %.2f mW, the timer and the SRAM counts give %.2f mW"
                        % (1e3 * drawn, 1e3 * expected))

    with open(power["table"][1]) as handle:
        drawing = {line.split("\t")[0].replace("\\", "") for line in handle if line.strip()}

    # One grid session for each core rail, side by side
    nets = power["rails"][0].split()
    if len(nets) != 2:
        raise CheckError("the standard cells are on %d supply nets (%s), not one power and one ground"
                         % (len(nets), ", ".join(nets)))
    threads = max(1, args.threads // len(nets))
    say("check_ir: analysing %s in OpenROAD sessions of %d threads" % (" and ".join(nets), threads))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(nets)) as pool:
        futures = {net: pool.submit(run_session, net, dict(settings, ir_mode="grid", ir_net=net,
                                                             thread_count=threads), work, args.timeout)
                   for net in nets}
        sessions = {net: future.result() for net, future in futures.items()}

    say("Static drop on each core rail, limit %.1f%% of %.2f V (%.1f mV)" % (100 * DROP_LIMIT, volts,
                                                                         1e3 * DROP_LIMIT * volts))
    for net in nets:
        lines, log_path = sessions[net]
        found = report_lines(net, lines, log_path, GRID_LINES)
        if found["sources"][0] != net or found["connected"][0] != net:
            failures.append("the %s session analysed %s" % (net, found["sources"][0]))
        analysed = float(found["analysed_power"][0])
        if abs(analysed - drawn) > 0.01 * drawn:
            failures.append("%s: the solver drew %.1f mW, the instance table holds %.1f mW"
                            % (net, 1e3 * analysed, 1e3 * drawn))
        pads = int(found["sources"][1])
        expected_pads = pad_count(net)
        if pads != expected_pads or not expected_pads:
            failures.append("%s is fed at %d pads, the pin table has %d" % (net, pads, expected_pads))
        is_ground = float(found["supply"][0]) == 0.0
        (drop, name, x, y), rows = worst_drop(found["voltages"][0], volts, is_ground, drawing)
        ratio = drop / volts
        say("  %s: fed at %s pads (%s), pad ring rail in %s shapes on %s"
            % (net, found["sources"][1], found["sources"][2], found["rail"][0], found["rail"][1]))
        say("  %s: %.1f mW over %s instances, worst %.2f mV (%.3f%%) at %s (%.1f, %.1f) over %d supply pins, "
            "solver worst %.2f mV, average %.2f mV"
            % (net, 1e3 * analysed, found["instances"][0], 1e3 * drop, 100 * ratio, name, x, y, rows,
               1e3 * float(found["worst_tool"][0]), 1e3 * float(found["average_tool"][0])))
        say("  %s: drop map %s" % (net, found["picture"][0]))
        if not os.path.isfile(found["picture"][0]):
            failures.append("%s: no drop map written" % net)
        if ratio > DROP_LIMIT:
            failures.append("%s drops %.2f mV (%.3f%%) at %s, over %.1f%%" % (net, 1e3 * drop, 100 * ratio, name,
                                                                             100 * DROP_LIMIT))
    return failures


def finish(failures, label):
    for failure in failures:
        say("FAIL " + failure)
    say("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    say("%s %s" % (label, "FAIL" if failures else "PASS"))
    return not failures


def run(args):
    work = args.out
    os.makedirs(work, exist_ok=True)
    try:
        failures = check(args, work)
    except CheckError as error:
        failures = [str(error)]
    return finish(failures, "check_ir:")


def selftest(args):
    """The check must fail when every instance draws five times its self-test power."""
    work = os.path.join(args.out, "selftest")
    os.makedirs(work, exist_ok=True)
    say("Selftest: every instance at %.0f times its self-test power" % SELFTEST_POWER_SCALE)
    try:
        failures = check(args, work, SELFTEST_POWER_SCALE)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        say("  selftest run: FAIL " + failure)
    over = [failure for failure in failures if re.search(r" drops .* over ", failure)]
    others = [failure for failure in failures if failure not in over]
    if others or len(over) != 2:
        say("Selftest: the check did not fail on the drop of both rails alone")
        return finish(["selftest: expected a drop over the limit on both core rails and nothing else"],
                      "check_ir selftest:")
    say("Selftest: the check failed on the drop of every rail, as it must")
    return finish([], "check_ir selftest:")


def main():
    parser = argparse.ArgumentParser(description="Hold the static drop of each core rail during the memory self-test")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--spef", help="its extracted parasitics (default: 6_final.spef beside the database)")
    parser.add_argument("--netlist", help="the netlist that the VCD was simulated from (default: 6_final.v beside "
                        "the database)")
    parser.add_argument("--vcd", help="VCD of the self-test on the final netlist, from scripts/netlist_sim.py "
                        "--check bist --vcd PATH")
    parser.add_argument("--scope", default="netlist_bist_tb.dut", help="scope of the chip in the VCD")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--resolution", type=float, default=4.0, help="um per pixel of the drop maps")
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds for one OpenROAD session")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    args.db = os.path.abspath(args.db)
    folder = os.path.dirname(args.db)
    args.spef = os.path.abspath(args.spef or os.path.join(folder, "6_final.spef"))
    args.netlist = os.path.abspath(args.netlist or os.path.join(folder, "6_final.v"))
    args.out = os.path.abspath(args.out)
    if not shutil.which("openroad"):
        finish(["openroad not found"], "check_ir:")
        sys.exit(1)
    if not args.vcd:
        finish(["no --vcd given: the drop is judged on the self-test's activity, which "
                "scripts/netlist_sim.py --check bist --vcd PATH writes"], "check_ir:")
        sys.exit(1)
    args.vcd = os.path.abspath(args.vcd)
    passed = selftest(args) if args.selftest else run(args)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
