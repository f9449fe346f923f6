#!/usr/bin/env python3
# Fieldfare stream-out

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KLAYOUT_TECH = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
GDS = ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"]

# The SRAM's layout has empty placeholder cells
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# Metal fill: GDS layer, fill datatype, side and pitch of the squares, the
# routing direction, and the clearance to drawn shapes of the layer, in um.
# Narrow strips along the routing direction then fill the gaps between
# wires that the squares leave, and squares of the minimum width the short
# gaps after them. The centre band's Metal2 and Metal3 came to 22.4% and
# 24.4% in 800 um windows in run b06, against 25%. Fill stands 0.42 um from
# fill, the least that the kit's filler rules allow (M2Fil.b), and 0.45 um
# from drawn metal (M2Fil.c: 0.42). On run b09's routed database, before
# decap and filler cells, that took the lowest Metal2 window from 20.1% to
# 21.5% against a pitch of 2.2 um and spaces of 0.6 um; the lowest windows
# lie over the routed logic of the centre band, where the gaps between wires
# are too narrow for a 1.0 um strip. The front-end fill keeps clear of every
# cell outline instead.
METAL_FILL = {
    "Metal1": (8, 22, (1.6, 2.02), "horizontal", 0.45),
    "Metal2": (10, 22, (1.6, 2.02), "vertical", 0.45),
    "Metal3": (30, 22, (1.6, 2.02), "horizontal", 0.45),
    "Metal4": (50, 22, (1.6, 2.02), "vertical", 0.45),
    "Metal5": (67, 22, (1.6, 2.02), "horizontal", 0.45),
    "TopMetal1": (126, 22, (8.0, 12.0), "vertical", 3.0),
    "TopMetal2": (134, 22, (8.0, 12.0), "horizontal", 3.0),
}
STRIP = {"width": 1.0, "length": 5.0, "space": 0.42}
PATCH = {"side": 1.0, "space": 0.42}
TOP_STRIP = {"width": 5.0, "length": 10.0, "space": 3.0}

# Dummy metal on the drawing layer, in the gaps between routed wires that
# are too narrow for filler, since the filler rules want 1.0 um of width and
# 0.42 um of space (M2Fil.a1, M2Fil.b and M2Fil.c). Run b09's sign-off found
# Metal2 at 21.57 to 24.61% in 7 windows of 800 um over the centre band's
# routed logic (M2Fil.h) and Metal3 at 23.51 to 23.63% in 3 (M3Fil.h),
# against 25%. Each piece is 0.2 um wide (Mn.a) along the routing
# direction, at least 0.8 um long so that its area passes 0.144 um2 (Mn.d),
# 0.25 um from drawn metal (Mn.b 0.21, and Mn.e 0.24 beside wide lines),
# 0.21 um from the next piece (Mn.b) and 0.45 um from filler (MnFil.c 0.42).
# The longest pieces go first, to keep the count of shapes down.
DUMMY_LAYERS = ("Metal2", "Metal3")
DUMMY = {"width": 0.2, "lengths": (10.0, 2.0, 0.8), "space": 0.21, "drawn_space": 0.25, "fill_space": 0.45,
         "across": 0.48}

