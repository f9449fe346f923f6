Rebuild after the self-test and frame accounting mends (run b25)
================================================================

Run b25 is ``make gds`` on commit fdcbca7 from an empty build folder, 12
threads, then ``make signoff`` on commit 32ddba6, whose stage inputs from
synthesis to the GDS are those of fdcbca7 (the later commits change only
the bench, documents, the chain files, the pin list and
``signoff/pending``), so make rebuilt no stage and went straight to the
sign-off. No stage was restarted or copied.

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

From the start of ``make gds`` (01:40:37) to the end of the stream-out
(03:59:37): 2 hours 19 minutes, of which the stages' own seconds sum to
130 minutes; the rest is the kit copies and the stamps. This machine ran
every stage faster than b22's (3 hours 54 minutes on the same stages),
most of all the clock tree, the clock trim and the second ECO round.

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
@SIGNOFF_TDO@

Sign-off
--------

@SIGNOFF@
