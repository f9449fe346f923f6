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

The picture shows the routed design of run b05, with the power grid and
fill hidden: the template SRAM strips at the top and bottom, the ROI strip
above the centre band, the logic between them and the pad ring.

## Status

The chip has been taken once from an empty build folder to a routed,
filled and sealed GDS (run b05), and the whole sign-off has been run on it
(run b06). It is not signed off. Figures below come from the runs named in
the last column:

- b05: the flow on the RTL and flow scripts of commit 27fb86e, with the
  finishing stage and the stream-out of commit 70a609b;
- b06: `make signoff`'s checks, run by `scripts/signoff.sh` on that
  database at commit a054366, which adds the shift-mode scan output
  constraints and the lockup-latch listing to it;
- bench, coverage and mutants: `signoff run --only lock,design,bench,coverage,mutants`
  on commit e93c4db, the frozen RTL.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Mean cycles per unpruned pass | at most 1,056 | 1,030 | bench `+test=workload`, e93c4db |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass, 31 s | e93c4db |
| Line and branch coverage | 90% | 99.7% and 99.0% | e93c4db |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | e93c4db |
| Instances after scan insertion | about 32,000 | 72,650 standard cells (94,565 routed) | r09, b05 |
| Lane count | 12 to 20 | 16 | specification, section Floorplan |
| Setup after placement, func / capture / bist | no worse than -0.42 ns | -0.158 ns in each | r09 |
| Setup, slow corner, extracted | no negative slack | -2.793 ns, 505 endpoints (func, capture, bist) | b06 |
| Hold, every mode and corner | no negative slack | -0.068 ns shift fast, -0.062 ns func fast | b06 |
| Core utilization | 53% | 52.3% floorplan, 57.2% routed (cells and SRAMs over core) | r09, b06 |
| Core and die | derived | 2,298 um and 3,024 um square | r09 |
| Scan chains | 8, within 2% | 1,321 to 1,322 flops (0.08%), 5 lockup latches, shift simulated on the final netlist | b06 |
| clk insertion and skew | at most 3.5 ns and 0.6 ns | 2.66 ns and 0.968 ns | b06 |
| Hold cells | under 8% of cell area | 2.05% | b06 |
| Global-route overflow, router violations | none | 0 and 0 | b05 |
| Memory self-test on the final netlist | within 10,000 cycles | 5,132 cycles, all ten SRAMs pass, IDCODE 0x1F1E0001 | b06 |
| No unknown output after reset, final netlist | none | none in 2,804 samples | b06 |
| Static drop with the self-test's activity | at most 2% | 0.83% VDD, 0.60% VSS at 160 mW | b06 |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5, ports on the bond pads' TopMetal2 | b06 |
| Sign-off | SIGNOFF PASS | not signed off: slack, electrical, clocks, routing (tool row), gatesim (bench, since fixed), rtl and drc fail; LVS and 20 more checks pass, as record b06 lists | b06 |

Closed:

- The specification, interface description and design review, the
  reference model and its cases, and the RTL of every unit at full size.
- The top-level bench, with every run passing, line and branch coverage
  over 99%, and 26 of 30 mutants caught. The four survivors change
  nothing that the pins can show, as `tb/README.rst` explains.
- The flow from synthesis to a routed, filled and sealed GDS, and
  `make signoff`, which rebuilds the chip and runs the sign-off command with
  the project's own checks. The netlist simulations, chain balance, hold
  cells, signal layers and static drop pass on run b05's database.

RTL freeze. The RTL is frozen at commit e93c4db. It holds two changes made
after run b05: the one-hot template read select that the setup report
called for, and assertions held off during reset, which fired from a
random start. A later RTL change needs a reason from a report, a review or
a failing test.

Open, each with its figure in `signoff/pending`:

- Setup misses by 2.79 ns at the slow corner on the template read path
  of b05's RTL, and by up to 1.85 ns on the self-test fail addresses of
  three template SRAMs. Hold misses by up to 0.068 ns at the fast corner
  on SRAM data inputs and, in shift, on the capture word address.
- The clk skew is 0.968 ns against 0.6 ns, 34 clock pins are over the
  150 ps slew limit, and slew, capacitance and fanout limits are broken
  on test_mode, two tree roots and 146 repair buffers.
- Core utilization is 57.2% after routing against the 53% of the
  floorplan.
- The sign-off's comparison of the final netlist with the RTL differs on
  419 registers, all in arrays whose element names do not match between
  the synthesized netlist and the RTL. Equivalence between the synthesized
  and final netlists passes.
- The kit's DRC decks find 1,006 Metal1 space markers in one column
  through the core, 804 recommended-exit markers at the bond pads, 10
  NWell space markers, 463,136 fill strips narrower than the 1.0 um
  minimum (now widened in the stream-out, not yet checked), Activ at
  34.98% of the die against 35%, and Metal2 and Metal3 under 25% in
  windows over the centre band. LVS passes.
- The sign-off's routing check counts the ports on the bond pads'
  TopMetal2 as wires above Metal5. This stands in `signoff/pending` as a
  tool row, and `scripts/check_layers.py` stands in for it.
- The instance count is more than twice the requirements' estimate of
  32,000. The specification's Floorplan section explains why LANES stays
  at 16.

The next pass (run b07, commit 576fc03, with the one-hot select, the tree
fixes and the clock ECO stage) has reached the end of detailed routing with
no overflow and no router markers. Before routing, setup read -0.491 ns
(TNS -1.37 ns) against -0.647 ns (TNS -67.8 ns) in b05, and hold cells
took 1.16% of cell area against 2.03%.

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
| `make route`, `make gds` | The back end: chain stitching, clock trees, hold repair, spare cells, global and detailed routing, the clock ECO, fill and the GDS. |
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