# Fill jobs run side by side. Metal2 and Metal3 with their dummy metal took
# 12 and 11 minutes of run b20's 29, the other layers 6 together.
FILL_JOBS = (("Metal2",), ("Metal3",), ("Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "Activ"))

ACTIV = (1, 0)
ACTIV_FILL = (1, 22, 3.4, 5.0)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22, 5.0, 1.4)
CELL_CLEARANCE = 1.1
SEALRING_CLEARANCE = 80.0
DENSITY_LAYERS = {"Activ": [(1, 0), (1, 22)], "GatPoly": [(5, 0), (5, 22)]}
DENSITY_LAYERS.update({name: [(spec[0], 0), (spec[0], 22)] for name, spec in METAL_FILL.items()})


def step(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def write_technology(build):
    """Copy the platform's layer properties under build, with the LEF files and map by full path."""
    with open(os.path.join(PLATFORM, "sg13g2.lyt")) as handle:
        text = handle.read()
    lefs = "".join(f"<lef-files>{os.path.join(PLATFORM, 'lef', name)}</lef-files>" for name in LEFS)
    text = text.replace("<lef-files></lef-files>", lefs)
    text = text.replace("<map-file>sg13g2.map</map-file>", f"<map-file>{os.path.join(PLATFORM, 'sg13g2.map')}</map-file>")
    if lefs not in text:
        sys.exit("the platform's .lyt has no empty lef-files entry to fill in")
    path = os.path.join(build, "klayout.lyt")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def merge(build, top, technology_file):
    """Read the DEF and put the kit's cell layouts in place of their abstracts."""
    technology = db.Technology()
    technology.load(technology_file)
    layout = db.Layout()
    layout.read(os.path.join(build, "6_final.def"), technology.load_layout_options)
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in GDS:
        layout.read(os.path.join(PLATFORM, "gds", name))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
    if empty:
        sys.exit(f"cells without a layout: {', '.join(empty[:10])}")
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        sys.exit("the DEF was read without its vias")
    step(f"merged {merged.cells()} cells, {vias} via cells")
    return merged


def add_sealring(layout, top, build):
    """Draw the seal ring on the die outline with the kit's own script, and place it in the top cell."""
    die = top.bbox()
    output = os.path.join(build, "sealring.gds")
    # The kit's PCell library writes its preprocessed code under the
    # temporary folder by fixed names and deletes it, so two KLayout runs
    # at once can take each other's files (a seal ring failed so beside
    # another stream-out): give this one a folder of its own
    private = os.path.join(build, "tmp")
    os.makedirs(private, exist_ok=True)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KLAYOUT_TECH, TMPDIR=private)
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(KLAYOUT_TECH, "tech", "scripts", "sealring.py"),
                    "-rd", f"width={die.width() * layout.dbu}", "-rd", f"height={die.height() * layout.dbu}",
                    "-rd", f"output={output}"], check=True, env=environment)
    ring = db.Layout()
    ring.read(output)
    ring_top = ring.top_cell()
    target = layout.create_cell("sealring")
    target.copy_tree(ring_top)
    top.insert(db.CellInstArray(target.cell_index(), db.Trans(die.left, die.bottom)))
    step(f"seal ring {ring_top.bbox().to_dtype(ring.dbu)}")


def fill_cell(layout, name, layer, datatype, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(0, 0, width, height))
    return cell


def placed_boxes(top):
    """Outlines of every placed cell, macro and pad, from the top cell's instances."""
    region = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_") or instance.cell.name == "sealring":
            continue
        region.insert(instance.bbox())
    return region.merged()


def macro_boxes(top, pattern):
    region = db.Region()
    for instance in top.each_inst():
        if re.match(pattern, instance.cell.name):
            region.insert(instance.bbox())
    return region.merged()


