Clock trim after the ECO rounds, and a whole sign-off (run b20)
===============================================================

Run b20 continued run b19's build folder (commit cad51fe's flow to the
second ECO round) with the flow of commit 58c5a3a, 8 threads: ``make gds``
ran the third and fourth ECO rounds (their stamps, like every earlier
stage's, were those of cad51fe's files, which 58c5a3a leaves as they were),
then ``make signoff`` ran the new clock trim stage, the drive repair,
finishing, the stream-out and ``scripts/signoff.sh``. Stage times: third
and fourth ECO rounds 2,277 s and 1,985 s, trim plan 53 s, trim 1,975 s,
drive repair 1,578 s.

Why clk missed its skew after the ECO rounds
--------------------------------------------

Read on b19's ``5_5_eco.odb`` with its slow-corner SPEF, functional mode
alone, as ``scripts/check_clock.py`` times it: sinks of clk from 2.148 to
2.788 ns (0.640 ns). The latest sinks were the ``dout_q`` registers of
``u_tmpl1`` and ``u_tmpl2`` on two leaf buffers of the north region, each
behind a ``sg13g2_buf_4`` delay buffer of the tree stage (0.146 and
0.148 ns); without those the next latest sinks, the row buffer registers
under ``g_buffer[1]``'s north clock gate, end at 2.730 ns. The earliest
were single registers that the tree builder hung on mid-level buffers of
the centre region's and the row buffers' trees (``clkbuf_7_*`` and
``clkbuf_4_*``, each driving leaf buffers and one to four registers).

