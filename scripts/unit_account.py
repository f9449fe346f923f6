#!/usr/bin/env python3
"""Fieldfare unit account: instances, flops and cell area of each unit of
the plan, after scan replacement, for one or more of the flow's mappings.

Each mapping is a synthesis by flow/synth.tcl with SYNTH_UNITS set, which
keeps the plan's units as their own levels, so that each instance is mapped
alone, with the same script and the same delay target as the flow's flat
synthesis. From Yosys's statistics it counts, per unit:

  instances  standard cells, ABC's buffers aside (the flow removes them
             before placement, flow/scan.tcl)
  flops      flip-flops, each of which scan replacement swaps for its twin
  area       cell area in um2 with every flop at its scan twin's area

and writes build/account/units.csv and build/account/units.rst, the table
of the specification's section Area account.
"""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The plan's units (architecture, Units) with their estimates, and the
# modules of the RTL that make each one. Every other module is flattened
# into its parent; what the units leave is counted as misc.
PLAN = [
    ("corr_lane x 16", ["corr_lane"], 10400),
    ("win_stats", ["win_stats"], 5600),
    ("image_path", ["image_path"], 2100),
    ("tmpl_path", ["tmpl_path"], 600),
    ("tmpl_stats", ["tmpl_stats"], 2400),
    ("scorer", ["scorer"], 7000),
    ("refine", ["refine"], 800),
    ("search_ctrl", ["search_ctrl"], 600),
    ("spi_slave, reg_file", ["spi_slave", "reg_file"], 1200),
    ("pix_capture", ["pix_capture"], 500),
    ("sram collars x 10", ["sram_collar"], 2700),
    ("mbist_ctrl", ["mbist_ctrl"], 300),
    ("jtag_tap", ["jtag_tap"], 500),
    ("misc", None, 300),
]
UNIT_MODULES = [module for _, modules, _ in PLAN if modules for module in modules]
FLOP = re.compile(r"^sg13g2_dfrbp(q?)_(\d)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def liberty_areas(path):
    """Cell areas from a Liberty file."""
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    if not areas:
        raise SystemExit("no cell areas in %s" % path)
    return areas


def synthesize(mapping, out_dir, sram_lib):
    """Run flow/synth.tcl for the account and return its statistics."""
    kit_dir = os.path.join(out_dir, "kit")
    os.makedirs(kit_dir, exist_ok=True)
    shutil.copy(sram_lib, kit_dir)
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    environment = dict(os.environ, OUT_DIR=out_dir, REPORT_DIR=out_dir, SYNTH_MAPPING=mapping,
                       SYNTH_UNITS=" ".join(UNIT_MODULES), SYNTH_FILES=" ".join(files), SYNTH_DEFINES="")
    log = os.path.join(out_dir, "synth.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-c", "flow/synth.tcl"], cwd=ROOT, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=7200)
    if result.returncode != 0:
        raise SystemExit("synthesis for mapping %s failed, see %s" % (mapping, log))
    with open(os.path.join(out_dir, "unit_stat.json")) as handle:
        text = handle.read()
    # tee writes Yosys's log lines before the JSON object
    return json.loads(text[text.index("{"):])


def module_type(name):
    """The RTL module of a uniquified module name (type$path)."""
    return name.split("$", 1)[0]


