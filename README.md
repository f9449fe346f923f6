# Fieldfare

Fieldfare is a standalone IHP SG13G2 chip that finds a component in a camera
image. A camera-style pixel port fills one of two 64 x 64 region-of-interest
buffers while the engine searches the other, matching 32 templates of
32 x 32 pixels (16 angles at 2 scales) against every position by normalized
cross-correlation. Sixteen correlation lanes share each template pixel, a
scorer with a radix-8 redundant-binary Booth multiplier forms the squared
NCC, prunes candidates that can no longer win and keeps the best, and a
refinement step fits parabolas for sub-pixel position and sub-step angle.
A host loads templates and reads results over SPI. The core runs at 120 MHz
with ten 512 x 64 SRAMs inside a 64-pad ring, with eight scan chains, a
JTAG TAP and a March C- memory self-test.

![Routed layout](runs/routed.png)

The picture shows run b19's routed database after its first ECO round
(`IMAGE_DB=5_4_eco`, `flow/routed_image.tcl`), with the power grid
hidden, before filler cells: the template SRAM strips at the top and bottom, the ROI strip
above the centre band, the logic between them and the pad ring.

## Status

The chip is not signed off. These runs stand behind the figures below:

- b16: the flow of commit c363314, the stages that `make gds` runs on it:
  run b09's routed database (the flow on commit b3c2453 to detailed
  routing, from an empty build folder), four ECO rounds on the extracted
  wires, the drive repair stage, finishing, the stream-out with dummy
  metal, then `make signoff` on the same commit. Stages up to the
  fourth ECO round were copied from runs b12 to b14, whose stamps matched.
  Its sign-off gave SIGNOFF OPEN, with only the clock tree and a tool
  row open, and its record is `runs/signoff.csv`.
- b12, b13 and b14: the same flow with two, three and four ECO rounds and
  no drive repair, each with a whole sign-off (SIGNOFF OPEN: 25 checks
  passed, open routing, clocks and electrical, and slack in b12).
- b15: a trial of a new clock tree stage on b12's placed database, to
  global routing, on branch `clock-trial` (see its record).
- b17 and b18: the regional clock tree of commit 90a694d (now on main),
  balanced on global routes, to global routing (b18 from an empty build
  folder, same figures): clk insertion 2.610 ns and skew 0.422 ns on
  global routes, overflow 0, setup +0.002 ns after repair. b17's
  detailed routing stopped on a router error (DRT-0222)
  (`runs/b17_clock_tree_global_routes.rst`).
- b19: commit cad51fe from an empty build folder through detailed routing
  and two ECO rounds. The DRT-0222 stop came from a tree builder's
  macro tree left without loads; the repair stage now removes such
  buffers and routes the repaired placement again in full. Detailed
  routing gave 0 router markers and no antenna violation; on its
  extracted wires the project's clock check read clk skew 0.646 ns and
  insertion 2.788 ns, and setup -3.260 ns (func, slow corner); after the
  second ECO round, skew 0.640 ns, setup -0.12 ns in func and -0.58 ns in
  capture mode (pix_clk), hold +0.11 ns (one-mode sessions, slow corner).
  Nothing after that round exists for this tree, and the signed-off figures below are still b16's
  (`runs/b19_routed.rst`).
- bench, coverage and mutants: `signoff run --only lock,design,bench,coverage,mutants`
  on commit e93c4db, the frozen RTL; every whole sign-off since passed
  bench, coverage and mutants again.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Mean cycles per unpruned pass | at most 1,056 | 1,030 | bench `+test=workload`, e93c4db |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass, 31 s | e93c4db |
