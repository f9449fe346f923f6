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

<img src="runs/floorplan.png" alt="Floorplan of run b22" width="480">

Run b22's final database (`make floorplan-image`,
`flow/floorplan_image.tcl`), every net hidden: the template SRAM strips
`u_tmpl0` to `u_tmpl3` at the top and `u_tmpl4` to `u_tmpl7` at the
bottom, the ROI strip `u_roi0`/`u_roi1` above the centre band of logic
(coloured by placement density), the core ring and the pad ring with its
64 pads.

## Results

Every figure below is run b22's unless a row says otherwise: `make signoff`
on commit ad83f53 from an empty build folder, 12 threads, with its
sign-off (`runs/b22_clean_signoff.rst`, `runs/signoff.csv`). They are
release 1.0's. Main has since changed the synthesis mapping and the
placement repair for release 1.1 (see Status), and no `make signoff` has
run on it yet, so its routed figures will differ and its sign-off would
not match `runs/signoff.csv` until release 1.1's run renews it. The bench,
coverage and mutant figures come from the same sign-off run, on the RTL
and bench of that commit.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Mean cycles per unpruned pass | at most 1,056 | 1,030 | sign-off bench, `+test=workload` |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass | sign-off bench |
| Line and branch coverage | 90% | 99.67% and 99.05% | sign-off coverage |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | sign-off mutants |
| Instances after scan insertion | about 32,000 | 72,046 standard cells after scan replacement, to which chain stitching adds 6 lockup latches and 8 scan-out gates; 84,307 placed; 95,699 routed without decap and filler. The sign-off's size check counts 72,044 cells, buffers and ties aside | flow reports, sign-off size |
| Lane count | 12 to 20 | 16 | specification, section Floorplan |
| Setup, every mode, slow corner, extracted | no negative slack | +0.173 ns in the sign-off (func, capture, bist); +0.170 ns in the flow's final report; shift +20.649 ns | sign-off slack and corners; flow's final report |
| Hold, every mode and corner | no negative slack | +0.047 ns at worst in the sign-off and in the flow's final report (fast corner) | sign-off; flow's final report |
| Slew and load limits | none over | none over at any corner (37 of 37 items) | sign-off electrical |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 2.919 ns and 0.514 ns over every sink (registers 2.423 to 2.919 ns, SRAM clock pins 2.405 to 2.629 ns, slow corner, final SPEF). | `scripts/check_clock.py` |
| Clock-pin slew | at most 150 ps, typical corner | none over (the sign-off's clocks check, 38 of 38 items) | sign-off clocks |
| Hold cells | under 8% of cell area | 1.04% (983 cells) | `scripts/check_hold_cells.py` |
| Core utilization | 53% | 53.67% (cells and SRAMs over the core) | `scripts/check_utilization.py` |
| Core and die | frozen outline, die area at most 9,701,500 um2 | 2,388.96 um and 3,114.72 um square, 9,701,480 um2 (specification, section Floorplan) | sign-off goals |
| Scan chains | 8, within 2% | 1,326 to 1,327 flops (0.08%), 6 lockup latches; every chain shifted through on the final netlist | `scripts/check_chains.py`, final-netlist shift |
| Global-route overflow, router markers | none | 0 and 0 in every routing stage | flow reports |
| DRC | no marker | none (3 of 3 items, with density and dummy metal; the kit's extra rules not run, as the sign-off prints for a design of over 10,000 cells) | sign-off drc |
| LVS | clean | 21 of 21 items | sign-off lvs |
| Memory self-test on the final netlist | within 10,000 cycles | 5,132 cycles, all ten SRAMs pass; with a stuck bit, SRAM 5 fails first at address 123; IDCODE 0x1F1E0001 | final-netlist simulation |
| No unknown output after reset, final netlist | none | none in 2,804 samples of the 14 outputs | final-netlist simulation |
| Static drop | at most 2% | 0.367% VDD, 0.255% VSS at 64.4 mW with the bench workload (sign-off); 0.796% VDD, 0.509% VSS at 162 mW with the self-test's activity (project check) | sign-off ir; `scripts/check_ir.py` |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5 in the core; 44 signal nets reach TopMetal2 at their bond pads (88 bridge shapes, each inside its bond pad and I/O cell) | `scripts/check_layers.py` |
| Rebuild with sign-off | one working session | 5 hours 1 minute from an empty build folder to the verdict: 3 h 54 min of stages to the GDS, 67 min of sign-off with the views and project checks beside it | make log |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed; open: routing (its top-layer item, a tool row); not applicable: frozen, rebuilt, levels, faults, record (written by the run). Project checks: 19 of 19 passed, views check included | `signoff run` |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF FAIL: 29 passed (record included); failed: routing, the same tool row, which the release bars count as a failure; on release commit 5e5e53f with b22's database (`runs/release_1.0.rst`) | `signoff run --release` |

## Status

The chip is not signed off: only SIGNOFF PASS is, and run b22's sign-off
gave SIGNOFF OPEN. Every check of the sign-off passed but one item, the
routing check's top layer, which stands in `signoff/pending` as a fault
of the sign-off tool (below); every project check passed, with its run on
a bad input. Run b22 is `make signoff` on commit ad83f53 from an empty
build folder, 5 hours 1 minute wall-clock with its sign-off
(`runs/b22_clean_signoff.rst`). Release 1.0 is commit 5e5e53f with b22's
database; its release run failed on that item alone (see Release).

Release 1.1, the area recovery, is in progress on main:

- `make account` counts the instances, flops and cell area of each unit
  of the plan against its estimate, for every mapping tried
  (specification, section Area account). Release 1.0 mapped with no
  delay target on a wire-load model; the flow now maps with area recovery
  to a 6,366 ps target derived from the period, Kogge-Stone adders and
  sizing in ABC (`area_ks_sized`), which takes the cell area after scan
  replacement from 1,266,558 to 1,170,723 um2 (65,106 cells against
  72,046), and placement repairs setup to a 0.05 ns margin and again
  after legalization (runs r10 and b24).
- No RTL change is kept. The scorer's register widths and a new read
  structure for the template statistics each saved little and placed
  far below release 1.0's -0.031 ns (specification, section Area
  account).
- Run b24 took the recovered netlist on a 78-step core (2,358.72 um,
  die 3,084.48 um) through the final report: routed cell area 1,477,649
  against 1,562,042 um2, 53.54% utilization, clk insertion 2.713 ns and
  skew 0.435 ns, hold +0.049 ns, but setup -0.470 ns at the slow corner
  (`runs/b24_outline_trial.rst`, picture `runs/b24_routed.png`). Global
  placement had pulled one collar's DOUT registers out of channel S, and
  the scorer's window variance path is slower with the area mapping. The
  committed outline stays at 79 steps until a 78-step run closes. The
  design review's cases O1 to O9 cover the smaller outline.

Closed:

- The specification, interface description and design review (its cases
  L1 to L5 of the later review among them), the reference model and its
  cases, and the RTL of every unit at full size. The RTL was frozen at
  commit e93c4db; commit 78a77dc changed it once more, for the review's
  case L1 (the ROI origin is staged and committed whole to `pix_clk`). A
  later RTL change needs a reason from a report, a review or a failing
  test.
- The top-level bench, with every run passing, line and branch coverage
  over 99%, and 26 of 30 mutants caught. The four survivors change
  nothing that the pins can show, as `tb/README.rst` explains.
- The flow from synthesis to a routed, filled and sealed GDS, and
  `make signoff`, which rebuilds the chip, runs the sign-off command with
  the project's own checks and builds and checks the hand-off views. Wire
  estimates before routing take the platform's values times the slow
  corner's extraction factor, 1.11, and the repairs from the clock tree
  stage to routing hold data slews to 0.8 ns; the clock trim runs on the
  routed design's extracted wires and two timing ECO rounds follow it,
  the last of which repairs antennas. The back end extracts one SPEF for
  each corner, scaled from the platform's nominal rules by 1.11 (slow),
  0.89 (fast) and 1.0 (typical), resistance and capacitance alike; the
  sign-off scales capacitance alone, by 1.12 and 0.88.
- The clk tree: the regional tree, balanced on global routes, then the
  clock trim (`flow/clock_trim_plan.tcl`, `flow/clock_trim.tcl`), which
  times clk as the project's clock check does and aims at 0.45 ns of skew.
  The sign-off's own `clock_skew_ns` compares the lockup latches' falling
  edge with the registers' rising edge and so holds the clock pad's
  0.65 ns of duty-cycle distortion (`runs/b21_rebuild.rst`); the project's
  check times every clk sink, the lockup latches included, on the rising
  edge.
- The unit benches of the periphery and the whole-chip lint
  (`tests/unit/periph_run.sh`, 5 of 5 on dff8adb; not part of CI or
  `make signoff`). The lint waives Verilator's `SYNCASYNCNET` on the core
  reset's declaration alone, raised for its use in an assertion's
  `disable iff`.
- The hand-off views (`make views`, see Release), the pin list
  (`doc/pins.rst`) and the chain files (`doc/chains/`) generated from the
  final database, the production test description (`doc/test.rst`) and
  the integration notes (`doc/integration.rst`), all from run b22.

Open, each with its figure in `signoff/pending` where the sign-off or a
project check measures it:

- The sign-off's routing check counts the 44 signal nets' shapes at their
  bond pads on TopMetal1 and TopMetal2 as wires above Metal5; signoff
  1.6d did so again in run b22, as in every whole run since b09. This
  stands in `signoff/pending` as a tool row, and `scripts/check_layers.py`
  stands in for it.
- Release 1.0 (commit 5e5e53f) is not signed off: its release run,
  `signoff run --release`, failed on the routing tool row alone, as the
  release bars fail any open item (`runs/release_1.0.rst`).
- The instance count is more than twice the requirements' estimate of
  32,000 (65,106 after scan replacement with the flow's mapping, 72,046 in
  release 1.0). The specification's Area account gives the count of every
  unit, and its Floorplan section explains why LANES stays at 16.
- Release 1.1: an outline of 78 steps that closes timing (run b24 ended
  at -0.470 ns), then `make signoff` from an empty build folder on one
  commit, the record renewed, the views, pin list, chain files, test
  description and integration notes regenerated, and its release run.

The records in `runs/` trace each earlier run to its cause and list what
the next pass changed; `runs/runs.csv` holds their figures.

## Release

Release 1.0 is commit 5e5e53f, the design of run b22 with timing models
written without the board's driving cell. Run b22 built its database from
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
| `make ci` | The test command: model self-test, the dummy metal check's selftest, case check, bench and mutants, the flow through placement, then `signoff run --early` on the placed database beside its timing and checks. Prints `N passed, N failed`. |
| `make bench` | The top-level bench through `signoff run --only lock,design,bench`. |
| `make place` | Synthesis, scan replacement, floorplan, power grid and placement, with timing reports in `build/fieldfare/reports`. |
| `make route`, `make gds` | The back end: chain stitching, clock trees, hold repair, spare cells, global and detailed routing, the clock trim on the routed design's extracted wires (`make trim`), the timing ECO in two rounds on the extracted wires, the second of which repairs the antennas of every routing stage, decap and fill cells, metal fill with dummy metal, the seal ring and the GDS. `make clock-eco` runs the earlier clock balancing ECO as a trial. |
| `make views` | The hand-off views in `build/fieldfare/views`: the GDS, the final netlist with and without supply pins, a SPEF and a timing model for each corner, each mode's constraints, the abstract LEF and a manifest with each view's checksum, the commit and the database. |
| `make floorplan-image`, `make routed-image` | Pictures of the final database in `build/fieldfare/reports`. |
| `make signoff` | Rebuilds the chip to GDS, then runs `signoff run signoff/fieldfare.toml --record`, with the hand-off views and the project's checks beside it (`scripts/signoff.sh`), each check with its run on a bad input, and the views check once the sign-off has finished. |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets. |
| `make account` | Synthesizes with each unit of the plan as its own level, once for each mapping in `ACCOUNT_MAPPINGS`, and writes each unit's instances, flops and cell area to `build/account/units.csv` and `units.rst`. |
| `make cases` | Regenerates `tests/cases` from the reference model. |

`make ci` gave '7 passed, 0 failed' from a clean clone with an empty
`HOME` on 15 cores in 14 minutes 28 seconds on commit 0a3dc49, beside run
b24's ECO rounds (later commits change only documents and records). On
release 1.0 it took 19 minutes 24 seconds on commit a821fce with nothing
else running.

Run b22 (12 threads) took 3 hours 54 minutes of stages from an empty
build folder to the GDS: 2 hours 3 minutes to the end of detailed routing
(25 minutes of it in detailed routing), 21 for the clock trim, 19 and 39
for the two ECO rounds (the second with the antenna repair of every
routing stage), 12 for finishing and the final report and 22 for the
stream-out. The sign-off, with the views and the project's checks beside
it, took 67 minutes more (`runs/b22_clean_signoff.rst`); a sign-off holds
about 13 GB, so two at once beside a back-end run exhausted the machine's
47 GB. `build/` holds every result and can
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
