Fourth pass, from an empty build folder to sign-off
===================================================

Stages: ``make route`` on commit b3c2453, then ``make gds`` and ``make
signoff`` on the stages after routing as commit 96187fd has them (the
commits between change only those stages), from an empty build folder, 8
threads. Changes since b08: the supply bond pads joined to their nets with
block pins, the bond pad bridges drawn in the database, extraction at the
sign-off's RC corners (1.11 and 0.89 times nominal, and nominal for the
typical corner), an ECO that repairs hold at the typical corner too, a
functional mode without case analysis for slew and load repair of the test
nets, buffers at SRAM inputs that single-size gates drive, no clock gate
moves, and denser metal fill.

Synthesis, placement, the tree, hold repair, global and detailed routing
gave the same figures as b08 to the last digit (their inputs are the same).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - b09
   * - Floorplan
     - core, die (um square); utilization, routed estimate
     - 2,388.96, 3,114.72; 48.4%, 52.8%
   * - Placement
     - cells, setup WNS func slow (ns)
     - 83,895, +0.016
   * - Clock tree
     - clk insertion / skew after balancing, placement estimate (ns)
     - 3.757 / 0.791
   * - Hold repair
     - hold cells
     - 0.90%
   * - Global route
     - overflow, setup WNS after repair (ns)
     - 0, -0.404
   * - Detailed route
     - router markers, antenna violations after 3 rounds
     - 0, 0
   * - Extracted, routed, at the sign-off's RC corners
     - setup WNS / TNS slow; hold WNS fast, typical (ns)
     - -3.562 / -71.414; +0.016, +0.061
   * - Timing ECO
     - SRAM inputs buffered, cells changed, nets routed again
     - 52, 510, 851
   * - Timing ECO
     - router markers, antenna violations after 2 rounds
     - 0, 0
   * - Final, extracted
     - setup WNS / TNS slow (ns)
     - -0.559 / -1.772, 5 endpoints, all ``tmpl_rd_data``
   * - Final, extracted
     - hold WNS slow, typical, fast (ns)
     - +0.137, +0.095, +0.052
   * - Final, extracted
     - clk insertion / skew (ns)
     - 3.388 / 0.958
   * - Final, extracted
     - pix_clk, jtag_tck insertion / skew (ns)
     - 2.040 / 0.447, 1.029 / 0.051
   * - Final
     - cells without fill and decap, hold cells
     - 93,819, 1.35% (ECO report)
   * - GDS
     - whole-die density of Activ, GatPoly, Metal1 to Metal5 (stream-out estimate)
     - 38.4%, 16.1%, 48.7%, 40.9%, 46.6%, 51.6%, 49.0%

Stage times: synthesis 2 minutes, placement 10, chain stitching 2, tree 3,
hold repair 5, global routing 8, detailed routing 77, extraction 1, timing
ECO 49, finishing and the final report 20, stream-out 12.

Extraction at the sign-off's corners
------------------------------------

Run b08's flow timed nominal wires and read -0.231 ns where the sign-off
read -0.983 ns on the same path. On the same routed database the slow
corner at 1.11 times nominal RC read -3.562 ns before the ECO, against
-2.521 ns at nominal in b08. The first extraction of this run chained the
factors of ``adjust_rc``, which scales the extracted values each time, and
wrote the fast SPEF at 0.80 and the typical one at 1.12 times nominal; the
ECO was stopped three minutes in and run again on SPEFs with one factor
each (commit a33b4eb), checked on one net's total capacitance.

The ECO
-------

Freed of case analysis, the test_mode nets showed 4.16 ns of slew against
2.51 ns on the placed database (the tree stage frees test_mode for its own
repair, but no later stage did). With that mode among its scenes, the
ECO's repair_design mended 141 nets with 46 buffers and 36 resized cells.
52 SRAM inputs over 0.50 ns of slew got a buffer each; on the placed
database such pins hung on o21ai_1 gates, self-test enable buffers and
data registers. Setup and hold
repair met every scene in the ECO's own session (setup +0.056 ns, hold
+0.051 ns on global-route estimates for the changed nets).

After detailed routing of the 851 changed nets, five endpoints of the
template read data miss by up to 0.559 ns. The worst path
(``u_tmpl3`` ``dout_q[11]`` to ``tmpl_rd_data[11]``, report_checks on the
final SPEF):

- the launching collar register is clocked at 3.543 ns, the capturing one
  at 2.657 ns, 0.70 ns of skew after reconvergence;
