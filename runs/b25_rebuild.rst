Rebuild after the self-test and frame accounting mends (run b25)
================================================================

Run b25 is ``make gds`` from an empty build folder, 12 threads, on commit
fdcbca7 up to the second ECO round and on commit 2ca2bce from the SRAM
output stage on, then ``make signoff`` on commit 2ca2bce, whose
stage inputs are those of 2ca2bce. The commits between change only the
bench, documents, generated hand-off files, ``signoff/pending``, the
crossing entry of the sign-off configuration and the stages after the
second ECO round, so make rebuilt only those.

What changed since run b22
--------------------------

- RTL (fdcbca7). The TAP clears its stale mark on the previous self-test
  results when it sees the acknowledge of its own request, not when it
  samples ``done`` low, which a stopped ``jtag_tck`` never does.
  ``mbist_ctrl`` acknowledges a request that starts a run one ``clk``
  cycle after ``bist_done`` falls, so that the TAP sees ``done`` low no
  later than the acknowledge. ``pix_capture`` decides a completing frame
  on the run flag's next value, which is what ``search_ctrl`` reads with
  that completion, so a frame that completes as a run starts is
  discarded and counted.
- Constraints. ``jtag_tdo``'s 45 ns output delay counts back from the
  rising ``jtag_tck`` edge that captures it, so the path has 5 ns from
  the falling edge instead of 55 ns.
- Flow. The mapping is release 1.0's (``release10``) and placement
  repairs once with no margin, as in b22; the area mapping of the
  release 1.1 trials stays in ``flow/settings.tcl`` by name.
- Sign-off configuration. Power and static drop are taken over the
  workload run's search, from ``search_start_ns`` to ``search_end_ns``.

Stage minutes
-------------

