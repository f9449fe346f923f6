First full pass to GDS
======================

Stages: synthesis to detailed placement (``make place``), then
``scan-stitch``, ``cts``, ``route`` and the finishing stages, from an empty
build folder on the RTL and flow of commit 27fb86e, 8 threads to placement
and 6 after it. The finishing stage, its timing report and the stream-out
were run by their scripts (``flow/finish.tcl``, ``flow/final_report.tcl``,
``flow/gds.py`` of commit 70a609b) rather than by make, because a bench
change in ``design.json`` had marked synthesis out of date (fixed in
b3f2402). The sign-off run on this database is recorded in
``b06_signoff_first_pass.rst``.

Placement and the clock tree repeat run r09 and record b02 exactly
(84,655 placed cells, WNS -0.158 ns; 88,142 cells after the tree, clk skew
0.728 ns after balancing).

Global routing. The SRAM antenna diodes now go in before routing. Routing
had no overflow, and repair took setup from -5.391 ns to -0.016 ns::

   overflow 0
   diodes at the SRAM pins 2702
   after global routing    wns -5.391  tns -297.462  hold -0.116
   after repair            wns -0.016  tns   -0.016  hold -0.116

The resizer counts each diode as a load, so ``repair_design`` found 247
fanout violations and inserted 554 buffers, as record b03 had warned.

Detailed routing. Slew repair added 166 buffers, hold repair treated 351
endpoints, and antenna repair added 316 diodes over two rounds. The router
ended with no violations, in 7,876 s::

   after setup and hold repair, global routes
   func_slow      wns   -0.647 tns    -67.794 hold    0.017
   func_fast      wns    3.878 tns      0.000 hold   -0.271
   router markers 0
   antenna rounds 2
   antenna violations 0

Final timing on the extracted SPEF (flow's own report)::

   func_slow      wns   -1.924 tns    -53.739 hold    0.119
   func_fast      wns    3.766 tns      0.000 hold   -0.101
   clk       sinks  10335 insertion  2.658 skew  0.968
   standard cells 94565
   cell area um2 1520306
   hold cell area um2 30856 (2.03%)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS func slow (ns)
     - Hold WNS fast (ns)
     - clk skew (ns)
     - Cells
   * - Global route, after repair
     - -0.016
     - -0.116
     - 1.282
     - 93,691
   * - Detailed route, before routing
     - -0.647
     - -0.271
     -
     - 94,565
   * - Final, extracted
     - -1.924
     - -0.101
     - 0.968
     - 94,565

Diagnosis. The five worst setup endpoints are ``tmpl_rd_data`` bits. Their
path starts at the single ``tmpl_select_d2`` register, which fans out to
the read multiplexer inputs of eight SRAMs in two strips, and ends in one
register. Hold misses at the fast corner are all ``u_roi0`` ``A_DIN`` pins
(SRAM input hold, review finding R10), by up to 0.101 ns. The clk skew of
0.968 ns is set by SRAM clock pins (``u_tmpl6`` earliest at 1.676 ns after
the pad) and a late tail of leaf buffers far from their parents.

What follows. Commit 576fc03 makes the template select one-hot per SRAM
before an OR tree. The tree stage (commit 880adc5) splits tree nets over
the fanout limit, moves clock pins only to nets with room, places buffers
every 200 um and buffers ``test_mode``. A clock ECO on the routed database
(commit 4099063, trial in record b04) follows detailed routing. The next
pass runs all of these from synthesis.