def account(stats, areas):
    """Per plan row: instances, flops, area and the count of modules."""
    modules = stats["modules"]
    rows = {label: {"instances": 0, "flops": 0, "area": 0.0, "copies": 0} for label, _, _ in PLAN}
    owner = {}
    for label, types, _ in PLAN:
        for module_name in types or []:
            owner[module_name] = label
    buffers = 0
    seen = set()
    for name, module in modules.items():
        name = name.lstrip("\\")
        rtl_type = module_type(name)
        label = owner.get(rtl_type, "misc")
        seen.add(rtl_type)
        row = rows[label]
        if rtl_type in owner:
            row["copies"] += 1
        for cell_type, count in module["num_cells_by_type"].items():
            cell_type = cell_type.lstrip("\\")
            if not cell_type.startswith("sg13g2_") or cell_type.startswith("sg13g2_IOPad"):
                continue
            if BUFFER.match(cell_type):
                buffers += count
                continue
            if cell_type not in areas:
                raise SystemExit("no Liberty area for %s" % cell_type)
            row["instances"] += count
            match = FLOP.match(cell_type)
            if match:
                twin = "sg13g2_sdfrbp%s_%s" % match.groups()
                if twin not in areas:
                    raise SystemExit("no scan twin %s in the Liberty" % twin)
                row["flops"] += count
                row["area"] += count * areas[twin]
            else:
                row["area"] += count * areas[cell_type]
    for rtl_type in UNIT_MODULES:
        if rtl_type not in seen:
            raise SystemExit("unit %s kept no level of its own" % rtl_type)
    return rows, buffers


def write_tables(results, out):
    """CSV of every mapping, and RST list-tables of instances, flops and area
    for the specification"""
    with open(os.path.join(out, "units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mapping", "unit", "estimate", "instances", "flops", "area_um2"])
        for mapping, (rows, _) in results.items():
            for label, _, estimate in PLAN:
                row = rows[label]
                writer.writerow([mapping, label, estimate, row["instances"], row["flops"], "%.0f" % row["area"]])
    mappings = list(results)
    lines = []
    for figure, title, with_estimate in (("instances", "Instances", True), ("flops", "Flops", False),
                                         ("area", "Cell area (um2)", False)):
        lines += [".. list-table:: %s" % title, "   :header-rows: 1", "", "   * - Unit"]
        if with_estimate:
            lines.append("     - Estimate")
        lines += ["     - ``%s``" % mapping for mapping in mappings]
        totals = {mapping: 0 for mapping in mappings}
        for label, _, estimate in PLAN:
            lines.append("   * - %s" % label)
            if with_estimate:
                lines.append("     - {:,}".format(estimate))
            for mapping in mappings:
                value = results[mapping][0][label][figure]
                totals[mapping] += value
                lines.append("     - {:,.0f}".format(value))
        lines.append("   * - Total")
        if with_estimate:
            lines.append("     - {:,}".format(sum(estimate for _, _, estimate in PLAN)))
        lines += ["     - {:,.0f}".format(totals[mapping]) for mapping in mappings]
        lines.append("")
    with open(os.path.join(out, "units.rst"), "w") as handle:
        handle.write("\n".join(lines))
    for mapping in mappings:
        rows = results[mapping][0].values()
        print("%-14s %7d instances %6d flops %10.0f um2, %d ABC buffers aside" %
              (mapping, sum(row["instances"] for row in rows), sum(row["flops"] for row in rows),
               sum(row["area"] for row in rows), results[mapping][1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--mapping", action="append", default=[], help="a mapping of flow/settings.tcl")
    parser.add_argument("--stat", action="append", default=[], metavar="LABEL=FILE",
                        help="add the unit_stat.json of an earlier account (another revision) under LABEL")
    parser.add_argument("--sram-lib", required=True, help="the flow's run-time copy of the SRAM's slow Liberty")
    parser.add_argument("--out", default="build/account")
    args = parser.parse_args()
    stdcell_lib = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    areas = liberty_areas(stdcell_lib)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    results = {}
    for item in args.stat:
        label, _, path = item.partition("=")
        if not path:
            raise SystemExit("--stat takes LABEL=FILE")
        with open(path) as handle:
            text = handle.read()
        results[label] = account(json.loads(text[text.index("{"):]), areas)
    for mapping in args.mapping:
        out_dir = os.path.join(out, mapping)
        os.makedirs(out_dir, exist_ok=True)
        stats = synthesize(mapping, out_dir, os.path.abspath(args.sram_lib))
        results[mapping] = account(stats, areas)
    if not results:
        raise SystemExit("no mapping and no earlier account named")
    write_tables(results, out)


if __name__ == "__main__":
    sys.exit(main())
