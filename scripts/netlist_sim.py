#!/usr/bin/env python3
# Fieldfare netlist simulations

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tb/netlist")
SRAM_MODEL = os.path.join(ROOT, "tb/sram_512x64_model.sv")
CHECKS = ("xprop", "scan", "bist")
CHAINS = 8
SRAM_NAMES = ["u_roi0", "u_roi1"] + ["u_tmpl%d" % index for index in range(8)]

# Stuck bit for the fault run: a 1 read where March C- first expects 0, so
# the first read of the word in element r0 w1 fails
FAULT = {"sram": "u_tmpl3", "address": 123, "bit": 7, "stuck": 1}

# Clock to Q of every flop and latch in the run-time cell models. Zero-delay
# flops race the clock through the tree's buffers in Icarus and lose bits.
CLOCK_TO_Q = "0.1"

print_lock = threading.Lock()

# Simulations and compiles running at once, set from --jobs
slots = threading.BoundedSemaphore(3)


def say(text):
    with print_lock:
        print(text, flush=True)


class CheckError(Exception):
    pass


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    reference = os.path.join(pdk, "ihp-sg13g2/libs.ref")
    paths = {
        "stdcell": os.path.join(reference, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        "udp": os.path.join(reference, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        "io": os.path.join(reference, "sg13g2_io/verilog/sg13g2_io.v"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise CheckError("kit model %s not found" % path)
    return paths


def interface_facts():
    """Values that the benches compare against, read from the interface description."""
    with open(os.path.join(ROOT, "doc/interface.rst")) as handle:
        text = " ".join(handle.read().split())
    patterns = {
        "chip_id": r"``CHIP_ID`` - R - (0x[0-9A-Fa-f]+)",
        "ir_idcode": r"``IDCODE`` - 0b([01]+)",
        "idcode": r"``IDCODE`` - 0b[01]+ - 32 bits, (0x[0-9A-Fa-f]+)",
        "ir_mbist_start": r"``MBIST_START`` - 0b([01]+)",
        "ir_mbist_status": r"``MBIST_STATUS`` - 0b([01]+)",
        "status_bits": r"``MBIST_STATUS`` - 0b[01]+ - (\d+) bits",
        "cycle_limit": r"ends within ([\d,]+) core cycles",
        "sram_order": r"(SRAM index 0 is ``u_roi0``, 1 is ``u_roi1``, and 2 to 9 are ``u_tmpl0`` to ``u_tmpl7``)",
    }
    facts = {}
    for name, pattern in patterns.items():
        found = re.search(pattern, text)
        if not found:
            raise CheckError("the interface description gives no %s" % name)
        facts[name] = found.group(1).replace(",", "")
    facts["chip_id"] = facts["chip_id"][2:]
    facts["idcode"] = facts["idcode"][2:]
    return facts


def prepare_models(work, kit):
    """Run-time copies of the cell and SRAM models that Icarus can compile."""
    folder = os.path.join(work, "models")
    os.makedirs(folder, exist_ok=True)

    # Drop ifnone, which Icarus refuses on edge paths, and delay Q
    with open(kit["stdcell"]) as handle:
        cells = handle.read()
    cells, ifnone = re.subn(r"^(\s*)ifnone\b", r"\1", cells, flags=re.M)
    cells, delayed = re.subn(r"\bbuf \((Q|Q_N), int_fwire_(IQ|IQN)\);",
                             r"buf #%s (\1, int_fwire_\2);" % CLOCK_TO_Q, cells)
    for cell in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dfrbpq_1", "sg13g2_dllrq_1"):
        body = re.search(r"module %s \(.*?endmodule" % cell, cells, re.S)
        if not body or ("buf #%s (Q," % CLOCK_TO_Q) not in body.group(0):
            raise CheckError("the cell model of %s has no Q buffer to delay" % cell)
    if ifnone == 0:
        raise CheckError("no ifnone found in %s, the kit model has changed" % kit["stdcell"])
    stdcell = os.path.join(folder, "sg13g2_stdcell.v")
    with open(stdcell, "w") as handle:
        handle.write(cells)

    # Adapt the SRAM model to Icarus: drop the preload task (string methods on
    # queue elements) and the counts kept in the functional bench's package,
    # which only that bench uses, and turn void functions with outputs into tasks
    with open(SRAM_MODEL) as handle:
        model = handle.read()
    start = model.find("  task automatic preload();")
    end = model.find("  endtask", start)
    if start < 0 or end < 0 or "take_fault(1'b0);" not in model:
        raise CheckError("%s has changed, its preload task or fault plusargs are not where expected" % SRAM_MODEL)
    model = model[:start] + "  task automatic preload();\n" + model[end:]
    model, package_statements = re.subn(r"^(\s*)\w+_pkg::[^;]*;", r"\1;", model, flags=re.M)

    def function_to_task(found):
        text = found.group(0).replace("function automatic void", "task automatic", 1)
        return text[:text.rindex("endfunction")] + "endtask"

    model, tasks = re.subn(r"function automatic void \w+\([^)]*\boutput\b.*?endfunction", function_to_task, model,
                           flags=re.S)
    sram = os.path.join(folder, "sram_512x64_model.sv")
    with open(sram, "w") as handle:
        handle.write(model)
    say("netsim: SRAM model %s without its preload task, %d package statements dropped, %d functions made tasks"
        % (sram, package_statements, tasks))
    say("netsim: cell models in %s (%d flop and latch outputs delayed %s ns, %d ifnone dropped)"
        % (folder, delayed, CLOCK_TO_Q, ifnone))
    return [os.path.join(BENCH_DIR, "bondpad_70x70.v"), stdcell, kit["udp"], kit["io"], sram]


def cell_outputs(kit):
    """Output pins of every kit cell, from its Verilog model."""
    outputs = {}
    for path in (kit["stdcell"], kit["io"]):
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)endmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+([^;]+);", found.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[found.group(1)] = names
    outputs["sg13g2_IOPadOut16mA"] = {"pad"}
    outputs["RM_IHPSG13_1P_512x64_c2_bm_bist"] = {"A_DOUT"}
    return outputs


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^)\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|supply0|supply1|assign|reg)\b")


class Netlist:
    """A flat gate-level netlist: instances, their pins, and each net's driver and loads."""

    def __init__(self, path, outputs):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise CheckError("%s is not one flat module" % path)
        start = text.index(");", re.search(r"^\s*module\s", text, re.M).start()) + 2
        end = text.rindex("endmodule")
        self.head = text[:start]
        self.tail = text[end:]
        self.statements = text[start:end].split(";")
        self.cells = {}
        self.pins = {}
        self.position = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        unknown = collections.Counter()
        for index, statement in enumerate(self.statements):
            if not statement.strip() or DECLARATION.match(statement):
                if re.match(r"^\s*assign\b", statement):
                    raise CheckError("%s has an assign statement, which the tracer does not follow" % path)
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise CheckError("cannot read this statement of %s: %s" % (path, statement.strip()[:120]))
            cell, name, body = found.group(1), found.group(2).strip(), found.group(3)
            self.cells[name] = cell
            self.position[name] = index
            connections = {}
            if len(re.findall(r"\.\w+\s*\(", body)) != len(PIN.findall(body)):
                raise CheckError("cannot read the pins of %s in %s" % (name, path))
            for pin in PIN.finditer(body):
                net = pin.group(2).strip()
                connections[pin.group(1)] = net
                if not net or net.startswith("{"):
                    continue
                if pin.group(1) in outputs.get(cell, ()):
                    self.driver[net] = (name, pin.group(1))
                else:
                    self.loads[net].append((name, pin.group(1)))
            self.pins[name] = connections
            if cell not in outputs:
                unknown[cell] += 1
        self.unknown = unknown

    def count(self, pattern):
        return sum(1 for cell in self.cells.values() if re.match(pattern, cell))

    def pad(self, port):
        for name, pins in self.pins.items():
            if self.cells[name].startswith("sg13g2_IOPad") and pins.get("pad") == port:
                return name
        raise CheckError("no pad drives or takes port %s" % port)

    def clock_source(self, net):
        """Port and inversions behind a clock pin, through buffers, inverters and clock gates."""
        inversions = 0
        for _ in range(200):
            if net not in self.driver:
                return "undriven", inversions
            name, _ = self.driver[net]
            cell = self.cells[name]
            if cell == "sg13g2_IOPadIn":
                return self.pins[name]["pad"], inversions
            if cell.startswith("sg13g2_slgcp"):
                net = self.pins[name]["CLK"]
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.pins[name]["A"]
            elif cell.startswith("sg13g2_inv"):
                net = self.pins[name]["A"]
                inversions += 1
            else:
                return "logic", inversions
        return "loop", inversions

    def follow_nets(self, net):
        """Nets reached from net through buffers, with their inversions."""
        found = [(net, 0)]
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            for name, pin in self.loads.get(net, ()):
                cell = self.cells[name]
                if pin != "A" or not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                    continue
                output = self.pins[name].get("Y" if "inv" in cell else "X")
                if output:
                    step = (output, inversions + (1 if "inv" in cell else 0))
                    found.append(step)
                    queue.append(step)
        return found

    def scan_loads(self, net, test_mode_nets):
        """Flop scan inputs, lockup latches and scan_out pads behind net."""
        found = []
        for reached, inversions in self.follow_nets(net):
            for name, pin in self.loads.get(reached, ()):
                cell = self.cells[name]
                pins = self.pins[name]
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", name, inversions))
                elif cell == "sg13g2_dllrq_1" and pin == "D":
                    found.append(("lockup", name, inversions))
                elif cell == "sg13g2_IOPadOut16mA" and pin == "c2p" and pins.get("pad", "").startswith("scan_out"):
                    found.append(("out", pins["pad"], inversions))
                elif cell.startswith("sg13g2_and2") and pin == "A" and pins.get("B") in test_mode_nets:
                    for gated, more in self.follow_nets(pins["X"]):
                        for load, load_pin in self.loads.get(gated, ()):
                            load_pins = self.pins[load]
                            if (self.cells[load] == "sg13g2_IOPadOut16mA" and load_pin == "c2p"
                                    and load_pins.get("pad", "").startswith("scan_out")):
                                found.append(("out", load_pins["pad"], inversions + more))
        return found

    def trace_chains(self):
        """Each chain from its scan_in pad to its scan_out pad."""
        test_mode_nets = {net for net, _ in self.follow_nets(self.pins[self.pad("test_mode")]["p2c"])}
        chains = []
        visited = set()
        for index in range(CHAINS):
            chain = {"index": index, "flops": 0, "lockups": [], "domains": collections.Counter(),
                     "inverted": 0, "end": None, "problem": None, "first": None, "last": None}
            net = self.pins[self.pad("scan_in[%d]" % index)]["p2c"]
            previous_domain = None
            latch_since = False
            while True:
                loads = self.scan_loads(net, test_mode_nets)
                if len(loads) != 1:
                    chain["problem"] = "net %s has %d scan loads after %d flops" % (net, len(loads), chain["flops"])
                    break
                kind, item, inversions = loads[0]
                chain["inverted"] ^= inversions & 1
                if kind == "out":
                    chain["end"] = item
                    break
                if item in visited:
                    chain["problem"] = "%s is reached twice" % item
                    break
                visited.add(item)
                if kind == "lockup":
                    chain["lockups"].append(item)
                    latch_since = True
                else:
                    domain, clock_inversions = self.clock_source(self.pins[item]["CLK"])
                    if clock_inversions % 2:
                        domain += " falling"
                    chain["domains"][domain] += 1
                    if previous_domain is not None and domain != previous_domain and not latch_since:
                        chain["problem"] = "%s (%s) follows a %s flop without a lockup latch" % (
                            item, domain, previous_domain)
                        break
                    previous_domain = domain
                    latch_since = False
                    chain["flops"] += 1
                    chain["first"] = chain["first"] or item
                    chain["last"] = item
                net = self.pins[item].get("Q")
                if not net:
                    chain["problem"] = "%s has no Q net" % item
                    break
            if chain["end"] and chain["end"] != "scan_out[%d]" % index:
                chain["problem"] = "scan_in[%d] reaches %s" % (index, chain["end"])
            chains.append(chain)
        return chains

    def output_flop(self, port):
        """The flop behind an output pad, through buffers."""
        net = self.pins[self.pad(port)]["c2p"]
        for _ in range(50):
            name, _ = self.driver.get(net, (None, None))
            if name is None:
                break
            cell = self.cells[name]
            if re.match(r"sg13g2_s?dfr", cell):
                return name
            if not re.match(r"sg13g2_(buf|dlygate)", cell):
                break
            net = self.pins[name]["A"]
        raise CheckError("no flop found behind the %s pad" % port)

    def write_edited(self, path, changes, removed=(), renames=None, declarations=()):
        """A copy with pins moved to other nets, instances taken out and loads of one net moved to another."""
        renames = renames or {}
        statements = list(self.statements)
        for (name, pin), net in changes.items():
            index = self.position[name]
            pattern = re.compile(r"\.%s\s*\(\s*(\\\S+|[^)\s]*)\s*\)" % pin)
            statements[index], count = pattern.subn(".%s(%s )" % (pin, net.replace("\\", "\\\\")),
                                                    statements[index], count=1)
            if count != 1:
                raise CheckError("pin %s of %s not found for the edit" % (pin, name))
        for old, new in renames.items():
            for name, _ in self.loads.get(old, ()):
                index = self.position[name]
                statements[index] = statements[index].replace("(%s )" % old if old.startswith("\\") else "(%s)" % old,
                                                              "(%s )" % new)
        for name in removed:
            statements[self.position[name]] = "\n"
        with open(path, "w") as handle:
            handle.write(self.head)
            for declaration in declarations:
                handle.write("\n %s;" % declaration)
            handle.write(";".join(statements))
            handle.write(self.tail)


def stream(command, log_path, label, timeout, cwd, quiet=None):
    """Run a command, echo its lines with a label, and keep a log."""
    with slots:
        started = time.time()
        lines = []
        expired = threading.Event()
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, bufsize=1)

            def expire():
                expired.set()
                process.kill()

            timer = threading.Timer(timeout, expire)
            timer.start()
            try:
                for line in process.stdout:
                    line = line.rstrip("\n")
                    lines.append(line)
                    log.write(line + "\n")
                    if quiet and re.search(quiet, line):
                        continue
                    if line.startswith(("netsim:", "ERROR", "FIGURE", "NETSIM", "SRAM fault")):
                        say("  [%s] %s" % (label, line))
                process.wait()
            finally:
                timer.cancel()
    return process.returncode, lines, time.time() - started, expired.is_set()


