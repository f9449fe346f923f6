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

![Floorplan](runs/floorplan.png)

The picture shows run b21's final database (`make floorplan-image`,
`flow/floorplan_image.tcl`) with every net hidden: the
template SRAM strips `u_tmpl0` to `u_tmpl3` at the top and `u_tmpl4` to
`u_tmpl7` at the bottom, the ROI strip `u_roi0`/`u_roi1` above the centre
band of logic (coloured by placement density), the core ring and the pad
ring with its 64 pads. `runs/routed.png` shows run b20's routed signal
wiring.

## Status

The chip is not signed off. The last whole sign-off is still run b20's
(commit 58c5a3a), which left only the routing check's top-layer item open,
a tool row, and failed on one stale pending row (see below). Run b21 then
rebuilt the chip from an empty build folder with the RTL change of the
design review's case L1 and a post-route flow built to fit, with its
sign-off, in one working session; it reached the stage given in the table
of runs before the session ended, and no sign-off ran on it. The figures
below are b20's unless a row names b21. These runs stand behind them:

- b21: commit 6950f86 from an empty build folder, 12 threads, then
  a031236 from the clock trim on (the stamps of every earlier stage
  matched). Wire estimates at the slow corner's extraction scale and a
  0.8 ns data slew target before routing took the routed design's
  extracted setup from -3.260 ns (b19) to +0.357 ns in every mode, before
  any ECO; detailed routing took 36 minutes. The clock trim, now on the
  routed design ahead of two ECO rounds, left clk skew at 0.596 ns
  (`runs/b21_rebuild.rst`).
- b20: run b19's build folder, continued with the flow of commit 58c5a3a:
  the third and fourth ECO rounds (their inputs unchanged since cad51fe),
  the new clock trim stage, the drive repair, finishing and the
  stream-out, then `make signoff` on the same commit. The clock trim took
  clk skew from 0.644 to 0.537 ns. Its sign-off gave SIGNOFF FAIL: 27
  checks passed, routing open (the tool row) and clocks failed only
  because its pending row no longer had anything to cover ("nothing fails
  under the pending row fieldfare:clocks: remove the row"). The row was
  then removed, with the project's clock skew row, and
  `signoff run --only clocks` was run on the same database (see
  `runs/b20_clock_trim.rst`). Its record is `runs/signoff.csv`. The
  later commit 0ae534f only gathers the trim's lookups of the plan's cells
  into two procedures; it was run on a trial database through the edit
  step, not in a whole run.
- b16: the flow of commit c363314, the stages that `make gds` runs on it:
  run b09's routed database (the flow on commit b3c2453 to detailed
  routing, from an empty build folder), four ECO rounds on the extracted
  wires, the drive repair stage, finishing, the stream-out with dummy
  metal, then `make signoff` on the same commit. Stages up to the
  fourth ECO round were copied from runs b12 to b14, whose stamps matched.
  Its sign-off gave SIGNOFF OPEN, with only the clock tree and a tool
  row open; its record in `runs/signoff.csv` was replaced by b20's (commit
  1f8d84b).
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
  Run b20 continued this build folder (`runs/b19_routed.rst`).
- bench, coverage and mutants: `signoff run --only lock,design,bench`
  and `--only coverage,mutants` on the RTL and bench of commit 9f0923f
  (the RTL of 78a77dc, with the ROI commit, and the bench with its
  `roi_commit` run), before it landed. Every whole sign-off up to b20
  passed bench, coverage and mutants on the earlier RTL, e93c4db.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Mean cycles per unpruned pass | at most 1,056 | 1,030 | bench `+test=workload`, 9f0923f |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass, 22.6 s | 9f0923f |
