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

The picture shows the routed design of run b12, with the power grid and
fill hidden: the template SRAM strips at the top and bottom, the ROI strip
above the centre band, the logic between them and the pad ring.

## Status

The chip is not signed off. Three runs stand behind the figures below:

- b09: the flow on commit b3c2453 to detailed routing and on commit
  96187fd after it, from an empty build folder, with `make signoff`. Its
  sign-off was run to its end again on the same files with the kit's extra
  rules left out (`decks.extra_rules = false`, as a release of this size
  has it) and without `--record`: SIGNOFF FAIL, failed: record (the run
  had no `--record`), open: routing, drc, slack, clocks, electrical, and
  every other check passed.
- b10: b09's database from detailed routing through the ECO of commit
  4a122e6 in two rounds, with clock tree net splits, and the stream-out of
  commit c6e207d with dummy drawn metal. Its clock splits made the tree
  worse, and its ECO names made its netlist unreadable, so only the decks
  were signed off: DRC found no marker and the density rules passed, and
  LVS passed, with the dummy metal.
- b12: b09's database from detailed routing through the flow of commit
  e09a64a (two ECO rounds, no splits, dummy metal), the stages that `make
  gds` runs on this commit. Its stream-out (29 minutes, like b10's)
  ended too late for its decks to be run; the sign-off's timing
  checks (parasitics, electrical, slack, clocks) ran on its final
  database.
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
| Setup, slow corner, extracted | no negative slack | -0.660 ns, 3 endpoints of the template read data, 1.022 ns in all (func, capture, bist) in the sign-off; -0.696 ns in the flow's final report. b09: -0.504 ns, 7 endpoints | b12 |
| Hold, every mode and corner | no negative slack | +0.045 ns at worst in the sign-off; +0.053 ns fast in the flow's final report | b12 |
| Slew and load limits | none over | 6 pins over the slew limit at the slow corner (2.70 ns at worst, against 2.51), 2 over the load limit (416 fF, against 300), none over at the typical corner; b09: 24, 22 and 13 | b12 |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 3.396 ns and 0.969 ns over every sink (project check; registers 2.558 to 3.396 ns, SRAM clock pins 2.426 to 3.006 ns); b09: 3.388 and 0.958 | b12 |
| Clock-pin slew | at most 150 ps, typical corner | 18 of 10,720 pins over, 462 ps at worst | b12 |
| Hold cells | under 8% of cell area | 1.37% (1,269 cells) | b12 |
| Core utilization | 53% | 48.4% floorplan, 53.12% routed (cells and SRAMs over core) | b09, b12 |
| Core and die | derived | 2,388.96 um and 3,114.72 um square | b09 |
| Scan chains | 8, within 2% | 1,322 to 1,323 flops (0.08%), 6 lockup latches, shift simulated on the final netlist | b12 |
| Global-route overflow, router markers | none | 0 and 0 (routing, both ECO rounds and finishing) | b09, b12 |
| DRC | no marker | none in the main deck; density met with dummy metal (b09 missed M2Fil.h in 7 and M3Fil.h in 3 windows without it) | b10 |
| LVS | clean | 21 of 21 items | b09, b10 |
| Memory self-test on the final netlist | within 10,000 cycles | 5,132 cycles, all ten SRAMs pass, IDCODE 0x1F1E0001 | b12 |
| No unknown output after reset, final netlist | none | none in 2,804 samples | b12 |
| Static drop with the self-test's activity | at most 2% | 0.846% VDD, 0.577% VSS at 164 mW with the self-test's activity (project check, b12); 0.39% VDD, 0.29% VSS at 66.5 mW with the bench workload (sign-off, b09) | b12, b09 |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5 in the core; 44 signal nets reach TopMetal2 at their bond pads, by ports and the bridges from the I/O cells (88 bridge shapes, each inside its bond pad and I/O cell) | b12 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: record (run without `--record`); open: routing (a tool row), drc (density, met in b10), slack, clocks, electrical | b09 |

Closed:

- The specification, interface description and design review, the
  reference model and its cases, and the RTL of every unit at full size.
- The top-level bench, with every run passing, line and branch coverage
  over 99%, and 26 of 30 mutants caught. The four survivors change
  nothing that the pins can show, as `tb/README.rst` explains.
- The flow from synthesis to a routed, filled and sealed GDS, with a timing
  ECO in two rounds on the extracted wires, and `make signoff`, which
  rebuilds the chip and runs the sign-off command with the project's own
  checks. The back end extracts one SPEF for each corner, scaled from the
  platform's nominal rules by 1.11 (slow), 0.89 (fast) and 1.0 (typical),
  resistance and capacitance alike; the sign-off scales capacitance alone,
  by 1.12 and 0.88, and in run b09 the flow's final setup figure lay
  0.055 ns below the sign-off's.
- Hold in every mode at the slow, typical and fast corners, LVS, the
  power grid, static drop, equivalence and the comparison of the final
  netlist with the RTL pass the sign-off in run b09.
- DRC: with dummy pieces of drawn Metal2 and Metal3 where filler does not
  fit, the kit's main deck and density rules pass on run b10's GDS.
- Synthesis keeps the register names of the RTL's arrays, so that the
  sign-off's comparison of the final netlist with the RTL pairs every
  register.
- `scripts/check_layers.py` allows the bond pad bridges, each inside the
  box of its net's bond pad and I/O cell, and passes on b09's, b10's and
  b12's final databases.

RTL freeze. The RTL is frozen at commit e93c4db. It holds two changes made
after run b05: the one-hot template read select that the setup report
called for, and assertions held off during reset, which fired from a
random start. A later RTL change needs a reason from a report, a review or
a failing test.

Open, each with its figure in `signoff/pending`:

- Setup misses by 0.660 ns at the slow corner on three endpoints of the
  template read data (b12). The read select register drives the read mux
  through a string of weak buffers, and the mux's last gate drives 394 fF
  to the read data register with 1.97 ns of slew. The second ECO round
  brought the flow's figure within 0.036 ns of the sign-off's.
- Slew and load limits are broken on 6 and 2 pins (b12), down from 24 and
  22 in b09: two sg13g2_buf_1 that the second ECO round put on long nets
  of the template read mux, again without a wire estimate, drive 416 and
  398 fF, and their loads see up to 2.70 ns of slew.
- The clk skew is 0.969 ns against 0.6 ns (b12's project check; b09
  0.958 ns), from the SRAM clock pins to the template SRAM
  collars' registers, and 18 clock pins are over the 150 ps slew limit at
  the typical corner, on a tree net that crosses the template SRAM strip.
  Splitting such nets in the ECO (b10) raised the skew to 1.337 ns and is
  off.
- The sign-off's routing check counts the 44 signal nets' shapes at their
  bond pads on TopMetal1 and TopMetal2 as wires above Metal5; b09's
  second sign-off run, with signoff 1.6d, did so again. This stands in
  `signoff/pending` as a tool row, and `scripts/check_layers.py` stands in
  for it.
- `runs/signoff.csv` holds no record yet: b09's second sign-off had no
  `--record`, and a third one, with it, was killed when the machine ran
  out of memory with two other runs going. `make signoff` writes it.
- The instance count is nearly three times the requirements' estimate of
  32,000. The specification's Floorplan section explains why LANES stays
  at 16.

The records in `runs/` (`b09_fourth_pass.rst`, `b10_fifth_pass.rst`,
`b12_sixth_pass.rst`) trace each of these to its cause and list what the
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
| `make route`, `make gds` | The back end: chain stitching, clock trees, hold repair, spare cells, global and detailed routing, the timing ECO in two rounds on the extracted wires, decap and fill cells, metal fill with dummy metal, the seal ring and the GDS. `make clock-eco` runs the earlier clock balancing ECO as a trial. |
| `make signoff` | Rebuilds the chip to GDS, then runs `signoff run signoff/fieldfare.toml` and the project's checks (`scripts/signoff.sh`), each with its run on a bad input. |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets. |
| `make cases` | Regenerates `tests/cases` from the reference model. |

`make ci` gave '6 passed, 0 failed' from a clean clone with an empty
`HOME` on 15 cores in 20 minutes on commit afe7762, beside run b12. Run b09 took 2.0
hours from an empty build folder to the end of detailed routing (77 minutes
of it in detailed routing). After routing, run b12 took 75 minutes for the
first ECO round, 1 for extraction, 42 for the second round, 13 for
finishing and the final report, and the stream-out about 29 minutes in b10. A whole sign-off
takes about 75 minutes without the extra rules, most of it in the DRC
decks and LVS; it holds about 13 GB, so two at once beside a back-end run
exhausted the machine's 47 GB.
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