def compile_bench(bench, netlist_path, models, work, label):
    output = os.path.join(work, "%s.vvp" % label)
    command = ["iverilog", "-g2012", "-o", output, "-s", "netlist_%s_tb" % bench,
               os.path.join(BENCH_DIR, "netlist_%s_tb.sv" % bench)] + models + [netlist_path]
    say("netsim: compiling %s" % label)
    code, lines, seconds, _ = stream(command, os.path.join(work, "%s.compile.log" % label), label, 1200, ROOT)
    errors = [line for line in lines if re.search(r"error|sorry", line, re.I)]
    if code != 0 or errors or not os.path.exists(output):
        for line in (errors or lines)[-20:]:
            say("  [%s] %s" % (label, line))
        raise CheckError("iverilog failed on %s" % label)
    say("netsim: compiled %s in %.0f s" % (label, seconds))
    return output


def simulate(image, plusargs, work, label, timeout, ignore=None):
    """Run one bench; its verdict is the NETSIM line, which must be the last one it prints."""
    command = ["vvp", "-n", image] + plusargs
    code, lines, seconds, timed_out = stream(command, os.path.join(work, "%s.log" % label), label, timeout, ROOT,
                                             ignore)
    verdicts = [line for line in lines if line.startswith("NETSIM ")]
    errors = [line for line in lines if line.startswith("ERROR") and not (ignore and re.search(ignore, line))]
    if ignore:
        ignored = sum(1 for line in lines if re.search(ignore, line))
        say("netsim: %d messages of the SRAM model's access monitor ignored in %s" % (ignored, label))
    if timed_out:
        result = "time-out after %.0f s" % seconds
    elif code != 0:
        result = "vvp exited with %s" % code
    elif not verdicts:
        result = "no verdict from the bench"
    elif verdicts[-1] == "NETSIM PASS" and not errors:
        result = "pass"
    else:
        result = verdicts[-1]
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (\w+) (\S+)", line)
        if found:
            figures[found.group(1)] = found.group(2)
    return {"passed": result == "pass", "result": result, "lines": lines, "errors": errors, "seconds": seconds,
            "figures": figures}