def drawn_shapes(layout, top, number, datatype):
    """Shapes of a layer in the top cell, its vias and the I/O cells. Standard cells and SRAMs are kept
    out whole instead. The I/O cells draw almost no Metal2, so their own shapes set the fill there."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(top.name)
    shapes.select_cells("VIA_*")

    # Select the I/O cells with the cells inside them, which the unselect
    # above marked one by one
    for cell in layout.each_cell():
        if re.match(r"sg13g2_(IOPad|Corner|Filler)", cell.name):
            shapes.select_cells([cell.cell_index(), *cell.called_cells()])
    return db.Region(shapes)


def dummy_metal(layout, top, name, number, direction, inner, blocks):
    """Dummy pieces of drawn metal in the gaps between wires; see DUMMY_LAYERS."""
    started = time.time()
    um = 1 / layout.dbu
    drawn = drawn_shapes(layout, top, number, 0) + drawn_shapes(layout, top, number, 2)
    filler = db.Region(top.begin_shapes_rec(layout.layer(number, 22)))
    free = (inner - drawn.sized(round(DUMMY["drawn_space"] * um)) - filler.sized(round(DUMMY["fill_space"] * um))
            - blocks.sized(round(DUMMY["fill_space"] * um)))
    count = 0
    for length in DUMMY["lengths"]:
        size = (DUMMY["width"], length) if direction == "vertical" else (length, DUMMY["width"])
        steps = (DUMMY["across"], length + DUMMY["space"]) if direction == "vertical" else (length + DUMMY["space"], DUMMY["across"])
        pattern = fill_cell(layout, f"dummy_{name}_{length:g}", number, 0, *size)
        box = db.DBox(0, 0, *size).to_itype(layout.dbu)
        before = top.child_instances()
        left = db.Region()
        top.fill_region(free, pattern.cell_index(), box, db.Vector(round(steps[0] * um), 0), db.Vector(0, round(steps[1] * um)),
                        None, left, db.Vector(round(DUMMY["space"] * um), round(DUMMY["space"] * um)), None, box)
        count += top.child_instances() - before
        free = left
    step(f"{name} dummy metal: {count} placements in {time.time() - started:.0f} s")
    shapes = top.begin_shapes_rec(layout.layer(number, 0))
    shapes.unselect_all_cells()
    shapes.select_cells(f"dummy_{name}_*")
    dummy = db.Region(shapes)
    problems = dummy_faults(dummy, drawn, filler, layout.dbu)
    if problems:
        sys.exit(f"{name} dummy metal breaks its own spacing: {'; '.join(problems)}")
    step(f"{name} dummy metal checked against drawn metal and filler in {time.time() - started:.0f} s")


def dummy_faults(dummy, drawn, filler, dbu):
    """Faults of dummy pieces against the rules in DUMMY: width, area, space to each other, to drawn metal
    and to filler. Empty when clean."""
    um = 1 / dbu
    checks = [
        ("narrower than %g um" % DUMMY["width"], dummy.width_check(round(DUMMY["width"] * um))),
        ("closer than %g um to each other" % DUMMY["space"], dummy.space_check(round(DUMMY["space"] * um))),
        ("closer than 0.24 um to drawn metal", dummy.separation_check(drawn, round(0.24 * um))),
        ("closer than 0.42 um to filler", dummy.separation_check(filler, round(0.42 * um))),
    ]
    problems = ["%d edge pairs %s" % (found.count(), what) for what, found in checks if not found.is_empty()]
    small = dummy.with_area(None, round(0.144 * um * um), False)
    if not small.is_empty():
        problems.append("%d pieces under 0.144 um2" % small.count())
    if not (dummy & drawn).is_empty():
        problems.append("pieces on drawn metal")
    return problems


def dummy_selftest():
    """The dummy metal check must pass a clean arrangement and fail each bad one."""
    layout = db.Layout()
    layout.dbu = 0.001
    box = lambda *corners: db.Region(db.DBox(*corners).to_itype(layout.dbu))
    drawn = box(0, 0, 0.2, 10)
    filler = box(5, 0, 6, 5)
    clean = box(0.45, 0, 0.65, 5) + box(0.45, 5.21, 0.65, 6.01)
    cases = [("clean", clean, False), ("near drawn", box(0.3, 0, 0.5, 5), True),
             ("near filler", box(4.7, 0, 4.9, 5), True), ("near each other", clean + box(0.8, 0, 1.0, 5), True),
             ("small", box(2, 0, 2.2, 0.5), True), ("narrow", box(2, 0, 2.15, 5), True)]
    failed = 0
    for label, dummy, bad in cases:
        problems = dummy_faults(dummy, drawn, filler, layout.dbu)
        right = bool(problems) == bad
        failed += not right
        print(f"{'ok' if right else 'WRONG'} {label}: {'; '.join(problems) or 'clean'}")
    sys.exit(1 if failed else 0)


def fill_metal(layout, top, name, inner, keep_outs):
    """Fill one metal clear of its shapes, squares first, then strips and patches in what they leave."""
    number, datatype, (side, pitch), direction, clearance = METAL_FILL[name]
    started = time.time()
    um = 1 / layout.dbu
    grow = round(clearance * um)
    keep_out = (drawn_shapes(layout, top, number, 0) + drawn_shapes(layout, top, number, 2)).sized(grow)
    for region in keep_outs:
        keep_out += region.sized(grow)
    free = inner - keep_out
    strip = TOP_STRIP if name.startswith("TopMetal") else STRIP
    across = strip["width"] + strip["space"]
    along = strip["length"] + strip["space"]
    if direction == "vertical":
        strip_size, strip_steps = (strip["width"], strip["length"]), (across, along)
    else:
        strip_size, strip_steps = (strip["length"], strip["width"]), (along, across)
    passes = [("square", (side, side), (pitch, pitch), pitch - side), ("strip", strip_size, strip_steps, strip["space"])]
    if not name.startswith("TopMetal"):
        patch_pitch = PATCH["side"] + PATCH["space"]
        passes.append(("patch", (PATCH["side"], PATCH["side"]), (patch_pitch, patch_pitch), PATCH["space"]))
    for kind, (width, height), (step_x, step_y), space in passes:
        pattern = fill_cell(layout, f"fill_{name}_{kind}", number, datatype, width, height)
        box = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        left = db.Region()
        top.fill_region(free, pattern.cell_index(), box, db.Vector(round(step_x * um), 0), db.Vector(0, round(step_y * um)),
                        None, left, db.Vector(round(space * um), round(space * um)), None, box)
        free = left
    step(f"{name} filled in {time.time() - started:.0f} s")


def fill_activ(layout, top, inner, cells, pads):
    """Activ squares in rows, with a GatPoly bar in the gap above each row, clear of every cell."""
    started = time.time()
    um = 1 / layout.dbu
    number, datatype, side, pitch = ACTIV_FILL
    free = inner - cells.sized(round(CELL_CLEARANCE * um)) - pads
    row_pitch = side + 2 * CELL_CLEARANCE + GATPOLY_FILL[3]
    pattern = layout.create_cell("fill_Activ")
    pattern.shapes(layout.layer(number, datatype)).insert(db.DBox(0, 0, side, side))
    poly_number, poly_datatype, poly_width, poly_height = GATPOLY_FILL
    pattern.shapes(layout.layer(poly_number, poly_datatype)).insert(
        db.DBox(0, side + CELL_CLEARANCE, poly_width, side + CELL_CLEARANCE + poly_height))
    box = db.DBox(0, 0, max(pitch, poly_width + 1.0), row_pitch).to_itype(layout.dbu)
    top.fill_region(free, pattern.cell_index(), box, db.Vector(box.width(), 0), db.Vector(0, box.height()),
                    db.Point(0, 0), None, db.Vector(), None, box)
    step(f"Activ and GatPoly filled in {time.time() - started:.0f} s")


def fill_job(layout, top, names, regions, output):
    """Fill the named layers in a forked copy of the layout, and write the fill cells and their
    placements to output under one wrapper cell."""
    inner, pads, bondpads, srams, cells, standard = regions
    before = {cell.cell_index() for cell in layout.each_cell()}
    for name in names:
        if name == "Activ":
            fill_activ(layout, top, inner, cells, pads)
            continue
        keep_outs = [bondpads]
        if name == "Metal1":
            keep_outs.append(standard)
        if not name.startswith("TopMetal"):
            keep_outs.append(srams)
        fill_metal(layout, top, name, inner, keep_outs)
        if name in DUMMY_LAYERS:
            number, _, _, direction, _ = METAL_FILL[name]
            dummy_metal(layout, top, name, number, direction, inner, bondpads + srams)

    # Copy the new pattern cells and their placements out
    written = db.Layout()
    written.dbu = layout.dbu
    wrapper = written.create_cell(f"fill_job_{names[0]}")
    copies = {}
    for cell in layout.each_cell():
        if cell.cell_index() not in before:
            copy = written.create_cell(cell.name)
            copy.copy_shapes(cell)
            copies[cell.cell_index()] = copy.cell_index()
    for instance in top.each_inst():
        if instance.cell_index in copies:
            placement = instance.cell_inst.dup()
            placement.cell_index = copies[instance.cell_index]
            wrapper.insert(placement)
    written.write(output)


def fill(layout, top, build):
    """Fill the metals clear of their shapes, and Activ and GatPoly clear of every cell. Each layer's
    fill reads only that layer's shapes and the cell outlines, so the layers are filled in forked
    processes side by side and their placements copied into the top cell."""
    um = 1 / layout.dbu
    inner = db.Region(top.bbox()).sized(-round(SEALRING_CLEARANCE * um))
    pads = macro_boxes(top, r"sg13g2_(IOPad|Corner|Filler)|bondpad")
    bondpads = macro_boxes(top, r"bondpad")
    srams = macro_boxes(top, r"RM_IHPSG13")
    cells = placed_boxes(top)
    standard = cells - pads - srams
    regions = (inner, pads, bondpads, srams, cells, standard)

    # Start the jobs, the dummy metal layers each on its own
    context = multiprocessing.get_context("fork")
    jobs = []
    for names in FILL_JOBS:
        output = os.path.join(build, "tmp", f"fill_{names[0]}.oas")
        if os.path.exists(output):
            os.remove(output)
        process = context.Process(target=fill_job, args=(layout, top, names, regions, output))
        process.start()
        jobs.append((names, process, output))
    failed = []
    for names, process, output in jobs:
        process.join()
        if process.exitcode != 0 or not os.path.exists(output):
            failed.append(f"{'/'.join(names)} (exit {process.exitcode})")
    if failed:
        sys.exit(f"fill jobs failed: {', '.join(failed)}")

    # Copy each job's placements into the top cell
    for names, process, output in jobs:
        layout.read(output)
        wrapper = layout.cell(f"fill_job_{names[0]}")
        if wrapper is None:
            sys.exit(f"{output} has no fill_job_{names[0]} cell")
        top.copy_instances(wrapper)
        wrapper.delete()
        step(f"placed the fill of {', '.join(names)}")


def densities(layout, top):
    """Share of the die that each fill layer covers, counted cell by cell: each cell's own merged
    area times its placements, plus the top cell's shapes. Overlaps between the two count twice, so
    the figure is an estimate and the kit's density deck has the last word."""
    die = top.bbox().area()
    found = {}
    for name, layers in DENSITY_LAYERS.items():
        indexes = [layout.find_layer(number, datatype) for number, datatype in layers]
        indexes = [index for index in indexes if index is not None]
        own = {}
        area = 0
        for instance in top.each_inst():
            cell = instance.cell
            if cell.cell_index() not in own:
                region = db.Region()
                for index in indexes:
                    region += db.Region(cell.begin_shapes_rec(index))
                own[cell.cell_index()] = region.merged().area()
            area += own[cell.cell_index()] * instance.size()
        region = db.Region()
        for index in indexes:
            region += db.Region(top.shapes(index))
        found[name] = (area + region.merged().area()) / die
    return found


def main():
    parser = argparse.ArgumentParser(description="Stream the final database to GDS with seal ring and fill")
    parser.add_argument("--build")
    parser.add_argument("--top")
    parser.add_argument("--no-fill", action="store_true")
    parser.add_argument("--selftest-dummy", action="store_true", help="run the dummy metal check on small cases")
    arguments = parser.parse_args()
    if arguments.selftest_dummy:
        dummy_selftest()
    if not (arguments.build and arguments.top):
        parser.error("--build and --top are needed")

    step("writing the layer properties under the build folder")
    technology_file = write_technology(arguments.build)
    step("merging the DEF with the cell layouts")
    layout = merge(arguments.build, arguments.top, technology_file)
    top = layout.cell(arguments.top)
    step("adding the seal ring")
    add_sealring(layout, top, arguments.build)
    if not arguments.no_fill:
        step("filling")
        fill(layout, top, arguments.build)
    for name, density in densities(layout, top).items():
        step(f"density {name} about {100 * density:.1f}%")
    output = os.path.join(arguments.build, "6_final.gds")
    layout.write(output)
    step(f"wrote {output}")


if __name__ == "__main__":
    main()