| Line and branch coverage | 90% | 99.7% and 99.0% | e93c4db |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | e93c4db |
| Instances after scan insertion | about 32,000 | 83,895 cells placed, 94,045 routed without fill and decap | b09, b16 |
| Lane count | 12 to 20 | 16 | specification, section Floorplan |
| Setup, slow corner, extracted | no negative slack | +0.011 ns in the sign-off (func, capture, bist); +0.028 ns in the flow's final report. b12: -0.660 ns | b16 |
| Hold, every mode and corner | no negative slack | +0.045 ns at worst in the sign-off; +0.053 ns fast in the flow's final report | b16 |
| Slew and load limits | none over | none over at any corner (the drive repair buffered 2 drivers); b14: 1 and 1 pin, b12: 6 and 2 | b16 |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 3.395 ns and 0.969 ns over every sink (project check; registers 2.559 to 3.395 ns, SRAM clock pins 2.426 to 2.998 ns); b09: 3.388 and 0.958 | b16 |
| Clock-pin slew | at most 150 ps, typical corner | 18 of 10,720 pins over, 462 ps at worst | b16 |
| Hold cells | under 8% of cell area | 1.37% (1,269 cells) | b16 |
| Core utilization | 53% | 48.4% floorplan, 53.12% routed (cells and SRAMs over core) | b09, b16 |
| Core and die | derived | 2,388.96 um and 3,114.72 um square | b09 |
| Scan chains | 8, within 2% | 1,322 to 1,323 flops (0.08%), 6 lockup latches, shift simulated on the final netlist | b16 |
| Global-route overflow, router markers | none | 0 and 0 (routing, every ECO round, drive repair and finishing) | b09, b16 |
| DRC | no marker | none in the main deck, density rules met (with dummy metal) | b16 |
| LVS | clean | 21 of 21 items | b16 |
| Memory self-test on the final netlist | within 10,000 cycles | 5,132 cycles, all ten SRAMs pass, IDCODE 0x1F1E0001 | b16 |
| No unknown output after reset, final netlist | none | none in 2,804 samples | b16 |
| Static drop with the self-test's activity | at most 2% | 0.846% VDD, 0.577% VSS at 164 mW with the self-test's activity (project check); 0.39% VDD, 0.29% VSS at 66.5 mW with the bench workload (sign-off) | b16 |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5 in the core; 44 signal nets reach TopMetal2 at their bond pads, by ports and the bridges from the I/O cells (88 bridge shapes, each inside its bond pad and I/O cell) | b16 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks passed; open: routing (a tool row), clocks; not applicable: lock (the run's checkout stood apart from the locked limits, which runs from the project's folder pass), frozen, rebuilt, levels, faults, record (written by the run) | b16 |

Closed:

- The specification, interface description and design review, the
  reference model and its cases, and the RTL of every unit at full size.
- The top-level bench, with every run passing, line and branch coverage
  over 99%, and 26 of 30 mutants caught. The four survivors change
  nothing that the pins can show, as `tb/README.rst` explains.
- The flow from synthesis to a routed, filled and sealed GDS, with a timing
  ECO in four rounds on the extracted wires and a drive repair stage after
  them, the hand-off views (`make views`), and `make signoff`, which
  rebuilds the chip and runs the sign-off command with the project's own
  checks. The back end extracts one SPEF for each corner, scaled from the
  platform's nominal rules by 1.11 (slow), 0.89 (fast) and 1.0 (typical),
  resistance and capacitance alike; the sign-off scales capacitance alone,
  by 1.12 and 0.88. In run b16 the flow's final setup figure lay
  0.017 ns above the sign-off's.
- Setup and hold in every mode at the slow, typical and fast corners, slew
  and load limits, LVS, DRC with the density rules, the power grid, static
  drop, equivalence and the comparison of the final netlist with the RTL
  pass the sign-off in run b16.
- Synthesis keeps the register names of the RTL's arrays, so that the
  sign-off's comparison of the final netlist with the RTL pairs every
  register.
- The rerouting steps of detailed routing, the ECO rounds and the drive
  repair are one set of procedures (`flow/route_procs.tcl`), and the
  clock tree procedures of the tree, hold and ECO stages another
  (`flow/clock_procs.tcl`).
- Detailed routing of the regional clock tree (run b19, 0 router markers):
  the repair stage removes buffers that drive nothing, routes the
  repaired placement again in full, and stops on any pin without a
  global route guide before the router starts.
- `scripts/check_layers.py` allows the bond pad bridges, each inside the
  box of its net's bond pad and I/O cell, and passes on every final
  database since b09.