- on the way, an inv_2 drives 0.224 pF (0.71 ns slew), a buf_4 0.521 pF
  (1.14 ns at the next input), an o21ai_1 takes 1.245 ns, and a nand2_2
  drives 0.434 pF to the register with 2.15 ns of slew (1.887 ns of delay
  and a setup time of 0.738 ns). Each slew is under the 2.51 ns limit, so
  no repair counts it.

The path from the SRAM to the collar register has 0.646 ns of slack at
the worst collar (``u_tmpl2`` ``dout_q[0]``), so the collar's clock can
come earlier by less than the 0.70 ns that the read path lacks.

Slew and load after the ECO
---------------------------

The ECO's repair_design ran with ``EST-0027 no estimated parasitics.
Using wire load models``: the nets that it created or changed had no wire
estimate, so it sized their new buffers as if their wires were free. In
the sign-off, the worst slew and load misses sit on such buffers: a
sg13g2_buf_1 (``fanout40767``) drives the test_mode net to nine loads over
1.2 mm (4.49 ns at ``fanout38583/A`` and the scan-out gates, against
2.51 ns), buf_1 cells drive 350 to 450 um of wire to SRAM data inputs
(``A_DIN[47]`` of ``u_roi1`` at 1.056 ns against 0.595 ns), and
``wire40745`` carries 504 fF against 300 fF. The same cause explains why
the ECO's session read +0.056 ns of setup and the routed result -0.559 ns:
repair_timing judged its new wires free too.

Clock skew
----------

The project's clock check on the final SPEF (slow corner) reads an
insertion of 3.388 ns and a skew of 0.958 ns over every sink, from the SRAM
clock pin of ``u_roi0`` (2.430 ns) to ``u_tmpl2`` ``dout_q[59]`` (3.388 ns).
The registers run from 2.563 to 3.388 ns with a median of 2.797 ns, and
the SRAM clock pins from 2.430 to 3.008 ns. The latest registers are the
template SRAM collars', the same registers that launch the failing read
path. On the tree's placement estimate the latest were the image row
buffers: the two row buffer gates of ``u_image`` (448 registers each) take
their clock at 2.625 ns, and their subtrees add 0.72 to 0.89 ns. The clock
gate moves of the ECO are off.

Clock-pin slew at the typical corner is over 150 ps on 18 of 10,720 pins
in the sign-off, the worst 484 ps at ``u_tmpl2`` ``dout_q[39]``, as in
b08, although no clock gate moved this time: the b08 record and pending
row laid it to the gate moves wrongly. The tree builder's net
``clknet_8_125__leaf_clk_core_regs`` runs from its buf_16 below the SRAM
strip (1,401, 1,984 um) to three leaf buffers and that register 500 um
north between the template SRAMs, with 0.464 pF of wire (0.622 ns of slew
at the register at the slow corner, on the final SPEF). The tree's
placement estimate had no clock pin over 0.2 ns at the slow corner.

Metal density
-------------

A window count on a stream-out of the routed database before decap and
filler cells (800 um windows at a 400 um step, drawn metal and fill) gave
a lowest Metal2 window of 20.1% with the fill of b08 and 21.5% with the
fill of this run, and 23.4% on Metal3, over the routed logic of the centre
band (y 800 to 2,000 um). The gaps between wires there are mostly narrower
than the 1.84 um that a 1.0 um fill strip needs.

What follows
------------

- The ECO: give repair_design and repair_timing wire estimates for the
  nets that they change (global-route parasitics of the incremental
  routing, or placement estimates scaled to the slow corner), and repeat
  extraction and repair until the routed result meets what the session
  saw.

- The template read path: a tighter data slew limit in the constraints,
  so that repair buffers the read mux's long nets, the SRAM clock pins at
  their full lead of 0.6 ns, and the collar registers on an earlier branch
  within the 0.646 ns that the SRAM path leaves.
- Clock slew: buffer the tree nets that cross the SRAM strips near their
  far loads once their routed wires are known, and keep registers off the
  tree's upper nets.
- Clock skew: bring the collar registers' leaves forward (this also serves
  the read path), and split each row buffer gate into gates beside their
  register groups, so that each subtree is one level shallower.
- Metal2 and Metal3 density in the centre band: more Metal2 and Metal3
  routing there (lower layer adjustments) or fill on free routing tracks
  in drawn metal.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/fieldfare.toml -j 8 --record``
(signoff 1.6d) beside the project's checks, from 14:14. The sign-off's own
lines, shortened:

.. code-block:: text

   PASS  lock, design, size, structure, bench, antenna, placement, equiv,
         coverage, crossings, grid, parasitics, macros, corners,
         constrained, exceptions, gatesim, sdc, power, ir, mutants, rtl
   PASS  lvs          21 of 21 items passed
   OPEN  electrical   17 of 37 items passed
         fail slew/func/slow_1p08V_125C: 24 pins over; worst fanout38583/A
              4.492 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 22 pins over; worst
              wire40745/X 504.1 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 13 pins over; worst
              u_core.u_roi1.u_sram.u_macro/A_DIN[47] 0.6215 ns (at most 0.476)
   OPEN  slack        75 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.50355 ns, u_core.u_tmpl3.dout_q[11]
              to u_core.tmpl_rd_data[11]; 7 of 23581 endpoints miss, by
              1.597 ns in all (capture and bist alike)
   OPEN  clocks       34 of 38 items passed
         fail slew/func/typ_1p20V_25C: 484.07 ps (at most 150),
              u_core.u_tmpl2.dout_q[39]$_DFF_P_/CLK; 18 of 10720 pins over
   OPEN  routing      4 of 5 items passed
         fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 430.000
              100.000 um, ... and 39 more
         note: IHP_rcx_patterns.rules is nominal only: max and min RC are
              its capacitance times 1.12 and 0.88   (from corners)
   (drc: one extra-rule run, extra0, had not ended after 2 hours 38
   minutes when this record was written, goals and record had not
   reported, and the command had not given its verdict)

Worst slack by mode and corner, from the sign-off's timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - -0.504 / +2.826 / +3.820
     - +0.134 / +0.095 / +0.043
   * - shift
     - +18.267 / +21.724 / +22.784
     - +0.134 / +0.095 / +0.043
   * - capture
     - -0.504 / +2.826 / +3.820
     - +0.134 / +0.095 / +0.043
   * - bist
     - -0.504 / +2.826 / +3.820
     - +0.134 / +0.095 / +0.043

The kit's decks, read from their report files under
``build/signoff/fieldfare/drc`` as they ended: the back-end, front-end,
well and four of the five extra-rule runs found no marker; the density run found M2Fil.h in 7
windows (21.570 to 24.613%) and M3Fil.h in 3 (23.511 to 23.633%), all over
the centre band between x 400 and 2,800 um and y 800 and 2,000 um. Whole-die
densities: Activ 35.17% (at least 35%), GatPoly 16.05%, Metal1 to Metal5
38.73, 40.34, 46.25, 50.58 and 47.44%.

The sign-off's power check gave 66.5 mW with the bench workload's
activity, and its ir check a worst drop of 4.68 mV (0.39%) on VDD and
3.49 mV (0.29%) on VSS, fed at the supply pads. The project's drop check,
with the self-test's activity and the slow corner's SPEF, gave 164 mW and
0.845% on VDD, 0.577% on VSS.

Against b08: grid passes with the supply bond pads' block pins, the routing
opens are gone with the bridges in the database, hold passes at every
corner where b08 missed by 0.063 ns, setup improved from -0.983 to
-0.504 ns, and LVS, rtl, ir and mutants, which b08's cut-off run had not
reached, pass.

The project's checks (``scripts/signoff.sh``, logs in
``build/signoff-project``): netlist four-state simulation, scan shift,
self-test and IDCODE, utilization, hold cells, chains and static drop
pass; the clock check fails on skew (0.958 ns) and the layer check on the
bond pad bridges. Every check's run on a bad input failed, as it must.

Sign-off without the extra rules
--------------------------------

The sign-off command was run again on b09's final database and GDS, with
the stages unchanged, after run b09's record was written: ``signoff run
signoff/fieldfare.toml -j 8`` with ``-D`` naming b09's files and ``--out``
its own folder, and with the kit's extra rules left out
(``decks.extra_rules = false``, as a release of over 10,000 cells has it;
the sign-off notes this on every run). It ran for 74 minutes and gave a
verdict:

.. code-block:: text

   SIGNOFF FAIL fieldfare (not signed off): 24 passed; failed: record;
   open: routing, drc, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults
   OPEN  drc    3 of 5 items passed, 4445 s
         fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and
              Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip
              area [%]: 25.00' at (800.00, 1600.00) ... and 4 more
         fail rule/M3Fil.h: 3 of '5.18. M3Fil.h ...' at (1200.00, 1600.00),
              (1600.00, 1600.00), (2000.00, 1600.00)
   PASS  lvs    21 of 21 items passed, 3395 s
   PASS  goals  2 of 2 items passed
   ERROR record 0 of 1 items passed
         error run: runs/signoff.csv has no row for fieldfare: run once
         with --record, and commit it

The record check failed because this run was started without
``--record`` (``make signoff`` passes it); every other check that failed
is on the pending list, with the same figures as above. The main deck found
no marker, so the density rules are the only DRC misses of b09. The
routing check's top-layer item failed as before on the bond pads' shapes,
so its row stays a tool row.