class Runner:
    def __init__(self, args, kit, models, facts):
        self.args = args
        self.kit = kit
        self.models = models
        self.facts = facts
        self.work = args.work
        self.timeout = args.timeout

    def xprop(self, netlist_path, tag="", changed=None):
        label = "xprop%s" % tag
        image = compile_bench("xprop", netlist_path, self.models, self.work, label)
        facts = dict(self.facts, **(changed or {}))
        plusargs = ["+chip_id=%s" % facts["chip_id"]]
        outcome = simulate(image, plusargs, self.work, label, self.timeout)
        if outcome["passed"]:
            samples = [line for line in outcome["lines"] if re.match(r"netsim: \d+ samples", line)]
            outcome["result"] = samples[-1][len("netsim: "):] if samples else outcome["result"]
        return outcome

    def scan(self, netlist, netlist_path, tag=""):
        label = "scan%s" % tag
        say("netsim: tracing the scan chains of %s" % netlist_path)
        chains = netlist.trace_chains()
        scan_flops = netlist.count(r"sg13g2_sdf")
        problems = []
        plusargs = []
        for chain in chains:
            if chain["problem"]:
                problems.append("chain %d: %s" % (chain["index"], chain["problem"]))
                say("netsim: chain %d broken: %s" % (chain["index"], chain["problem"]))
                plusargs.append("+length%d=0" % chain["index"])
                continue
            domains = ", ".join("%s %d" % item for item in sorted(chain["domains"].items()))
            say("netsim: chain %d from scan_in[%d] to %s: %d flops (%s), %d lockup latches, %s, first %s, last %s"
                % (chain["index"], chain["index"], chain["end"], chain["flops"], domains, len(chain["lockups"]),
                   "inverted" if chain["inverted"] else "not inverted", chain["first"], chain["last"]))
            plusargs += ["+length%d=%d" % (chain["index"], chain["flops"]),
                         "+invert%d=%d" % (chain["index"], chain["inverted"])]
        on_chains = sum(chain["flops"] for chain in chains if not chain["problem"])
        say("netsim: %d of %d scan flops on the traced chains" % (on_chains, scan_flops))
        if all(chain["problem"] for chain in chains):
            return {"passed": False, "result": "no chain could be traced", "lines": [], "errors": problems,
                    "seconds": 0.0, "figures": {}, "chains": chains}
        # The SRAM pins carry shifted data in shift mode, so the SRAM model's
        # access monitor has no protocol to check there
        image = compile_bench("scan", netlist_path, self.models, self.work, label)
        outcome = simulate(image, plusargs, self.work, label, self.timeout,
                           ignore=r"^ERROR: \S*sram_512x64_model\.sv:\d+: ")
        outcome["chains"] = chains
        if outcome["passed"]:
            lengths = [chain["flops"] for chain in chains]
            outcome["result"] = "%d chains of %d to %d flops give back every bit shifted in" % (
                len(chains), min(lengths), max(lengths))
        if problems:
            outcome["passed"] = False
            outcome["errors"] = problems + outcome["errors"]
            outcome["result"] = "%d chains could not be traced" % len(problems)
        return outcome

    def bist_plusargs(self):
        return ["+%s=%s" % (name, self.facts[name])
                for name in ("idcode", "ir_idcode", "ir_mbist_start", "ir_mbist_status", "status_bits",
                             "cycle_limit")]

    def fault_plusargs(self):
        return ["+sram_fault=%s" % FAULT["sram"], "+fault_addr=%d" % FAULT["address"],
                "+fault_bit=%d" % FAULT["bit"], "+fault_stuck=%d" % FAULT["stuck"]]

    def bist(self, netlist_path, tag=""):
        """A clean run and a run with a stuck bit, which must report that SRAM and address alone."""
        label = "bist%s" % tag
        image = compile_bench("bist", netlist_path, self.models, self.work, label)
        clean = self.bist_plusargs()
        if self.args.vcd:
            if os.path.exists(self.args.vcd):
                os.remove(self.args.vcd)
            clean.append("+vcd=%s" % os.path.abspath(self.args.vcd))
        faulty = self.bist_plusargs() + self.fault_plusargs() + [
            "+expect_sram=%d" % SRAM_NAMES.index(FAULT["sram"]), "+expect_address=%d" % FAULT["address"]]
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, self.args.jobs)) as pool:
            first = pool.submit(simulate, image, clean, self.work, label + "_clean", self.timeout)
            second = pool.submit(simulate, image, faulty, self.work, label + "_fault", self.timeout)
            clean_run, fault_run = first.result(), second.result()
        outcome = {"passed": clean_run["passed"] and fault_run["passed"],
                   "seconds": clean_run["seconds"] + fault_run["seconds"],
                   "errors": clean_run["errors"] + fault_run["errors"], "figures": clean_run["figures"],
                   "lines": clean_run["lines"] + fault_run["lines"]}
        if outcome["passed"]:
            outcome["result"] = ("done in %s core cycles (limit %s) with all SRAMs passing, and SRAM %d failing first "
                                 "at address %d with a stuck bit" % (
                                     clean_run["figures"].get("bist_cycles"), self.facts["cycle_limit"],
                                     SRAM_NAMES.index(FAULT["sram"]), FAULT["address"]))
        else:
            outcome["result"] = "clean run %s, fault run %s" % (clean_run["result"], fault_run["result"])
        if self.args.vcd and clean_run["passed"]:
            if not os.path.isfile(self.args.vcd) or os.path.getsize(self.args.vcd) == 0:
                outcome["passed"] = False
                outcome["result"] += ", no VCD written"
            else:
                say("netsim: VCD %s, %.0f MB, BIST from %s ns to %s ns" % (
                    self.args.vcd, os.path.getsize(self.args.vcd) / 1e6, clean_run["figures"].get("bist_start_ns"),
                    clean_run["figures"].get("bist_end_ns")))
        return outcome


