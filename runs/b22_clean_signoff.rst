Clean rebuild and sign-off (run b22)
====================================

Run b22 is ``make signoff`` on commit ad83f53 from an empty build folder,
12 threads, with no stage restarted or copied: synthesis to the GDS, the
hand-off views, ``signoff run signoff/fieldfare.toml -j 12 --record`` and
the project's checks (``scripts/signoff.sh``). The main checkout stayed on
ad83f53, unchanged, from the start of synthesis to the end of the
sign-off. The make log's ``Finished`` lines give each stage's seconds.

What changed since run b21
--------------------------

- Antennas are repaired only in the last ECO round, for those of every
  routing stage (commit 2c11992). Each antenna round reruns the router's
  pin access and first passes, 8 to 9 minutes, and b21 spent about 42
  minutes in five rounds over four stages whose diodes the later stages
  rerouted anyway. In b22 detailed routing left 11 nets over the antenna
  ratio, the trim 15 and the first ECO round 17; the last round repaired
  them.
- The hand-off views are built beside the sign-off command, from the
  files that it reads, rather than ahead of it (commit ad83f53).
- The clock trim aims at 0.45 ns of clk skew (commit dcfa794; b21: 0.50).

Stage minutes
-------------

Wall-clock from the start of ``make signoff`` (12:26:56) to the end of
the stream-out (16:21:07): 3 hours 54 minutes, the sum of the stages'
own seconds. The sign-off and the project's checks then took
67 minutes, the views 3.7 of them beside the sign-off
command: 5 hours 1 minute (12:26:56 to 17:28:04) from an empty build folder to the verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - b22
     - b21
     - b19/b20
   * - Synthesis to floorplan and grid
     - 2.5
     - 2.6
     - 2.3
   * - Global placement
     - 9.7
     - 8.2
     - 6.6
   * - Placement repair, scan enable tree, detailed placement
     - 3.8
     - 3.1
     - 2.6
   * - Chain stitching
     - 2.7
     - 2.4
     - 1.7
   * - Clock tree
     - 26.3
     - 26.1
     - 20.9
   * - Hold repair
     - 17.1
     - 17.4
     - 13.5
   * - Global routing with repair
     - 19.7
     - 19.6
     - 6.7
   * - Repair on global routes
     - 12.0
     - 13.4
     - 11.9
   * - Detailed routing
     - 25.0 (no antenna round)
     - 36.0 (one antenna round)
     - 61.1
   * - Clock trim (plan and edits)
     - 21.1 (no antenna round)
     - 34.2 (one)
     - 33.8 (after the ECO rounds)
   * - ECO round 1
     - 18.9 (no antenna round)
     - 34.7 (two)
     - 204 for four rounds
   * - ECO round 2
     - 38.5 (two antenna rounds, 34 diodes)
     - 25.8 (one)
     -
   * - Extractions
     - 2.4 (three)
     - about 3
     - about 1 each
   * - Drive repair
     - none
     - none
     - 26.3
   * - Finishing and final report
     - 12.2
     - 12.3
     - 12.4
   * - Stream-out
     - 22.2
     - 22.5 (beside a CI run)
     - 29.1
   * - Hand-off views
     - 3.7, beside the sign-off
     - not run
     - not run
   * - Sign-off and project checks
     - 67
     - not run
     - 88

Global placement took 9.7 minutes against 8.2 in b21 on the same inputs
and thread count (the placements are the same: every later figure up to
detailed routing matches b21's), so that stage's time varies by about
1.5 minutes from run to run on this machine.

Figures
-------

Up to the repair on global routes every figure equals run b21's (same
inputs, same thread count): detailed placement -0.031 ns, repair on global
routes -0.027 ns setup and -0.002 ns hold (fast corner), overflow 0.
Detailed routing, with no antenna repair, left 0 router markers and 11
nets over the antenna ratio. On its extracted wires:

