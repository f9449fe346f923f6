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

The picture shows the routed design of run b08, with the power grid and
fill hidden: the template SRAM strips at the top and bottom, the ROI strip
above the centre band, the logic between them and the pad ring.

## Status

The chip has been rebuilt from an empty build folder by `make route` and
`make signoff` (run b08) to a routed, filled and sealed GDS, and the
sign-off was run on it until the machine stopped, before its verdict. It
is not signed off. Figures below come from
the runs named in the last column:

- b08: the flow on commit c2a5cf2 to detailed routing and on commit a5232ad
  after it (the later commit adds only the stages after routing), with the
  sign-off command and the project's checks of `make signoff`;
- b06: the sign-off of the first pass (run b05, commit a054366), for
  figures that b08 has not yet reproduced;
- bench, coverage and mutants: `signoff run --only lock,design,bench,coverage,mutants`
  on commit e93c4db, the frozen RTL.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Mean cycles per unpruned pass | at most 1,056 | 1,030 | bench `+test=workload`, e93c4db |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass, 31 s | e93c4db |
| Line and branch coverage | 90% | 99.7% and 99.0% | e93c4db |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | e93c4db |
| Instances after scan insertion | about 32,000 | 83,895 cells placed, 93,709 routed without fill and decap | b08 |
| Lane count | 12 to 20 | 16 | specification, section Floorplan |
| Setup, slow corner, extracted | no negative slack | -0.983 ns, 51 endpoints (func, capture, bist) in the sign-off; -0.231 ns in the flow's final report | b08 |
| Hold, every mode and corner | no negative slack | -0.063 ns fast, -0.020 ns typical, on scan inputs | b08 |
| Core utilization | 53% | 48.4% floorplan, 53.05% routed (cells and SRAMs over core) | b08 |
| Core and die | derived | 2,388.96 um and 3,114.72 um square | b08 |
| Scan chains | 8, within 2% | 1,322 to 1,323 flops, 6 lockup latches, shift simulated on the final netlist | b08 |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 3.212 ns and 0.885 ns | b08 |
| Hold cells | under 8% of cell area | 1.39% | b08 |
| Global-route overflow, router markers | none | 0 and 0 | b08 |
| Memory self-test on the final netlist | within 10,000 cycles | 5,132 cycles, all ten SRAMs pass, IDCODE 0x1F1E0001 | b08 |
| No unknown output after reset, final netlist | none | none in 2,804 samples | b08 |
| Static drop with the self-test's activity | at most 2% | 0.835% VDD, 0.565% VSS at 163 mW (project check) | b08 |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5, ports on the bond pads' TopMetal2 | b06 |
| Sign-off | SIGNOFF PASS | not signed off; the b08 run was cut off before its verdict: 18 checks pass, electrical, slack, clocks, grid and routing fail, and drc, lvs, ir, rtl, mutants, goals and record had not reported (record b08) | b08 |

Closed:

- The specification, interface description and design review, the
  reference model and its cases, and the RTL of every unit at full size.
- The top-level bench, with every run passing, line and branch coverage
  over 99%, and 26 of 30 mutants caught. The four survivors change
  nothing that the pins can show, as `tb/README.rst` explains.
- The flow from synthesis to a routed, filled and sealed GDS, with a timing
  ECO on the extracted wires, and `make signoff`, which rebuilds the chip
  and runs the sign-off command with the project's own checks.
- Synthesis keeps the register names of the RTL's arrays, so that the
  sign-off's comparison of the final netlist with the RTL pairs every
  register.

RTL freeze. The RTL is frozen at commit e93c4db. It holds two changes made
after run b05: the one-hot template read select that the setup report
called for, and assertions held off during reset, which fired from a
random start. A later RTL change needs a reason from a report, a review or
a failing test.

Open, each with its figure in `signoff/pending`:

- Setup misses by 0.983 ns at the slow corner in the sign-off on the
  template read data, against 0.231 ns in the flow's final report, which
  timed nominal wires. Hold misses by 0.063 ns at the fast corner on scan
  inputs.
- The clk skew is 0.885 ns against 0.6 ns, from the SRAM clock pins to
  the template SRAM collars' registers; 18 clock pins are over the 150 ps
  slew limit at the typical corner.
- Slew on the clock gates' scan-enable nets, which only test_mode drives,
  and on some SRAM address and enable pins.
- Metal2 and Metal3 density in windows over the centre band.
- The grid and routing misses of b08 (supply bond pads without block
  pins, bond pad bridges only in the GDS) are fixed at commits 2a224f6 and
  b3c2453 and wait for the next pass.
- The sign-off's routing check counts the ports on the bond pads'
  TopMetal2 as wires above Metal5. This stands in `signoff/pending` as a
  tool row, and `scripts/check_layers.py` stands in for it.
- The instance count is nearly three times the requirements' estimate of
  32,000. The specification's Floorplan section explains why LANES stays
  at 16.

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

`make ci` took 25 minutes from a clean clone of commit 1660429 with an empty
`HOME` on 15 cores, with '5 passed, 0 failed', over the 20 minutes aimed at.
Run b05 took 3.6 hours from an empty build folder to the GDS, 2.2 of them
in detailed routing, and the sign-off of run b06 took over 1.6 hours, most
of it in the DRC decks. `build/` holds every result and can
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
