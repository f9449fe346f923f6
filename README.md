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

![Placed layout](runs/placed.png)

The picture shows the placed design of run r09: the template SRAM strips at
the top and bottom, the ROI strip above the centre band and the pad ring.

## Status

Figures below come from the runs named in the last column: the flow runs
on the RTL of commit c1b9d2f, which a clean checkout of commit 926172b
reproduced, and the bench and mutant runs on commit 601914b. The design is
placed and globally routed, not detail-routed, and is not signed off.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Mean cycles per unpruned pass | at most 1,056 | 1,030 | bench `+test=workload` |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass | `make bench` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 20 of 30 / 18 of 20 | `signoff run --only mutants` |
| Pruned search equals unpruned and the model | equal | equal, 14 model cases | bench `+test=pruned`, `model/test_ncc_model.py` |
| Instances after scan insertion | about 32,000 | 72,650 standard cells (84,655 placed) | runs/r09_placement.rst |
| Lane count | 12 to 20 | 16 | specification, section Floorplan |
| Setup after placement, func / capture / bist | WNS no worse than -0.42 ns | -0.158 / -0.158 / -0.158 ns | runs/r09_placement.rst |
| Core utilization | 53% | 52.3% floorplan, 54.1% placed | runs/r09_placement.rst |
| Core and die | derived | 2,298 um and 3,024 um square | runs/r09_placement.rst |
| Memory self-test | within 10,000 cycles | 5,131 cycles (RTL) | tests/unit/periph_run.sh |
| Scan chains | 8, within 2% | 8 of 1,321 to 1,322 flops (0.08%) | runs/b02_first_pass_global_route.rst |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 3.04 ns and 1.19 ns at global route | runs/b02_first_pass_global_route.rst |
| Hold cells | under 8% of cell area | 1.7% | runs/b02_first_pass_global_route.rst |
| Global-route overflow, setup | none, closed | 0, WNS -0.037 ns | runs/b02_first_pass_global_route.rst |
| Detailed routing, IR drop, DRC, LVS, sign-off | see requirements | not run yet | |

Closed: the specification, the reference model and its cases, the RTL of
every unit at full size, the top-level bench (all runs pass), the
constraints of the four modes, and the flow from synthesis to detailed
placement with its landing checks.

Open:

- The instance count is more than twice the requirements' estimate of
  32,000. The specification's Floorplan section explains why LANES stays
  at 16.
- The first back-end pass reached global routing. Detailed routing, fill,
  seal ring, GDS and the full sign-off run are not done, and the clk skew
  is over its target.
- Mutants: the bench catches 20 of 30 mutants drawn over all modules,
  under the 26 required, and 18 of 20 in control logic. The survivors are
  listed in `signoff/pending`.

## Using it

You need the tools of this machine: `signoff` (the sign-off command, which
judges every check), Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
Python 3 with numpy, GNU make, and the IHP SG13G2 kit at `$PDK_ROOT` with the
OpenROAD platform files at `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, bench and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database. Prints `N passed, N failed`. |
| `make bench` | The top-level bench through `signoff run --only lock,design,bench`. |
| `make place` | Synthesis, scan replacement, floorplan, power grid and placement, with timing reports in `build/fieldfare/reports`. |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets. |
| `make cases` | Regenerates `tests/cases` from the reference model. |

`make ci` takes about 33 minutes from a clean checkout on 15 cores (the
flow through placement 29 minutes, with the bench and mutants beside it),
over the 20 minutes aimed at. `build/` holds every result and can be deleted; make rebuilds each stage
when the content of its inputs changes.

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
