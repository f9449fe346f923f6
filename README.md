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

The picture shows the routed design of run b09, with the power grid and
fill hidden: the template SRAM strips at the top and bottom, the ROI strip
above the centre band, the logic between them and the pad ring.

## Status

The chip has been rebuilt from an empty build folder by `make route`,
`make gds` and `make signoff` (run b09) to a routed, filled and sealed GDS,
and the whole sign-off has been started on it. It is not signed off:
when this was written, 2 hours 38 minutes into the run, one of the five
extra-rule DRC runs had not ended, so drc, goals and record had not
reported and the command had given no verdict; every other check had. Figures below come from the runs named
in the last column:

- b09: the flow on commit b3c2453 to detailed routing and on commit
  96187fd after it (the commits between change only the later stages),
  with the sign-off command and the project's checks of `make signoff`;
- bench, coverage and mutants: `signoff run --only lock,design,bench,coverage,mutants`
  on commit e93c4db, the frozen RTL (b09's sign-off passed bench,
  coverage and mutants again).

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Mean cycles per unpruned pass | at most 1,056 | 1,030 | bench `+test=workload`, e93c4db |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass, 31 s | e93c4db |
| Line and branch coverage | 90% | 99.7% and 99.0% | e93c4db |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | e93c4db |
| Instances after scan insertion | about 32,000 | 83,895 cells placed, 93,819 routed without fill and decap | b09 |
| Lane count | 12 to 20 | 16 | specification, section Floorplan |
| Setup, slow corner, extracted | no negative slack | -0.504 ns, 7 endpoints of the template read data (func, capture, bist) in the sign-off; -0.559 ns in the flow's final report | b09 |
| Hold, every mode and corner | no negative slack | met in every mode at the slow, typical and fast corners (sign-off); +0.052 ns fast in the flow's final report | b09 |
| Core utilization | 53% | 48.4% floorplan, 53.07% routed (cells and SRAMs over core) | b09 |
| Core and die | derived | 2,388.96 um and 3,114.72 um square | b09 |
| Scan chains | 8, within 2% | 1,322 to 1,323 flops (0.08%), 6 lockup latches, shift simulated on the final netlist | b09 |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 3.388 ns and 0.958 ns | b09 |
| Hold cells | under 8% of cell area | 1.37% | b09 |
| Global-route overflow, router markers | none | 0 and 0 (routing, ECO and finishing) | b09 |
| Memory self-test on the final netlist | within 10,000 cycles | 5,132 cycles, all ten SRAMs pass, IDCODE 0x1F1E0001 | b09 |
| No unknown output after reset, final netlist | none | none in 2,804 samples | b09 |
| Static drop with the self-test's activity | at most 2% | 0.845% VDD, 0.577% VSS at 164 mW with the self-test's activity (project check); 0.39% VDD, 0.29% VSS at 66.5 mW with the bench workload (sign-off) | b09 |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5 in the core; 44 signal nets reach TopMetal2 at their bond pads, by ports and the bridges from the I/O cells | b09 |
| Sign-off | SIGNOFF PASS | no verdict yet (one extra-rule DRC run still going, goals and record to follow); electrical, slack, clocks and routing (a tool row) fail and stand in `signoff/pending`, drc has Metal2 and Metal3 density misses, and every other check that reported passes | b09 |

Closed:

- The specification, interface description and design review, the
  reference model and its cases, and the RTL of every unit at full size.
- The top-level bench, with every run passing, line and branch coverage
  over 99%, and 26 of 30 mutants caught. The four survivors change
  nothing that the pins can show, as `tb/README.rst` explains.
- The flow from synthesis to a routed, filled and sealed GDS, with a timing
  ECO on the extracted wires, and `make signoff`, which rebuilds the chip
  and runs the sign-off command with the project's own checks. The back
  end extracts one SPEF for each corner, scaled from the platform's
  nominal rules by 1.11 (slow), 0.89 (fast) and 1.0 (typical); the
  sign-off scales capacitance by 1.12 and 0.88, and in run b09 the flow's
  final setup figure lay 0.055 ns below the sign-off's.