| Line and branch coverage | 90% | 99.67% and 99.05% | 9f0923f |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | 9f0923f |
| Instances after scan insertion | about 32,000 | 72,046 standard cells after scan replacement, to which chain stitching adds 6 lockup latches and 8 scan-out gates (b21); 84,307 placed (b21); 93,270 routed without fill and decap, 116,760 with decap (b20). The sign-off's size check counts 71,898 cells, buffers and ties aside (b20) | b21, b20 |
| Lane count | 12 to 20 | 16 | specification, section Floorplan |
| Setup, slow corner, extracted | no negative slack | +0.027 ns in the sign-off (func, capture, bist); +0.031 ns in the flow's final report. b21, flow's final report only: +0.088 ns | b20, b21 |
| Hold, every mode and corner | no negative slack | +0.043 ns at worst in the sign-off (fast corner); +0.050 ns in the flow's final report. b21, flow's final report only: +0.050 ns | b20, b21 |
| Slew and load limits | none over | none over at any corner (the sign-off's electrical check, 37 of 37 items; the drive repair buffered 8 drivers) | b20 |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 2.735 ns and 0.537 ns over every sink (project check; registers 2.237 to 2.735 ns, SRAM clock pins 2.198 to 2.506 ns); b16: 3.395 and 0.969. The sign-off's figure `clock_skew_ns` reads 1.021 ns; its clocks check, which holds port-register skew and clock-pin slew, passed its items | b20 |
| clk skew, current flow | at most 0.6 ns | 0.603 ns, insertion 2.921 ns (project check on b21's final database: fails by 3 ps) | b21 |
| Clock-pin slew | at most 150 ps, typical corner | 0 of 10,720 pins over, 118.8 ps at worst (sign-off); b16: 18 over | b20 |
| Hold cells | under 8% of cell area | 1.00% (910 cells, project check); b21: 1.03% (979) | b20, b21 |
| Core utilization | 53% | 48.4% floorplan, 52.72% routed (cells and SRAMs over core); b21: 48.5% and 53.65% | b09, b20, b21 |
| Core and die | frozen outline, die area at most 9,701,500 um2 | 2,388.96 um and 3,114.72 um square, 9,701,480 um2 (derived in the specification, section Floorplan) | b21 |
| Scan chains | 8, within 2% | 1,322 to 1,323 flops (0.08%), 6 lockup latches, shift simulated on the final netlist | b20 |
| Global-route overflow, router markers | none | 0 and 0 (routing, every ECO round, the trim, drive repair and finishing); the sign-off's routing check: 0 opens, 0 shorts, 0 rule violations | b19, b20 |
| DRC | no marker | none (591 KLayout rules with density, with dummy metal) | b20 |
| LVS | clean | 21 of 21 items | b20 |
| Memory self-test on the final netlist | within 10,000 cycles | 5,132 cycles, all ten SRAMs pass, IDCODE 0x1F1E0001 | b20 |
| No unknown output after reset, final netlist | none | none in 2,804 samples | b20 |
| Static drop with the self-test's activity | at most 2% | 0.775% VDD, 0.498% VSS at 157 mW with the self-test's activity (project check); 0.33% VDD, 0.23% VSS at 59.4 mW with the bench workload (sign-off) | b20 |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5 in the core; 44 signal nets reach TopMetal2 at their bond pads, by ports and the bridges from the I/O cells (88 bridge shapes, each inside its bond pad and I/O cell) | b20 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks passed; failed: clocks, on its stale pending row alone; open: routing (a tool row); not applicable: frozen, rebuilt, levels, faults, record (written by the run). Then `signoff run --only clocks` with the row removed: PASS, 38 of 38 items (SIGNOFF PARTIAL, as every `--only` run) | b20 |

Closed:

- The specification, interface description and design review, the
  reference model and its cases, and the RTL of every unit at full size.
- The top-level bench, with every run passing, line and branch coverage
  over 99%, and 26 of 30 mutants caught. The four survivors change
  nothing that the pins can show, as `tb/README.rst` explains.
- The flow from synthesis to a routed, filled and sealed GDS and
  `make signoff`, which rebuilds the chip, builds the hand-off views and
  runs the sign-off command with the project's own checks. Wire estimates
  before routing take the platform's values times the slow corner's
  extraction factor, 1.11, and the repairs from the clock tree stage to
  routing hold data slews to 0.8 ns; the clock trim runs on the routed
  design's extracted wires and two timing ECO rounds follow it (run b21;
  runs up to b20 had four ECO rounds, the trim and a drive repair after
  them). The back end extracts one SPEF for each corner, scaled from the
  platform's nominal rules by 1.11 (slow), 0.89 (fast) and 1.0 (typical),
  resistance and capacitance alike; the sign-off scales capacitance alone,
  by 1.12 and 0.88. In run b20 the flow's final setup figure lay
  0.004 ns above the sign-off's (b16: 0.017 ns).
- The hand-off views (`make views`) with their manifest, and
  `scripts/check_views.py`, which `make signoff` runs to hold the views to
  the files that the sign-off read. It was built and checked on a copy of
  run b20's final database (19 of 19 items), and its selftest failed on a
  broken copy as it must; it has not yet run under `make signoff`.
- The pin list (`doc/pins.rst`) and the chain files (`doc/chains/`),
  generated from the final database by `scripts/pin_list.py` and
  `scripts/chain_files.py`, the production test description
  (`doc/test.rst`) and the integration notes (`doc/integration.rst`),
  with run b20's figures until a later run's database replaces them.
- The later review's cases L1 to L5 (`doc/design_review.rst`): the ROI
  origin committed whole (RTL, unit bench and the bench's `roi_commit`
  run), the wire estimates and slew target above, what the sign-off's
  skew figure spans, `spi_miso`'s drive and bound, and the instance row.
- Setup and hold in every mode at the slow, typical and fast corners, slew
  and load limits, LVS, DRC with the density rules, the power grid, static
  drop, equivalence and the comparison of the final netlist with the RTL
  pass the sign-off in run b20, as they did in b16.
- The clk tree: the regional tree, balanced on global routes, then the
  clock trim stage (`flow/clock_trim_plan.tcl`, `flow/clock_trim.tcl`),
  which times clk as the project's clock check does and aims at the range
  of its arrivals. Run b20 (trim after the ECO rounds): insertion
  2.735 ns, skew 0.537 ns over every sink, no clock pin over 150 ps at the
  typical corner, and the sign-off's clocks check has nothing left to
  fail. The sign-off's own `clock_skew_ns` (1.021 ns in b20) compares the
  lockup latches' falling edge with the registers' rising edge and so
  holds the clock pad's 0.65 ns of duty-cycle distortion
  (`runs/b21_rebuild.rst`).
- Synthesis keeps the register names of the RTL's arrays, so that the
  sign-off's comparison of the final netlist with the RTL pairs every
  register.
- The rerouting steps of detailed routing, the trim and the ECO rounds
  are one set of procedures (`flow/route_procs.tcl`), and the
  clock tree procedures of the tree, hold and ECO stages another
  (`flow/clock_procs.tcl`).
- Detailed routing of the regional clock tree (run b19, 0 router markers):
  the repair stage removes buffers that drive nothing, routes the
  repaired placement again in full, and stops on any pin without a
  global route guide before the router starts.
- `scripts/check_layers.py` allows the bond pad bridges, each inside the
  box of its net's bond pad and I/O cell, and passes on every final
  database since b09.

RTL freeze. The RTL was frozen at commit e93c4db, with two changes made
after run b05: the one-hot template read select that the setup report
called for, and assertions held off during reset, which fired from a
random start. Commit 78a77dc changed it once more, for the design review's
case L1: the ROI origin is staged and committed whole to `pix_clk`. A
later RTL change needs a reason from a report, a review or a failing
test.

Open, each with its figure in `signoff/pending` where the sign-off or a
project check measures it:

- No whole sign-off has run on the current RTL and flow. Run b21, from an
  empty build folder, reached the GDS (its stages sum to the figure in
  `runs/b21_rebuild.rst`), and the session ended before the sign-off
  could run on it. No run has yet shown the rebuild with its sign-off
  within six hours: b21's stages took about 4 hours 40 minutes to the
  GDS, and b20's sign-off 88 minutes (now with 12 jobs).
- clk skew: 0.603 ns on b21's final database against the 0.6 ns limit
  (`scripts/check_clock.py`, which fails). The centre region's leaves came
  out of routing about 0.5 ns under the template collars', the trim,
  which only adds delay, aimed at 0.50 ns and its own rerouting left
  0.596 ns; commit dcfa794 lowers the aim to 0.45 ns, not yet run. The
  row `clock_skew` stands in `signoff/pending`.
- The sign-off's routing check counts the 44 signal nets' shapes at their
  bond pads on TopMetal1 and TopMetal2 as wires above Metal5; signoff
  1.6d did so again in every whole run since b09, b20's included. This stands in
  `signoff/pending` as a tool row, and `scripts/check_layers.py` stands in
  for it.
- The unit script `tests/unit/periph_run.sh` passes its four unit benches
  but fails its whole-chip lint on one Verilator warning
  (`SYNCASYNCNET`, the assertion at `rtl/search_ctrl.sv` line 831), on the
  current RTL and on the RTL before the ROI change alike. The script is
  not part of CI or `make signoff`.
- Release 1.0 has not been made: it needs the whole sign-off above and
  `signoff run --release` on its commit.
- The instance count is nearly three times the requirements' estimate of
  32,000. The specification's Floorplan section explains why LANES stays
  at 16.
The records in `runs/` (`b12_sixth_pass.rst` to `b20_clock_trim.rst`, and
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
| `make route`, `make gds` | The back end: chain stitching, clock trees, hold repair, spare cells, global and detailed routing, the clock trim on the routed design's extracted wires (`make trim`), the timing ECO in two rounds on the extracted wires, decap and fill cells, metal fill with dummy metal, the seal ring and the GDS. `make clock-eco` runs the earlier clock balancing ECO as a trial. |
| `make views` | The hand-off views in `build/fieldfare/views`: the GDS, the final netlist with and without supply pins, a SPEF and a timing model for each corner, each mode's constraints, the abstract LEF and a manifest with each view's checksum, the commit and the database. |
| `make floorplan-image`, `make routed-image` | Pictures of the final database in `build/fieldfare/reports`. |
| `make signoff` | Rebuilds the chip to GDS, then runs `signoff run signoff/fieldfare.toml` and the project's checks (`scripts/signoff.sh`), each with its run on a bad input. |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets. |
| `make cases` | Regenerates `tests/cases` from the reference model. |

`make ci` gave '7 passed, 0 failed' from a clean clone with an empty
`HOME` on 15 cores in 21 minutes 45 seconds on commit dcfa794, beside a
layout run of 12 threads (c28bdda: 25 minutes, before the early sign-off
ran beside the landing checks).
Run b09 took 2.0 hours from an empty build folder to the end of detailed
routing (77 minutes of it in detailed routing). After routing, the ECO
rounds took 75, 42, 37 and 21 minutes (runs b12 to b14), each extraction
1, the drive repair 17 (b16), finishing and the final report 13 and the
stream-out about 29. Run b19 took 55 minutes from an empty build
folder to global routing, 12 for the repair stage, 61 for detailed
routing, 81, 52, 38 and 33 for the four ECO rounds; in run b20 the clock
trim took 34 minutes, the drive repair with its setup and hold repair 26,
finishing and the final report 12 and the stream-out 29. A whole sign-off takes 71 to 88 minutes (b20: 88, with the DRC deck last)
without the extra rules, most of it in the DRC decks and LVS; it holds about 13 GB,
so two at once beside a back-end run exhausted the machine's 47 GB.
Run b21 (12 threads) took 2 hours 9 minutes of stages from an empty
build folder to the end of detailed routing (36 minutes of it in detailed
routing), 34 for the clock trim on the routed design, 35 and 26 for the
two ECO rounds, 12 for finishing and the final report, and 22.5 for the
stream-out beside a CI run: 4 hours 44 minutes of stages to the GDS.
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