The ECO rounds trim every group towards the median of the registers that
hang on the tree without a gate, read in a session that holds every mode
and corner (2.655 ns in round one, against 2.389 ns for the median of all
registers in the project's check), and only add delay. That median sits in
the upper half of the arrivals, so the trim pushes groups up and never
reaches registers that share a driver with other tree cells.

The trim stage (commits e068513 and 2b53bc8)
--------------------------------------------

``5_7_trim`` runs after the fourth ECO round, in two sessions:

- ``flow/clock_trim_plan.tcl`` times the functional mode alone at the
  slow corner on the round's SPEF, groups the sinks of clk by the cell
  that drives their net, sets the top at the latest group that has no
  delay buffer of an earlier trim ahead of it, takes out such delay
  buffers from groups that end past the top (as long as their earliest
  sink stays inside the target), and plans delay buffers for every group
  whose earliest sink lies more than 0.50 ns under the top: ahead of the
  driver, or ahead of the group's sinks alone where the driver feeds other
  tree cells, and never past the top. SRAM clock pins keep 0.05 ns of
  their planned lead. It also plans a buffer, of the driver's size and
  halfway to the pins, for each net of pix_clk and jtag_tck whose clock
  pins stand over 0.18 ns of slew at the slow corner.
- ``flow/clock_trim.tcl`` carries out the plan, repairs setup and hold in
  every mode and corner on the round's SPEFs, and routes the changes.

Trial on b19's ``5_5_eco`` (before the slew split existed), in a folder
of its own: 2 delay buffers removed, 26 groups delayed by one buffer each,
0 router markers, then the project's clock check on the trial's own
extraction: skew 0.533 ns (registers 2.232 to 2.731 ns, SRAM clock pins
from 2.198 ns), 1 passed. A one-mode session then read setup -0.053 ns
(func, slow corner) on ``u_scorer.thr_value[12][8]``, which the trim's
repair had not seen since its new nets have no wire in its session. So the
drive repair stage now repairs setup and hold once more on the trim's
extracted wires (commit 807de93).

The drive repair stage, run on the trial's output, showed two faults
that no earlier run had reached, each fixed before b20's drive stage: it
looked up violating pins by the timer's names, which the database stores
with escaped brackets, and stopped on ``u_tmpl.ser[17]`` (commit
ea675e5); and it buffered a net again through the new net of its first
buffer when the net had several violating pins, which chained eight
buffers on one net (commit 58c5a3a).

In b20, on ``5_7_eco``:

.. code-block:: text

   clk before the trim: 1696 groups, sinks from 2.148 to 2.791 ns, skew 0.644 ns
   Trim plan: top 2.735 ns, target 0.500 ns, 2 delay buffers to remove, 27 groups to delay, 0 short
   Clock nets to split: 4   (pix_clk, u_capture data_q[0..3], data_q[5], packer[25]; up to 0.528 ns)

   5_7_trim report
   before, extracted (5_7_eco)
   func_slow      wns   -0.019 tns     -0.019 hold    0.114
   func_fast      wns    3.746 tns      0.000 hold    0.051
   delay buffers removed 2
   delay buffers inserted 27
   groups short of the target 0
   clock nets split 4
   cells changed 68
   nets routed again 148
   router markers 0
   antenna violations 0
   standard cells 93256

On ``5_7_trim``'s own extraction: the project's clock check read skew
0.537 ns, insertion 2.735 ns (registers 2.237 to 2.735 ns, SRAM clock pins
2.198 to 2.505 ns); a typical-corner session found no clock pin of any
clock over 150 ps of slew (10,730 pins).

Drive repair (``5_8_drive``), on the trim's extracted wires:

.. code-block:: text

   before, extracted (5_7_trim)
   func_slow      wns   -0.028 tns     -0.051 hold    0.125
   func_fast      wns    3.746 tns      0.000 hold    0.048
   func_typ       wns    3.136 tns      0.000 hold    0.090
   pins over their slew or load limit 19
   drivers buffered 8
   cells changed 39
   nets routed again 75
   router markers 0
   antenna violations 0
   standard cells 93270
   hold cell area um2 14838 (0.98%)

Final report (``6_final``, the flow's own timing of every mode and corner
on the final SPEFs):

.. code-block:: text

   func_slow      wns    0.031 tns      0.000 hold    0.125
   func_fast      wns    3.747 tns      0.000 hold    0.050
   func_typ       wns    3.168 tns      0.000 hold    0.090
   capture_slow   wns    0.031 tns      0.000 hold    0.125
   bist_slow      wns    0.031 tns      0.000 hold    0.125
   shift_slow     wns   20.027 tns      0.000 hold    0.125
   clk       sinks  10350 insertion  2.735 skew  0.537
   pix_clk   sinks    264 insertion  1.945 skew  0.463
   jtag_tck  sinks    135 insertion  0.931 skew  0.047
   standard cells 116760 (with decap)
   hold cell area um2 14838 (0.87% of all cells with decap)

The whole sign-off
------------------

``make signoff`` on commit 58c5a3a, 2026-12-23 02:27 to 03:56, signoff
1.6d, ``-j 8``. Its lines:

.. code-block:: text

   PASS  lock design size structure bench placement antenna grid equiv
         coverage macros crossings parasitics electrical slack corners
         exceptions constrained sdc gatesim power ir mutants rtl lvs drc goals
   FAIL  clocks       38 of 39 items passed, 1472 s
         fail pending/*: nothing fails under the pending row fieldfare:clocks: remove the row
   OPEN  routing      4 of 5 items passed, 1564 s
         fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 430.000 100.000 um, ... [open: tool: ...]
   PASS  lvs          21 of 21 items passed, 3687 s
   PASS  drc          3 of 3 items passed, 4971 s
   SIGNOFF FAIL fieldfare (not signed off): 27 passed; failed: clocks; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record

   clocks items: clock-pin slew at the typical corner 118.78 ps (at most 150),
         0 of 10720 pins over; port-register skew of clk 0.213 ns (at most 0.5)
   figures: setup_slack_ns 0.026772 (func, capture, bist, slow), hold_slack_ns
         0.042733 (fast), power_mw 59.408, ir_drop_pct 0.333 (VDD; VSS 0.233),
         drc_violations 0, router_violations 0, utilisation_pct 52.72,
         placed_cells 93270, die 3114.72 um square, core 2388.96 um square,
         clock_skew_ns 1.021, clock_slew_ps 118.785

The clocks check failed on the pending row alone: the rows for the clock
tree (``fieldfare:clocks``, run b16's 18 slow clock pins) and for the
project's clock skew (``project:clock_skew``, b16's 0.969 ns) no longer
had anything to cover, and were removed after the run. The sign-off's
``clock_skew_ns`` figure (1.021 ns) is not one of its limits; what it
spans was not looked into. ``signoff run --only clocks`` then ran on the
same database with the new pending list: ``PASS clocks 38 of 38 items
passed, 624 s`` (``SIGNOFF PARTIAL``, as every ``--only`` run).

The project's checks in the same run (``scripts/signoff.sh``), 16 passed,
each selftest failing on its bad input as it must:

.. code-block:: text

   xprop: 2804 samples of 14 output pins, 0 pins ever unknown
   scan: 8 chains of 1322 to 1323 flops give back every bit shifted in
   bist: done in 5132 core cycles (limit 10000) with all SRAMs passing
   utilization 52.72%, target 53% within 2 points
   clk: registers 2.237 to 2.735 ns, median 2.391; SRAM clock pins 2.198 to 2.506 ns
        insertion 2.735 ns (limit 3.50), skew 0.537 ns (limit 0.60)
   hold cells: 910 cells, 14838 of 1490776 um2, 1.00% (limit 8%)
   chains: longest 1323, shortest 1322, 0.08% apart; 6 lockup latches
   layers: 44 signal port shapes above Metal5, each on a bond pad of its net
   IR: VDD worst 9.30 mV (0.775%), VSS 5.98 mV (0.498%) at 157.0 mW, self-test activity

What follows
------------

- A whole sign-off with the new pending list, which should leave only
  the routing tool row open.
- The trim's session setup repeats the ECO round's (the duplicates
  listing pairs ``flow/clock_trim.tcl`` with ``flow/eco.tcl``); one
  procedure for both would change the ECO rounds' inputs and was left for
  a run that rebuilds them.
- The ECO rounds' own clock trim still aims at the median of the ungated
  registers; the trim stage now corrects it after the last round.