def report(check, outcome):
    verdict = "PASS" if outcome["passed"] else "FAIL"
    say("%s %s: %s (%.0f s of simulation, %.0f s in all)" % (verdict, check, outcome["result"], outcome["seconds"],
                                                               outcome["wall"]))
    return outcome["passed"]


def timed(task, *arguments):
    started = time.time()
    try:
        outcome = task(*arguments)
    except CheckError as error:
        outcome = {"passed": False, "result": str(error), "errors": [str(error)], "lines": []}
    outcome["wall"] = time.time() - started
    outcome.setdefault("seconds", 0.0)
    return outcome


def run_checks(args, runner, checks):
    netlist = None
    if "scan" in checks:
        say("netsim: reading %s" % args.netlist)
        netlist = Netlist(args.netlist, cell_outputs(runner.kit))
        if netlist.unknown:
            say("netsim: cells without a kit model: %s" % ", ".join(
                "%s %d" % item for item in sorted(netlist.unknown.items())))
    tasks = {"xprop": (runner.xprop, args.netlist), "scan": (runner.scan, netlist, args.netlist),
             "bist": (runner.bist, args.netlist)}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(checks)) as pool:
        futures = {check: pool.submit(timed, *tasks[check]) for check in checks}
        outcomes = {check: futures[check].result() for check in checks}
    passed = True
    for check in checks:
        passed = report(check, outcomes[check]) and passed
    return passed