From the start of ``make gds`` on fdcbca7 (01:40:37) to the end of its
stream-out (03:59:37): 2 hours 19 minutes, of which the stages' own
seconds sum to 130 minutes; the rest is the kit copies and the stamps.
This machine ran every stage faster than b22's session did (3 hours 54
minutes on the same stages), most of all the clock tree, the clock trim
and the second ECO round. That pass's finishing and stream-out were
replaced by those after the SRAM output stage (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - b25
     - b22
   * - Synthesis to floorplan and grid
     - 1.7
     - 2.5
   * - Global placement
     - 5.2
     - 9.7
   * - Placement repair, scan enable tree, detailed placement
     - 4.2
     - 3.8
   * - Chain stitching
     - 1.2
     - 2.7
   * - Clock tree
     - 16.1
     - 26.3
   * - Hold repair
     - 9.9
     - 17.1
   * - Global route
     - 10.2
     - 19.7
   * - Repair on global routes
     - 8.0
     - 12.0
   * - Detailed route
     - 15.2
     - 25.0
   * - Clock trim (plan and stage)
     - 13.2
     - 21.1
   * - ECO round 1
     - 10.7
     - 18.9
   * - ECO round 2 with antennas
     - 15.5
     - 38.5
   * - Extractions
     - 2.0
     - 2.4
   * - Finishing and final report
     - 6.3
     - 12.2
   * - Stream-out
     - 10.3
     - 22.2

Figures
-------

Placement (``reports/placement.txt``): 84,066 cells, worst setup
-0.162 ns and TNS -4.688 ns on ideal clocks, against b22's -0.031 ns. The
worst paths end at the scorer's ``thr_value`` registers, as in b22; the
RTL change touches no path there, so the difference is global placement's
response to a netlist that changed by a few cells. The repair on global
routes met every core path (the ``jtag_tdo`` path aside):

.. code-block:: text

   after setup, hold and antenna repair, global routes
   func_slow      wns   -0.706 tns     -0.706 hold   -0.088
   capture_slow   wns   -0.706 tns     -0.706 hold   -0.088

The single failing endpoint at every stage from the clock tree on is
``jtag_tdo``. Global-route overflow 0, router markers 0 in every routing
stage. The trim read clk sinks from 2.184 to 2.910 ns (0.726 ns) and
delayed 919 groups with 978 buffers. The flow's final report:

.. code-block:: text

   func_slow      wns   -0.211 tns     -0.211 hold    0.140
   func_fast      wns    2.746 tns      0.000 hold    0.051
   func_typ       wns    1.789 tns      0.000 hold    0.107
   clk       sinks  10401 insertion  2.855 skew  0.446
   standard cells 120239
   cell area um2 1769087
   hold cell area um2 30068 (1.70%)

Its worst core path is ``score_template_variance[33]`` at +0.336 ns
(b22 +0.170). Routed without decap and filler: 96,445 cells, 1,566,201
um2 (b22 95,699 and 1,562,042).

The jtag_tdo path
-----------------

A session of the final database with one corner loaded, the functional
constraints and the slow SPEF (``report_checks -to jtag_tdo``):

.. code-block:: text

   50.000   clock jtag_tck' (rise edge)
    0.246   50.246 v jtag_tck (in)
    0.930   51.176 v u_pad_jtag_tck.u_cell/p2c (sg13g2_IOPadIn)
    0.258   51.434 v clkbuf_0_jtag_tck_core/X (sg13g2_buf_16)
    0.223   51.656 v clock_split_940854/X (sg13g2_buf_8)
    0.181   51.838 v clkbuf_5_10__f_jtag_tck_core/X (sg13g2_buf_16)
    0.049   51.887 ^ _253051_/Y (sg13g2_inv_1)
    0.388   52.275 ^ u_core.u_tap.jtag_tdo$_DFF_NN0_/Q (sg13g2_sdfrbpq_2)
    0.154   52.429 ^ rebuffer41106/X (sg13g2_buf_16)
    3.586   56.015 ^ u_pad_jtag_tdo.u_cell/pad (sg13g2_IOPadOut16mA)
           54.750   data required time
           -1.265   slack (VIOLATED)

The board's driver into the ``jtag_tck`` pad, the input pad and the
output pad into 5 pF take 4.76 ns of the 4.75 ns that the 45 ns output
delay and the 0.25 ns uncertainty leave, so no placement or tree can meet
the budget with these pads. The flow's multi-corner sessions read the
same path at -0.211 ns; the cause of that difference was not looked into.
The sign-off reads the same path at -1.2603 ns (items
``output_setup/MODE/slow_1p08V_125C``, every mode) and at +1.080 ns typical
and +2.231 ns fast.

A first sign-off and the SRAM output stage
-------------------------------------------

A first ``make signoff`` on commit 32ddba6, on the database of the two ECO
rounds, was stopped after 13 minutes, once three checks had failed:

.. code-block:: text

   FAIL  crossings    15 of 20 items passed
     unlisted/func: u_core.u_tap.results_stale (jtag_tck) to
       u_core.u_mbist.u_request_sync.stage1_q (clk)
   FAIL  electrical   33 of 37 items passed
     capacitance/func/slow_1p08V_125C: 1 pins over; worst
       u_core.u_tmpl4.u_sram.u_macro/A_DOUT[15] 70.59 fF (at most 64)
   FAIL  slack        74 of 82 items passed
     output_setup/func/slow_1p08V_125C: -1.2603 ns,
       u_core.u_tap.jtag_tdo$_DFF_NN0_/Q to jtag_tdo

- Crossings. The TAP's ``bist_request`` and ``results_stale`` are now set
  by the request and cleared by its acknowledge alike, so synthesis merges
  the two registers and keeps the name ``results_stale``. The crossing
  entry names that register (commit 9f586b1); ``signoff run --only
  crossings`` on the same netlist then passed.
- Slack. The ``jtag_tdo`` miss appears under the items
  ``output_setup/MODE/CORNER``, not ``setup``; the pending rows were
  renamed.
- Electrical. ``u_tmpl4``'s ``dout_q[15]`` register was placed 200 um
  from its SRAM pin, and the second ECO round rerouted the net to 66 fF
  of wire. A third ECO round (commit 9f586b1, 15 minutes) changed 29
  cells and left the net at 70.0 fF: ``repair_design`` does not buffer a
  net that a macro drives. Commit 2ca2bce replaces that round with a stage
  (``flow/sram_outputs.tcl``) that buffers, at the pin, each SRAM output
  over its 64 fF limit less 10% on the second round's extracted wires. It
  buffered two: ``u_tmpl4`` ``A_DOUT[15]`` (70.0 fF) and ``u_tmpl6``
  ``A_DOUT[4]`` (62.8 fF).

From the SRAM output stage on, the run took 20 minutes (stage 4.7,
finishing 4.4, final report 1.9, stream-out 8.8). The final report equals
the second round's but for the two buffers: setup -0.211 ns on ``jtag_tdo``
alone, register paths +0.336 ns, hold +0.051 ns, clk insertion 2.855 ns and
skew 0.446 ns, 96,447 cells and 1,566,230 um2 without decap and filler.
The stages that built the final database sum to 2 hours 13 minutes.

Sign-off
--------

``make signoff`` on 2ca2bce, 05:06:02 to 05:57:51 (52 minutes, the views
and the project's checks beside the sign-off command):

.. code-block:: text

   OPEN  slack        74 of 78 items passed
   OPEN  routing      4 of 5 items passed
   SIGNOFF OPEN fieldfare (not signed off): 27 passed; open: routing, slack;
     not applicable: frozen, rebuilt, levels, faults, record
   signoff: 19 passed, 1 failed    (the failure is the verdict's not being PASS)

.. list-table::
   :header-rows: 1

   * - Figure
     - b25
     - b22
   * - Register setup, slow (func, capture, bist)
     - +0.318 ns
     - +0.173 ns
   * - Register setup, typical / fast
     - +3.359 / +3.828 ns
     - +3.120 / +3.882 ns
   * - Shift setup, slow
     - +19.380 ns
     - +20.657 ns
   * - ``jtag_tdo``, slow / typical / fast
     - -1.260 / +1.080 / +2.231 ns (against the rising edge)
     - met (against the falling edge)
   * - Hold, slow / typical / fast
     - +0.128 / +0.107 / +0.050 ns
     - +0.099 / +0.070 / +0.047 ns
   * - clk insertion and skew (project check)
     - 2.856 and 0.446 ns
     - 2.919 and 0.514 ns
   * - Hold cells
     - 1.94% (1,842)
     - 1.04% (983)
   * - Utilization
     - 53.74%
     - 53.67%
   * - Cells, sign-off size / routed without decap and filler
     - 72,065 / 96,447
     - 72,044 / 95,699
   * - Wire length
     - 6,398,446 um
     - 6,429,890 um
   * - Power, and static drop VDD / VSS at it
     - 84.7 mW over the search: 0.45% / 0.32%
     - 64.4 mW over the whole run: 0.37% / 0.26%
   * - Self-test activity (project check)
     - 163 mW: 0.814% / 0.503%
     - 162 mW: 0.796% / 0.509%
   * - Self-test on the final netlist
     - 5,132 cycles, all pass; stuck bit: SRAM 5 at 123
     - the same

Coverage 99.66% of lines and 99.05% of branches, mutants 26 of 30 and 20
of 20 (survivors 11, 14, 16 and 29, as before). DRC 0 markers, LVS 21 of
21. The power now counts only the search of the workload run (718,292 to
937,037 ns of 955,656 ns), as the requirements' sustained correlation
workload asks; 1.25 times it would drop 0.56% and 0.40%. The hold-cell
share nearly doubled against b22, with the same flow; the cause was not
looked into.

Not done in this run: ``signoff run --release`` (release 1.0 stays the
release), ``make signoff`` from an empty build folder on a single commit
(the stages ran on fdcbca7 and, from the SRAM output stage, on 2ca2bce),
and the retrial of the routing tool row beyond this whole run, which
gave the same top-layer result as every run since b09.