- Hold in every mode at the slow, typical and fast corners, LVS, the
  power grid, static drop, equivalence and the comparison of the final
  netlist with the RTL pass the sign-off in run b09.
- Synthesis keeps the register names of the RTL's arrays, so that the
  sign-off's comparison of the final netlist with the RTL pairs every
  register.

RTL freeze. The RTL is frozen at commit e93c4db. It holds two changes made
after run b05: the one-hot template read select that the setup report
called for, and assertions held off during reset, which fired from a
random start. A later RTL change needs a reason from a report, a review or
a failing test.

Open, each with its figure in `signoff/pending`:

- Setup misses by 0.504 ns at the slow corner on seven endpoints of the
  template read data. The collar registers that launch the path are
  clocked 0.70 ns after the register that takes it, and the read mux
  drives long nets with slews up to 2.15 ns, each under the 2.51 ns limit.
- Slew and load limits are broken on buffers that the timing ECO added
  without wire estimates: the test_mode net at 4.49 ns, SRAM data inputs
  at up to 1.06 ns against 0.595 ns, and loads up to 504 fF against 300 fF.
- The clk skew is 0.958 ns against 0.6 ns, from the SRAM clock pins to the
  template SRAM collars' registers, and 18 clock pins are over the 150 ps
  slew limit at the typical corner, on a tree net that crosses the
  template SRAM strip.
- Metal2 and Metal3 density is under 25% in ten 800 um windows over the
  centre band's routed logic (M2Fil.h, M3Fil.h). The back-end, front-end and well decks and four of the five extra-rule runs found no other marker; the fifth had not ended.
- The sign-off's routing check counts the 44 signal nets' shapes at their
  bond pads on TopMetal1 and TopMetal2 as wires above Metal5. This stands
  in `signoff/pending` as a tool row. `scripts/check_layers.py`, which
  stands in for it, finds every routed signal wire on Metal2 to Metal5 but
  fails on the bond pad bridges, which the floorplan now draws in the
  database, since it has no rule for them yet.
- The instance count is nearly three times the requirements' estimate of
  32,000. The specification's Floorplan section explains why LANES stays
  at 16.

Run b09's record (`runs/b09_fourth_pass.rst`) traces each of these to its
cause and lists what the next pass changes.

## Using it

You need the tools of this machine: `signoff` (the sign-off command, which
judges every check), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog 13 (`iverilog`, `vvp`), KLayout, Python 3 with numpy, GNU make, and
the IHP SG13G2 kit at `$PDK_ROOT` with the OpenROAD platform files at
`$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, bench and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database. Prints `N passed, N failed`. |
| `make bench` | The top-level bench through `signoff run --only lock,design,bench`. |
| `make place` | Synthesis, scan replacement, floorplan, power grid and placement, with timing reports in `build/fieldfare/reports`. |
| `make route`, `make gds` | The back end: chain stitching, clock trees, hold repair, spare cells, global and detailed routing, the timing ECO on the extracted wires, decap and fill cells, metal fill, the seal ring and the GDS. `make clock-eco` runs the earlier clock balancing ECO as a trial. |
| `make signoff` | Rebuilds the chip to GDS, then runs `signoff run signoff/fieldfare.toml` and the project's checks (`scripts/signoff.sh`), each with its run on a bad input. |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets. |
| `make cases` | Regenerates `tests/cases` from the reference model. |

`make ci` gave '5 passed, 0 failed' from a clean clone with an empty
`HOME` on 15 cores in 18.5 minutes on commit b3c2453, and in 25 minutes on
commit de2d55f with a sign-off running beside it. Run b09 took 2.0
hours from an empty build folder to the end of detailed routing (77 minutes
of it in detailed routing), 1.4 hours more to the GDS (49 minutes in the
timing ECO), and its sign-off ran over 2 hours 38 minutes, most of it in the DRC decks.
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
