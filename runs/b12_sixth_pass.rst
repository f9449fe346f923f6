Sixth pass: the timing ECO in two rounds without clock splits
=============================================================

Run b12 took run b09's database from detailed routing (the same stages and
inputs to that point, copied; their stamps matched) through ``make gds`` on
commit e09a64a, from its own checkout, 8 threads: the timing ECO in two
rounds (``5_4_eco`` on the routed wires, ``5_5_eco`` on the first round's
extracted wires) with a data slew target of 1.5 ns in the ECO's session and
no clock net splits, finishing and the final report, and the stream-out
with dummy drawn metal. (Run b11 was a trial of the tree stage alone:
``clock_tree_synthesis -balance_levels``, which this OpenROAD reports as
obsolete, CTS-0132, and which gave the same tree to the last digit:
insertion 3.757 ns and skew 0.791 ns after balancing, on placement
estimates.)

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - b09
     - b12
   * - ECO round 1 (on the routed wires)
     - SRAM inputs buffered, cells changed, nets routed again
     - 52, 510, 851
     - 43, 989, 1,846
   * - ECO round 2 (on round 1's extracted wires)
     - slew violations found, repair_design resized / buffers, SRAM inputs
       buffered, setup endpoints, hold buffers, cells changed, nets routed
       again
     - (no second round)
     - 121, 44 / 32, 11, 15, 9, 210, 319
   * - Round 1, extracted
     - setup WNS / TNS slow, func and capture (ns); hold WNS fast (ns)
     - -0.559 / -1.772 (the final figure; b09 had one round)
     - -2.045 / -9.152 and -41.293; +0.022
   * - Final, extracted (flow's report)
     - setup WNS / TNS slow, func, capture and bist (ns)
     - -0.559 / -1.772
     - -0.696 / -1.144
   * - Final, extracted (flow's report)
     - hold WNS slow, typical, fast (ns)
     - +0.137, +0.095, +0.052
     - +0.129, +0.097, +0.053
   * - Final, extracted (flow's report)
     - clk insertion / skew; pix_clk; jtag_tck (ns)
     - 3.388 / 0.958; 2.040 / 0.447; 1.029 / 0.051
     - 3.395 / 0.969; 2.036 / 0.434; 1.029 / 0.051
   * - Final
     - hold cells (flow's report), router markers, antenna violations
     - 1.35%, 0, 0
     - 1.36% (second round's report), 0, 0

Stage times: ECO round 1 75 minutes, extraction 1, round 2 42, finishing 10, the final report 3.

Sign-off of b12
---------------

The stream-out of b12 ended (28 minutes) too late for the decks to be run
in that session; the whole sign-off below came later. The sign-off's
timing checks ran first on b12's final database: ``signoff run signoff/fieldfare.toml --only
parasitics,electrical,slack,clocks -j 8`` with ``-D`` naming b12's files
(SIGNOFF PARTIAL, as ``--only`` gives). Its lines, shortened:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   21 of 37 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst ANTENNA_294/A
              2.701 ns (at most 2.507), _182382_/B1 2.701 ns
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
              wire40922/X 416 fF (at most 300), wire40920/X 398 fF
              (the same two pins at the typical and fast corners)
   OPEN  slack        75 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.66041 ns,
              u_core.tmpl_hit_d2[2] to u_core.tmpl_rd_data[28]; 3 of 23581
              endpoints miss, by 1.022 ns in all (capture and bist alike)
   OPEN  clocks       34 of 38 items passed
         fail slew/func/typ_1p20V_25C: 462.02 ps (at most 150),
              u_core.u_tmpl2.dout_q[39]/CLK; 18 of 10720 pins over
   figures: setup_slack_ns=-0.66041 hold_slack_ns=0.044662

Against b09's sign-off: slew misses fell from 24 pins (4.49 ns at worst)
to 6 (2.70 ns), load misses from 22 pins (504 fF) to 2 (416 fF), the
typical corner's SRAM input slews (13 pins up to 0.62 ns against 0.476)
are gone, and hold is +0.045 ns. Setup misses on 3 endpoints instead of 7
and by 1.022 ns in all instead of 1.597, but the worst is -0.660 ns
against -0.504 ns. Clock-pin slew is unchanged in count (18 pins), the
worst 462 ps.

The project's checks of ``scripts/signoff.sh``, run one by one on b12's
final netlist and database (the script itself starts the whole sign-off,
which was left out): the four-state simulation (no output unknown in 2,804
samples), the scan shift through every chain, the self-test on all ten
SRAMs in 5,132 core cycles with IDCODE 0x1F1E0001, utilization 53.12%,
hold cells 1.37% (1,269 cells), chains of 1,322 to 1,323 flops with 6
lockup latches, the layer check (88 bridge shapes on 44 nets allowed) and
the static drop (164 mW with the self-test's activity, 0.846% on VDD and
0.577% on VSS) pass. The clock check fails: insertion 3.396 ns, skew
0.969 ns, from the SRAM clock pin of ``u_roi0`` (2.426 ns) to ``u_tmpl2``
``dout_q[58]`` (3.396 ns); the registers run from 2.558 to 3.396 ns with a
median of 2.792 ns. The selftests were not run again on b12.

Whole sign-off of b12
---------------------

``make signoff`` then ran on b12's files from checkout 533a5c2, with
nothing to rebuild (every stage's stamp matched): ``signoff run
signoff/fieldfare.toml -j 8 --record`` beside the project's checks, 74
minutes in all, the decks the longest (LVS 59 minutes, DRC 74). Its
verdict and its failing lines, shortened:

.. code-block:: text

   PASS  lvs          21 of 21 items passed, 3515 s
   PASS  drc          3 of 3 items passed, 4419 s
   OPEN  electrical   21 of 37 items passed (as above)
   OPEN  slack        75 of 78 items passed (as above)
   OPEN  clocks       34 of 38 items passed (as above)
   OPEN  routing      4 of 5 items passed
         fail top_layer: 44 nets above Metal5: clk on TopMetal2 at
              430.000 100.000 um, jtag_tck on TopMetal2 at 3014.000 580.000 um ...
   SIGNOFF OPEN fieldfare (not signed off): 25 passed; open: routing,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Every other check passed, hold at +0.045 ns and the bench workload's power
at 66.5 mW among them. Of the project's checks, 15 passed and the clock
check failed with the figures above (skew 0.969 ns), and each selftest
failed its broken input as it must. The record that this run wrote to
``runs/signoff.csv`` was replaced by run b13's, whose flow is the one
committed after it.

Diagnosis
---------

The second round did what it was for: the buffers that the first round
sized without wire met their loads, and the flow's final figures lay within
0.036 ns of the sign-off's setup (-0.696 against -0.660 ns) and 0.009 ns
of its hold. The first round on its own was worse than b09's single round
(-2.045 ns after extraction against -0.559 ns): the slew target of 1.5 ns
made it insert more buffers, each on a net without wire in its session.

The slew and load misses that remain sit on the second round's own
buffers: ``wire40922`` and ``wire40920``, sg13g2_buf_1 cells that its
repair_design put on long nets of the template read mux, again without a
wire estimate, drive 416 and 398 fF, and the a221oi_1 input and antenna
diode on the first see 2.70 ns of slew.

The worst setup path is now the template read select: ``tmpl_hit_d2[2]``
(clocked at 3.30 ns) drives the read mux through six buffers, most of them
buf_1 (a buf_2 drives 532 fF with 1.35 ns of slew, a buf_1 eight loads
with 1.18 ns), to an a221oi_1 and a buf_1 with 1.02 ns; the mux's last
nand2_2 then drives 394 fF to ``tmpl_rd_data[28]`` with 1.97 ns of slew,
which costs 1.96 ns of delay and 0.72 ns of setup time. The register that
takes the path is clocked 0.22 ns after the one that launches it, so the
clock helps here; the wire does not. The last net broke the ECO's 1.5 ns
target after the final routing, which no round saw.

What follows
------------

- The read data registers beside the read mux's last gates, or the mux's
  last stage moved next to them, so that no net of the read path crosses
  the core with a weak driver; the select registers duplicated per SRAM
  group, so that each drives a short net.
- A third ECO round, or a round that buffers with the extracted wire of
  each net it changes, where the second still leaves a net over the
  target.
- Clock skew and clock-pin slew are unchanged from b09: the tree stage,
  not the ECO, must change (split the row buffer gates' subtrees, keep tree
  nets off the SRAM strips). The tree builder's -balance_levels is
  obsolete in this OpenROAD and changed nothing.
- The extraction's corner factors to match the sign-off's (capacitance
  by 1.12 and 0.88, resistance unscaled).