def expect_failure(check, outcome, wanted):
    """A bad input passes the selftest only when the check fails for the planted reason."""
    text = "\n".join(outcome.get("errors", []) + outcome.get("lines", []) + [outcome.get("result", "")])
    missing = [pattern for pattern in wanted if not re.search(pattern, text)]
    if outcome["passed"]:
        say("SELFTEST FAIL %s: the check passed a bad input" % check)
        return False
    if missing:
        say("SELFTEST FAIL %s: the check failed, but not for %s" % (check, ", ".join(missing)))
        return False
    say("SELFTEST PASS %s: the check failed on the bad input, as it must (%.0f s in all)" % (check, outcome["wall"]))
    return True


def selftest(args, runner, checks):
    folder = os.path.join(args.work, "selftest")
    os.makedirs(folder, exist_ok=True)
    say("netsim: reading %s" % args.netlist)
    netlist = Netlist(args.netlist, cell_outputs(runner.kit))
    tasks = {}

    # Float the data and reset inputs of the st_busy flop, and expect a wrong CHIP_ID. Its clock
    # is gated while st_busy follows its source, so a floating D alone may never be taken.
    if "xprop" in checks:
        flop = netlist.output_flop("st_busy")
        path = os.path.join(folder, "xprop_netlist.v")
        netlist.write_edited(path, {(flop, "D"): "netsim_floating", (flop, "RESET_B"): "netsim_floating"},
                             declarations=["wire netsim_floating"])
        say("netsim: xprop bad input: D and RESET_B of %s left floating, CHIP_ID expected as 0x00" % flop)
        tasks["xprop"] = (lambda path=path: runner.xprop(path, "_selftest", {"chip_id": "00"}),
                          [r"st_busy is x", r"CHIP_ID read as f5, the interface gives 00"])

    # Three faults on three chains: one scan enable tied low, one chain cut, one lockup latch taken out
    if "scan" in checks:
        chains = netlist.trace_chains()
        broken = [chain["index"] for chain in chains if chain["problem"]]
        if broken:
            raise CheckError("the chains of the unedited netlist do not trace (%s), so no fault can be planted"
                             % ", ".join(str(index) for index in broken))
        with_lockup = next((chain for chain in chains if chain["lockups"]), None)
        if with_lockup is None:
            raise CheckError("no chain has a lockup latch to take out")
        others = [chain for chain in chains if chain is not with_lockup]
        enable_chain, cut_chain = others[0], others[1]
        order = chain_order(netlist, enable_chain)
        enable_flop = order[len(order) // 2]
        order = chain_order(netlist, cut_chain)
        cut_flop = order[len(order) // 2]
        latch = with_lockup["lockups"][0]
        latch_pins = netlist.pins[latch]
        path = os.path.join(folder, "scan_netlist.v")
        netlist.write_edited(path, {(enable_flop, "SCE"): "netsim_low", (cut_flop, "SCD"): "netsim_low"},
                             removed=[latch], renames={latch_pins["Q"]: latch_pins["D"]},
                             declarations=["supply0 netsim_low"])
        say("netsim: scan bad input: chain %d SCE of %s tied low, chain %d SCD of %s tied low, "
            "chain %d lockup latch %s taken out" % (enable_chain["index"], enable_flop, cut_chain["index"], cut_flop,
                                                    with_lockup["index"], latch))
        edited = Netlist(path, cell_outputs(runner.kit))
        tasks["scan"] = (lambda edited=edited, path=path: runner.scan(edited, path, "_selftest"),
                         [r"chain %d FAIL" % enable_chain["index"],
                          r"chain %d: net \S+ has 0 scan loads" % cut_chain["index"],
                          r"chain %d: .* without a lockup latch" % with_lockup["index"]]
                         + [r"chain %d PASS" % chain["index"] for chain in chains
                            if chain["index"] not in (enable_chain["index"], cut_chain["index"],
                                                      with_lockup["index"])])

    # A stuck bit with a clean result expected and a cycle limit too short, and a wrong IDCODE
    if "bist" in checks:
        def bist_bad():
            image = compile_bench("bist", args.netlist, runner.models, args.work, "bist_selftest")
            limit = int(runner.facts["cycle_limit"]) * 3 // 10
            plusargs = [item for item in runner.bist_plusargs() if not item.startswith("+cycle_limit")]
            fault = simulate(image, plusargs + runner.fault_plusargs() + ["+cycle_limit=%d" % limit], args.work,
                             "bist_selftest_fault", args.timeout)
            wrong = "%08x" % (int(runner.facts["idcode"], 16) ^ 1)
            plusargs = [item for item in runner.bist_plusargs() if not item.startswith("+idcode")]
            idcode = simulate(image, plusargs + ["+idcode=%s" % wrong, "+idcode_only"], args.work,
                              "bist_selftest_idcode", args.timeout)
            return {"passed": fault["passed"] or idcode["passed"], "result": fault["result"] + ", " + idcode["result"],
                    "errors": fault["errors"] + idcode["errors"], "lines": fault["lines"] + idcode["lines"],
                    "seconds": fault["seconds"] + idcode["seconds"]}
        say("netsim: bist bad inputs: stuck bit in %s at address %d with a clean result expected and a limit of "
            "%d cycles, and an IDCODE with bit 0 flipped" % (FAULT["sram"], FAULT["address"],
                                                             int(runner.facts["cycle_limit"]) * 3 // 10))
        fail_bits = "".join("1" if SRAM_NAMES[index] == FAULT["sram"] else "0" for index in reversed(range(10)))
        idcode = int(runner.facts["idcode"], 16)
        tasks["bist"] = (bist_bad, [r"the self-test failed, SRAM fail bits %s" % fail_bits, r"over the limit of",
                                    r"IDCODE read as %08x, the interface gives %08x" % (idcode, idcode ^ 1)])

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(tasks)) as pool:
        futures = {check: pool.submit(timed, task) for check, (task, _) in tasks.items()}
        outcomes = {check: futures[check].result() for check in tasks}
    passed = True
    for check in tasks:
        passed = expect_failure(check, outcomes[check], tasks[check][1]) and passed
    return passed


def chain_order(netlist, chain):
    """Flops of a traced chain in order."""
    order = []
    net = netlist.pins[netlist.pad("scan_in[%d]" % chain["index"])]["p2c"]
    test_mode_nets = {net for net, _ in netlist.follow_nets(netlist.pins[netlist.pad("test_mode")]["p2c"])}
    while True:
        kind, item, _ = netlist.scan_loads(net, test_mode_nets)[0]
        if kind == "out":
            return order
        if kind == "flop":
            order.append(item)
        net = netlist.pins[item]["Q"]


def main():
    parser = argparse.ArgumentParser(description="Simulate the netlist: four-state outputs, scan shift, memory BIST")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/fieldfare/6_final.v"))
    parser.add_argument("--check", action="append", choices=CHECKS + ("all",),
                        help="a check to run, may be repeated (default all)")
    parser.add_argument("--vcd", help="dump every net of the netlist during the clean BIST run to this file")
    parser.add_argument("--selftest", action="store_true", help="run each check on bad inputs, which must fail")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/netsim"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds for one simulation")
    args = parser.parse_args()
    requested = args.check or ["all"]
    checks = [check for check in CHECKS if check in requested or "all" in requested]
    args.netlist = os.path.abspath(args.netlist)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    global slots
    slots = threading.BoundedSemaphore(max(1, args.jobs))
    started = time.time()
    try:
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckError("%s not found" % tool)
        if not os.path.isfile(args.netlist):
            raise CheckError("no netlist at %s" % args.netlist)
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        say("netsim: %s" % (version[0] if version else "iverilog gave no version"))
        kit = kit_paths()
        facts = interface_facts()
        say("netsim: netlist %s, checks %s%s" % (args.netlist, ", ".join(checks), ", selftest" if args.selftest else ""))
        models = prepare_models(args.work, kit)
        runner = Runner(args, kit, models, facts)
        passed = selftest(args, runner, checks) if args.selftest else run_checks(args, runner, checks)
    except CheckError as error:
        say("FAIL netsim: %s" % error)
        passed = False
    say("netsim: %s in %.0f s" % ("passed" if passed else "FAILED", time.time() - started))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