.. code-block:: text

   before, extracted (the trim's report)
   func_slow      wns    0.357 tns      0.000 hold   -0.187
   func_fast      wns    3.879 tns      0.000 hold   -0.088
   func_typ       wns    3.393 tns      0.000 hold   -0.109

The trim plan read clk sinks from 2.187 to 2.916 ns (0.729 ns; b21 0.738)
over 1,732 groups and, aiming at 0.45 ns, delayed 853 groups by 896
``sg13g2_buf_4`` (b21: 796 for 0.50 ns); with its hold repair it changed
2,289 cells and rerouted 4,052 nets, 0 router markers. Its lower aim cost
setup: on its extracted wires, 8 endpoints at SRAM inputs missed by up to
0.099 ns (TNS -0.682 ns, func, capture and bist at the slow corner).

.. code-block:: text

   ECO round 1, reading the trim's result
   func_slow      wns   -0.099 tns     -0.682 hold    0.076
   func_fast      wns    3.881 tns      0.000 hold    0.019
   func_typ       wns    2.964 tns      0.000 hold    0.041
   23 slew violations, 8 setup endpoints (3 cells resized: +0.068 ns in
   its session), 19 hold endpoints (20 buffers), 21 SRAM inputs buffered,
   198 cells changed, 261 nets routed again, 0 router markers

   ECO round 2, reading round 1's result
   func_slow      wns    0.128 tns      0.000 hold    0.115
   func_fast      wns    3.881 tns      0.000 hold    0.009
   func_typ       wns    3.100 tns      0.000 hold    0.046
   13 slew violations, no setup violation, 5 hold endpoints (3 buffers),
   3 SRAM inputs buffered, 32 cells changed, 43 nets routed again,
   0 router markers; antennas: 17 nets (33 diodes), then 1 (1 diode),
   then none

The flow's final report, on the three corners' extracted wires:

.. code-block:: text

   func_slow      wns    0.170 tns      0.000 hold    0.102
   func_fast      wns    3.881 tns      0.000 hold    0.047
   func_typ       wns    3.120 tns      0.000 hold    0.070
   shift_slow     wns   20.649 tns      0.000 hold    0.102
   capture_slow   wns    0.170 tns      0.000 hold    0.102
   bist_slow      wns    0.170 tns      0.000 hold    0.102
   clk       sinks  10402 insertion  2.919 skew  0.514
   pix_clk   sinks    243 insertion  1.923 skew  0.475
   jtag_tck  sinks    135 insertion  0.884 skew  0.040
   standard cells 119671 (95,699 without decap and filler)

Sign-off
--------

``signoff run signoff/fieldfare.toml -j 12 --record`` (signoff 1.6d),
started 16:21:07, its last lines:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 404 s
   PASS  corners      18 of 18 items passed, 413 s
   PASS  clocks       38 of 38 items passed, 573 s
   PASS  power        5 of 5 items passed, 1229 s
   OPEN  routing      4 of 5 items passed, 1287 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 430.000 100.000 um, ...
   PASS  ir           2 of 2 items passed, 1512 s
   PASS  lvs          21 of 21 items passed, 3127 s
   PASS  drc          3 of 3 items passed, 3956 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=1.562e+06 wire_length_um=6.4299e+06 power_mw=64.375
     setup_slack_ns=0.17291 hold_slack_ns=0.047077 ...
   SIGNOFF OPEN fieldfare (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, bench (17 of 17 items), size
(72,044 cells, buffers and ties aside), placement, structure, antenna,
coverage (lines 99.665%, branches 99.045%), equiv, crossings (20 of 20),
parasitics, electrical (37 of 37), grid, exceptions, constrained, sdc,
macros, mutants (26 of 30 and 20 of 20), gatesim and rtl. The clocks
check: clock-pin slew 104.55 ps at worst at the typical corner (0 of
10,751 pins over 150 ps), port-register skew within its limits in every
mode and corner. Static drop with the bench workload: VDD 0.367%, VSS
0.255% (limit 1.6%). The only open item is the routing check's top
layer, the tool row of ``signoff/pending``. ``runs/signoff.csv`` is this
run's record.

The project's checks beside it (``scripts/signoff.sh``), each passed, and
each run on a bad input failed as it must:

.. code-block:: text

   views-build   3.7 min, beside the sign-off
   netlist-xprop 2804 samples of 14 output pins, 0 pins ever unknown
   netlist-scan  8 chains of 1326 to 1327 flops give back every bit
   netlist-bist  done in 5132 core cycles with all SRAMs passing; SRAM 5
                 failing first at address 123 with a stuck bit; IDCODE 1f1e0001
   utilization   53.67%, target 53% within 2 points
   clock         10372 registers from 2.423 to 2.919 ns, 20 SRAM clock pins
                 from 2.405 to 2.629 ns; insertion 2.919 ns, skew 0.514 ns
   hold-cells    983 hold cells, 16050 of 1546546 um2, 1.04%
   chains        1326 to 1327 flops, 0.08% apart; 6 lockup latches;
                 199 scan flops off the chains, 0 on a shift clock
   layers        88 bridge shapes on 44 nets, 44 signal ports on bond pads
   ir-drop       162 mW with the self-test's activity: VDD 0.796%, VSS 0.509%
   views         19 of 19 items, after the sign-off; selftest failed on a
                 broken copy
   signoff: failed: signoff-command
   signoff: 19 passed, 1 failed

``signoff-command`` counts as failed because only SIGNOFF PASS is signed
off; the verdict is SIGNOFF OPEN with the tool row alone.

Against run b20
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - b20
     - b22
   * - Rebuild from an empty build folder to the verdict
     - about 7.2 h of stages, then 88 min of sign-off
     - 3 h 54 min of stages, 67 min of sign-off: 5 h 1 min
   * - Setup, slow corner (sign-off)
     - +0.027 ns
     - +0.173 ns
   * - Hold, worst corner (sign-off)
     - +0.043 ns
     - +0.047 ns
   * - clk insertion and skew (project check)
     - 2.735 and 0.537 ns
     - 2.919 and 0.514 ns
   * - Clock-pin slew, typical corner
     - 118.8 ps
     - 104.6 ps
   * - Hold cells
     - 1.00%
     - 1.04%
   * - Utilization
     - 52.72%
     - 53.67%
   * - Cells routed, without decap and filler
     - 93,270
     - 95,699
   * - Workload power and static drop (sign-off)
     - 59.4 mW, VDD 0.33%, VSS 0.23%
     - 64.4 mW, VDD 0.37%, VSS 0.25%
   * - Self-test power and static drop (project)
     - 157 mW, VDD 0.775%, VSS 0.498%
     - 162 mW, VDD 0.796%, VSS 0.509%
   * - Self-test cycles, final netlist
     - 5,132
     - 5,132
   * - Verdict
     - SIGNOFF FAIL (a stale pending row), routing open
     - SIGNOFF OPEN, routing open (tool row) alone

Not done in this run
--------------------

``signoff run --release`` did not run on this commit: the session's time
left no room for a second whole run (about 70 minutes), so release 1.0
is not made. The trim's aim of 0.45 ns cost 0.099 ns of setup at eight
SRAM input endpoints, which the first ECO round repaired; the second
round's antenna repair took 38.5 minutes, its two antenna rounds being
two more router passes.
