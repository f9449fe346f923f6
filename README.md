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

<img src="runs/floorplan.png" alt="Floorplan of run b26" width="480">

Run b26's final database (`make floorplan-image`,
`flow/floorplan_image.tcl`), every net hidden: the template SRAM strips
`u_tmpl0` to `u_tmpl3` at the top and `u_tmpl4` to `u_tmpl7` at the
bottom, the ROI strip `u_roi0`/`u_roi1` above the centre band of logic
(coloured by placement density), the core ring and the pad ring with its
64 pads.

## Results

Every figure below is run b26's unless a row says otherwise: `make dplace`
and then `make signoff` from an empty build folder, 12 threads, on commit
e271d68 (`runs/b26_ring_spacing.rst`, `runs/signoff.csv`). Later commits
change only documents and records; the RTL is that of fdcbca7. The bench, coverage and mutant figures come from run v01, the
sign-off's function checks (`--only lock,design,bench,coverage,mutants`)
on commit 36f3f96 (`runs/v01_statistics_store.rst`). Release 1.0 (commit 5e5e53f, run b22) is the released
design; see Release.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Mean cycles per unpruned pass | at most 1,056 | 1,030 | sign-off bench, `+test=workload`, run v01 |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass, 22.2 s of simulation in all | sign-off bench, run v01 |
| Line and branch coverage | 90% | 99.66% and 99.05% | sign-off coverage, run v01 |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | sign-off mutants, run v01 |
| Instances after scan insertion | about 32,000 | 72,067 standard cells after scan replacement, to which chain stitching adds 5 lockup latches and 8 scan-out gates; 84,066 placed; 96,424 routed without decap and filler. The sign-off's size check counts 72,065 cells, buffers and ties aside | flow reports, sign-off size |
| Lane count | 12 to 20 | 16 | specification, section Floorplan |
| Setup, every mode, slow corner, extracted | no negative slack | Every register path meets: +0.305 ns in the sign-off at the slow corner (func, capture, bist), +3.342 ns typical, +3.828 ns fast; shift +19.179 ns. The only miss is `jtag_tdo`, in the next row, which the sign-off counts as an output budget | sign-off slack and corners; flow's final report |
| I/O budgets | pixel inputs 9 ns and 2 ns, JTAG inputs 40 ns, TDO output 45 ns, scan 20 ns and 22 ns | Missed: `jtag_tdo` by 1.26 ns at the slow corner in every mode. Its 45 ns count back from the rising `jtag_tck` edge that captures it, which leaves 5 ns from the falling edge; the path takes 6.02 ns, of which the board's driver, the input pad and the output pad into 5 pF take 4.76 ns. Every other port budget is met | sign-off slack (`output_setup` items), `signoff/pending` |
| Hold, every mode and corner | no negative slack | +0.044 ns at worst in the sign-off (fast corner); +0.141 ns slow, +0.103 ns typical | sign-off; flow's final report |
| Slew and load limits | none over | none over at any corner (37 of 37 items), after the SRAM output stage buffered two SRAM outputs (see Status) | sign-off electrical |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 2.858 ns and 0.450 ns over every sink (SRAM clock pins 2.432 to 2.599 ns, slow corner, final SPEF) | `scripts/check_clock.py` |
| Clock-pin slew | at most 150 ps, typical corner | none over (the sign-off's clocks check, 38 of 38 items; worst 106.0 ps) | sign-off clocks |
| Hold cells | under 8% of cell area | 1.93% (1,832 cells) | `scripts/check_hold_cells.py` |
| Core utilization | 53% | 53.74% (cells and SRAMs over the core) | `scripts/check_utilization.py` |
| Core and die | frozen outline, die area at most 9,701,500 um2 | 2,388.96 um and 3,114.72 um square, 9,701,480 um2 (specification, section Floorplan) | sign-off goals |
| Scan chains | 8, within 2% | 1,326 to 1,327 flops (0.08%), 5 lockup latches; every chain shifted through on the final netlist, none inverted | `scripts/check_chains.py`, final-netlist shift |
| Global-route overflow, router markers | none | 0 and 0 in every routing stage | flow reports |
| DRC | no marker | none (4 of 4 items, with density and dummy metal, and the design's own deck for the kit's TM2.bR, `signoff/topmetal2.drc`; the kit's extra rules not run, as the sign-off prints for a design of over 10,000 cells) | sign-off drc |
| LVS | clean | 21 of 21 items | sign-off lvs |
| Memory self-test on the final netlist | within 10,000 cycles | 5,132 cycles, all ten SRAMs pass; with a stuck bit, SRAM 5 fails first at address 123; IDCODE 0x1F1E0001 | final-netlist simulation |
| No unknown output after reset, final netlist | none | none in 2,804 samples of the 14 outputs | final-netlist simulation |
| Power and static drop | at most 2% at 1.25 times the sustained correlation workload's power | 84.6 mW over the workload run's search (718,292 to 937,037 ns), with 0.45% VDD and 0.32% VSS of static drop at that power, so 0.56% and 0.40% at 1.25 times it (sign-off, limit 1.6% at the search's own power); 0.816% VDD, 0.503% VSS at 163 mW with the self-test's activity (project check) | sign-off power and ir; `scripts/check_ir.py` |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5 in the core; 44 signal nets reach TopMetal2 at their bond pads (88 bridge shapes, each inside its bond pad and I/O cell) | `scripts/check_layers.py` |
| Rebuild with sign-off | one working session | 5 hours 4 minutes from an empty build folder, 09:30 to 14:34, of which 3 minutes lay idle between `make dplace` and `make signoff`: 3 hours 43 minutes of stages to the GDS, with a CI run beside them for 21 minutes, and 78 minutes of sign-off with the views and the project's checks (`runs/b26_ring_spacing.rst`) | make log |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; open: routing (its top-layer item, a tool row) and slack (the four `output_setup` items of `jtag_tdo` at the slow corner); not applicable: frozen, rebuilt, levels, faults, record (written by the run). Project checks: 20 of 20 passed, views check and the TopMetal2 deck's self-test included | `signoff run` |
| Release bars | SIGNOFF PASS with `--release` | Not run on b26. Release 1.0 gave SIGNOFF FAIL on the routing tool row alone (`runs/release_1.0.rst`) | `signoff run --release` |

## Status

The chip is not signed off: only SIGNOFF PASS is, and run b26's sign-off
gave SIGNOFF OPEN. Two items stand in `signoff/pending`: the routing
check's top layer, a fault of the sign-off tool (below), and `jtag_tdo`'s
output budget, which the pads cannot meet. Every other check of the sign-off and every project check passed, each project check with its run on a bad input (`runs/b26_ring_spacing.rst`).

Closed:

- The specification, interface description and design review, the
  reference model and its cases, and the RTL of every unit at full size.
  The RTL was frozen at commit e93c4db; commit 78a77dc changed it for the
  review's case L1 (the ROI origin), and commit fdcbca7 for two faults:
  `MBIST_STATUS` read all zeros after a self-test run during which
  `jtag_tck` was stopped, and a frame that completed as a self-test
  started was counted nowhere. The TAP clears its stale mark on the
  acknowledge of its own request, the self-test controller acknowledges
  a request that starts a run one cycle after `done` falls, and the
  capture path decides a completing frame on the same cycle's view of the
  self-test as the search controller.
- The top-level bench, with every run passing, line and branch coverage
  over 99%, and 26 of 30 mutants caught. The `bist` run checks both
  faults above and fails on the RTL before fdcbca7 (six errors). The four
  surviving mutants change nothing that the pins can show, as
  `tb/README.rst` explains. The `results` run fails on a register file
  that stores template statistics on a cycle without a write of 0x1E or
  during a search (`runs/v01_statistics_store.rst`).
- CI runs the bench, coverage and mutants, the TopMetal2 deck's self-test,
  the flow through placement and the early sign-off.
- The core ring's VDD and VSS lines stand 5 um apart, so that its
  TopMetal2 sides keep the kit's TM2.bR (5 um beside a line wider than
  5 um over a run of more than 50 um). The kit's deck, which the sign-off
  runs, draws that rule with KLayout's shielding and does not mark two
  wide lines side by side, so `signoff/topmetal2.drc` checks it without
  shielding as the design's own deck in the sign-off's drc check
  (`own/topmetal2`), and `scripts/check_topmetal2_deck.py` runs it on lines
  that break the rule and lines that keep it. Run b26's GDS has no marker
  of it (`runs/b26_ring_spacing.rst`).
- The flow from synthesis to a routed, filled and sealed GDS, and
  `make signoff`, which rebuilds the chip, runs the sign-off command with
  the project's own checks and builds and checks the hand-off views. The
  flow maps as release 1.0 did. Wire estimates before routing take the
  platform's values times the slow corner's extraction factor, 1.11, and
  the repairs from the clock tree stage to routing hold data slews to
  0.8 ns; the clock trim runs on the routed design's extracted wires and
  two timing ECO rounds follow it, the second of which repairs
  antennas; a last stage buffers each SRAM output whose extracted load
  exceeds the pin's limit, since the repairs leave nets that a macro
  drives alone. The back end extracts one SPEF for each corner, scaled from
  the platform's nominal rules by 1.11 (slow), 0.89 (fast) and 1.0
  (typical), resistance and capacitance alike; the sign-off scales
  capacitance alone, by 1.12 and 0.88.
- The clk tree: the regional tree, balanced on global routes, then the
  clock trim (`flow/clock_trim_plan.tcl`, `flow/clock_trim.tcl`), which
  times clk as the project's clock check does and aims at 0.45 ns of skew.
  The sign-off's own `clock_skew_ns` compares the lockup latches' falling
  edge with the registers' rising edge and so holds the clock pad's
  0.65 ns of duty-cycle distortion (`runs/b21_rebuild.rst`); the project's
  check times every clk sink, the lockup latches included, on the rising
  edge.
- Power and static drop are taken over the search of the workload run,
  the sustained correlation workload, between the `search_start_ns` and
  `search_end_ns` figures that the run prints.
- The unit benches of the periphery and the whole-chip lint
  (`tests/unit/periph_run.sh`, 5 of 5 on fdcbca7's RTL; not part of CI
  or `make signoff`). The lint waives Verilator's `SYNCASYNCNET` on the
  core reset's declaration alone, raised for its use in an assertion's
  `disable iff`.
- The pin list (`doc/pins.rst`) and the chain files (`doc/chains/`)
  generated from run b26's final database; the production test
  description (`doc/test.rst`) and the integration notes
  (`doc/integration.rst`) carry run b25's figures.

Open, each with its figure in `signoff/pending` where the sign-off or a
project check measures it:

- `jtag_tdo` misses its 45 ns output delay against the capturing rising
  edge by 1.26 ns at the slow corner in every mode. The board's driver
  into the `jtag_tck` pad (0.25 ns), the input pad (0.93 ns) and the
  `sg13g2_IOPadOut16mA` output pad into 5 pF (3.59 ns) already exceed the
  4.75 ns that the budget and the uncertainty leave. The interface
  description and the production test give the strobe window that
  results (6.3 ns after the falling edge, uncertainty included) and the
  `jtag_tck` rate that keeps 45 ns for the board (9.7 MHz).
- The sign-off's routing check counts the 44 signal nets' shapes at their
  bond pads on TopMetal1 and TopMetal2 as wires above Metal5; signoff
  1.6d did so again in runs b25 and b26, as in every whole run since b09. This
  stands in `signoff/pending` as a tool row, and `scripts/check_layers.py`
  stands in for it.
- Release 1.0 (commit 5e5e53f) is not signed off: its release run,
  `signoff run --release`, failed on the routing tool row alone, as the
  release bars fail any open item (`runs/release_1.0.rst`). Its core ring
  has 4 um between the lines, the ring settings of run b25, which broke
  TM2.bR at the middle of the ring's top and bottom sides. Run b26 holds the mends above
  and has had no release run.
- The instance count is more than twice the requirements' estimate of
  32,000. The specification's Area account gives the count of every
  unit, and its Floorplan section explains why LANES stays at 16.
- The area recovery (release 1.1) is on hold. Its mapping
  (`area_ks_sized`, 65,106 cells after scan replacement against 72,046)
  stays in `flow/settings.tcl` by name, and run b24 took it on a 78-step
  core to -0.470 ns (`runs/b24_outline_trial.rst`, specification,
  sections Area account and Floorplan).

The records in `runs/` trace each earlier run to its cause and list what
the next pass changed; `runs/runs.csv` holds their figures.

## Release

Release 1.0 is commit 5e5e53f, the design of run b22 with timing models
written without the board's driving cell. It has the two RTL faults that
commit fdcbca7 mends (see Status), its core ring's lines stand 4 um
apart, as in run b25, whose ring broke the kit's TM2.bR twice (the own
deck was not run on release 1.0's GDS), and its sign-off timed `jtag_tdo`
against the falling edge of `jtag_tck`, 55 ns, where the requirements'
budget leaves 5 ns. Run b22 built its database from
an empty build folder on ad83f53, whose stage inputs from synthesis to
the GDS 5e5e53f leaves unchanged; `signoff run signoff/fieldfare.toml
--release` ran on 5e5e53f with that database and gave
`SIGNOFF FAIL fieldfare (not signed off): 29 passed; failed: routing;
not applicable: frozen, rebuilt, levels, faults`, the routing check's
top layer being the tool row that the whole run leaves open. Run b23,
`make signoff` on 5e5e53f itself from an empty build folder, rebuilt
every stage's database byte for byte equal to b22's, and views equal to
release 1.0's but for the dates in the GDS and SPEF headers; its whole
sign-off gave the same SIGNOFF OPEN verdict, 5 hours 42 minutes from the
empty build folder, at low priority beside the release run and a CI run. The record is
`runs/release_1.0.rst`.

To build it: `git checkout 5e5e53f`, then `make signoff` from an empty
build folder (about five hours on 15 cores), then
`signoff run signoff/fieldfare.toml --release --out build/signoff-release`.
`make views` (run by `make signoff`) writes the hand-off views to
`build/fieldfare/views` from the final database. Release 1.0's views, from
b22's database on 5e5e53f:

| View | File | Bytes |
|---|---|---|
| GDS with seal ring and metal fill | `fieldfare_chip.gds` | 195,138,842 |
| Final netlist, without and with supply pins | `fieldfare_chip.v`, `fieldfare_chip.pg.v` | 12,990,968 and 15,865,612 |
| Parasitics, slow, typical and fast corner | `fieldfare_chip_slow.spef`, `_typ.spef`, `_fast.spef` | 99,763,594, 99,479,526 and 99,813,121 |
| Constraints of each mode, as the sign-off read them | `fieldfare_chip_func.sdc`, `_shift.sdc`, `_capture.sdc`, `_bist.sdc` | 11,818, 13,597, 11,031 and 11,818 |
| Abstract | `fieldfare_chip.lef` | 662,412 |
| Timing model of each corner, one corner to a session, the functional mode without the board's driving cell | `fieldfare_chip_slow.lib`, `_typ.lib`, `_fast.lib` | 22,068, 22,067 and 22,066 |
| Manifest: each view's size and checksum, the commit and the database | `MANIFEST.txt` | |

`scripts/check_views.py`, which `make signoff` runs once the sign-off has
finished, holds the views to the run: the netlist, GDS and constraints are
the files that the sign-off read, and the abstract's size and pins match
the GDS and the pin list. In run b22 the views took 3.7 minutes beside the sign-off, and the check passed, as did its run on a broken copy; on
release 1.0's views it passed 19 of 19, and its run on a broken copy
failed 7 items, as it must.

## Using it

You need the tools of this machine: `signoff` (the sign-off command, which
judges every check), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog 13 (`iverilog`, `vvp`), KLayout, Python 3 with numpy, GNU make, and
the IHP SG13G2 kit at `$PDK_ROOT` with the OpenROAD platform files at
`$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, the dummy metal check's selftest, the TopMetal2 deck's self-test, case check, bench, coverage and mutants, the flow through placement, then `signoff run --early` on the placed database beside its timing and checks. Prints `N passed, N failed`. |
| `make bench` | The top-level bench through `signoff run --only lock,design,bench`. |
| `make place` | Synthesis, scan replacement, floorplan, power grid and placement, with timing reports in `build/fieldfare/reports`. |
| `make route`, `make gds` | The back end: chain stitching, clock trees, hold repair, spare cells, global and detailed routing, the clock trim on the routed design's extracted wires (`make trim`), the timing ECO in two rounds on the extracted wires, the second of which repairs the antennas of every routing stage, buffers at the SRAM outputs over their load limit, decap and fill cells, metal fill with dummy metal, the seal ring and the GDS. `make clock-eco` runs the earlier clock balancing ECO as a trial. |
| `make views` | The hand-off views in `build/fieldfare/views`: the GDS, the final netlist with and without supply pins, a SPEF and a timing model for each corner, each mode's constraints, the abstract LEF and a manifest with each view's checksum, the commit and the database. |
| `make floorplan-image`, `make routed-image` | Pictures of the final database in `build/fieldfare/reports`. |
| `make signoff` | Rebuilds the chip to GDS, then runs `signoff run signoff/fieldfare.toml --record`, with the hand-off views and the project's checks beside it (`scripts/signoff.sh`), each check with its run on a bad input, and the views check once the sign-off has finished. |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets. |
| `make account` | Synthesizes with each unit of the plan as its own level, once for each mapping in `ACCOUNT_MAPPINGS`, and writes each unit's instances, flops and cell area to `build/account/units.csv` and `units.rst`. |
| `make cases` | Regenerates `tests/cases` from the reference model. |

`make ci` gave '8 passed, 0 failed' from a clean clone with an empty
`HOME` on 15 cores in 20 minutes 42 seconds on commit f160ef5, at low
priority beside run b26's chain stitching and clock tree stages (later
commits change only documents and records). Before the TopMetal2 deck's
self-test joined it, it gave '7 passed, 0 failed' in 12 minutes 17 seconds
on commit 36f3f96 with nothing beside it.

Run b26 (12 threads) took 3 hours 43 minutes of stages from an empty build folder to the GDS on e271d68, of which the clock tree took 24 minutes, detailed routing 25, the clock trim 22, the two ECO rounds 16 and 29 and the stream-out 17, and the sign-off with the views and the project's checks beside it 78 (`runs/b26_ring_spacing.rst`); the stages that built run b25's database summed to 2 hours 13 minutes, and its sign-off took 52, on the same flow (`runs/b25_rebuild.rst`). The sign-off holds about 13 GB, so two at once beside a
back-end run exhausted the machine's 47 GB. `build/` holds every result
and can be deleted; make rebuilds each stage when the content of its
inputs changes.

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