RTL freeze. The RTL is frozen at commit e93c4db. It holds two changes made
after run b05: the one-hot template read select that the setup report
called for, and assertions held off during reset, which fired from a
random start. A later RTL change needs a reason from a report, a review or
a failing test.

Open, each with its figure in `signoff/pending`:

- The clk skew is 0.969 ns against 0.6 ns (b16's project check), from
  the SRAM clock pin of `u_roi0` to the template SRAM collars' registers,
  and 18 clock pins are over the 150 ps slew limit at the typical corner,
  on a tree net that crosses the template SRAM strip. The tree is the one
  of run b09. The regional tree on main reads 0.422 ns skew on global
  routes (runs b17 and b18) and 0.646 ns on the extracted wires of run
  b19's detailed routing, 0.640 ns after its second ECO round: the
  template SRAM collars' registers come latest (2.79 ns), and the ECO's
  clock trim only delays early branches. No whole sign-off exists for it.
- The sign-off's routing check counts the 44 signal nets' shapes at their
  bond pads on TopMetal1 and TopMetal2 as wires above Metal5; signoff
  1.6d did so again in every whole run since b09. This stands in
  `signoff/pending` as a tool row, and `scripts/check_layers.py` stands in
  for it.
- The instance count is nearly three times the requirements' estimate of
  32,000. The specification's Floorplan section explains why LANES stays
  at 16.
The records in `runs/` (`b12_sixth_pass.rst` to `b19_routed.rst`, and
the earlier passes) trace each of these to its cause and list what the
next pass changes.

## Using it

You need the tools of this machine: `signoff` (the sign-off command, which
judges every check), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog 13 (`iverilog`, `vvp`), KLayout, Python 3 with numpy, GNU make, and
the IHP SG13G2 kit at `$PDK_ROOT` with the OpenROAD platform files at
`$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, the dummy metal check's selftest, case check, bench and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database. Prints `N passed, N failed`. |
| `make bench` | The top-level bench through `signoff run --only lock,design,bench`. |
| `make place` | Synthesis, scan replacement, floorplan, power grid and placement, with timing reports in `build/fieldfare/reports`. |
| `make route`, `make gds` | The back end: chain stitching, clock trees, hold repair, spare cells, global and detailed routing, the timing ECO in four rounds on the extracted wires, the drive repair, decap and fill cells, metal fill with dummy metal, the seal ring and the GDS. `make clock-eco` runs the earlier clock balancing ECO as a trial. |
| `make views` | The hand-off views beside the GDS, the final netlist and SPEFs in `build/fieldfare`: a timing model for each corner, the abstract LEF and each mode's flat SDC, in `build/fieldfare/views`. |
| `make signoff` | Rebuilds the chip to GDS, then runs `signoff run signoff/fieldfare.toml` and the project's checks (`scripts/signoff.sh`), each with its run on a bad input. |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets. |
| `make cases` | Regenerates `tests/cases` from the reference model. |

`make ci` gave '6 passed, 0 failed' from a clean clone with an empty
`HOME` on 15 cores in 25 minutes on commit 7542d29, beside a back-end
run.
Run b09 took 2.0 hours from an empty build folder to the end of detailed
routing (77 minutes of it in detailed routing). After routing, the ECO
rounds took 75, 42, 37 and 21 minutes (runs b12 to b14), each extraction
1, the drive repair 17 (b16), finishing and the final report 13 and the
stream-out about 29. Run b19 took 55 minutes from an empty build
folder to global routing, 12 for the repair stage, 61 for detailed
routing, 81 and 52 for the first two ECO rounds. A whole sign-off takes 71 to 76 minutes without the
extra rules, most of it in the DRC decks and LVS; it holds about 13 GB,
so two at once beside a back-end run exhausted the machine's 47 GB.
`build/` holds every result and can
be deleted; make rebuilds each stage when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface description, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and the SRAM model with fault injection |
| `model/` | Python reference model and the case generator |
| `tests/` | Generated bench cases and unit benches |
| `constraints/` | SDC of the modes func, shift, capture and bist |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Project checks and the CI driver |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table and records of the runs, layout pictures |
