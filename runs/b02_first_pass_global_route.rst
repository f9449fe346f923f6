First pass to global routing
============================

Stage: chain stitching, clock trees, hold repair, spare cells and global
routing with ``flow/backend.mk`` (``scan-stitch``, ``cts``,
``global-route``), on the placed database of run r09 (RTL of commit
c1b9d2f), 6 threads. Detailed routing was started on the result and had
not finished when the session ended, so there is no routed database, GDS
or full sign-off run yet.

Chains. Eight chains were stitched in placement order, 1,321 or 1,322
flops each (0.08% apart), with 136 flops held off the chains (the TAP, the
falling-edge TDO register and the synchronizers' first stages)::

   chain lengths        1321 1322 1322 1322 1321 1322 1322 1322
   lockup latches       5
     scan_lockup_3 clk to pix_clk

Clock trees. The first tree missed both clock targets for ``clk``. A
balancing step after the tree brought insertion inside 3.5 ns and skew to
0.73 ns, still over the 0.6 ns target. Global routing's estimates then
moved the figures again::

   stage               clk insertion   clk skew   pix_clk skew
   after the tree      3.925 ns        1.713 ns   0.677 ns
   after balancing     3.323 ns        0.728 ns   0.677 ns
   after global route  3.039 ns        1.193 ns   0.759 ns

The earliest sinks are SRAM clock pins (``u_tmpl1``, ``u_tmpl6``), so the
spread is set by the macro branches, which the next run has to balance
against the register tree with the planned SRAM lead.

Hold. Repair at the fast corner with every mode loaded as a scene (record
b01) took hold from -0.576 ns to +0.050 ns with 25,340 um2 of hold cells,
1.7% of cell area against the limit of 8%.

Global routing. No overflow. Setup read -5.79 ns right after global
routing, from the routed wire estimates of long nets, and -0.037 ns after
one round of repair::

   after global routing    wns -5.790  tns -308.755  hold -0.156
   after repair            wns -0.037  tns   -0.037  hold -0.156

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Cell area (um2)
     - WNS func slow (ns)
   * - placed (r09)
     - 84,655
     - 1,357,944
     - -0.158
   * - tree, setup repair
     - 88,142
     - 1,452,861
     - -0.371
   * - hold repair
     - 89,694
     - 1,478,201
     - -0.370
   * - global route, repair
     - 90,564
     - 1,492,001
     - -0.037

Not checked in this run: the lockup latches in the ``pix_clk`` to ``clk``
direction (the report lists only ``clk`` to ``pix_clk`` steps), shift-mode
hold across the tree branches after routing, antenna repair, fill, the
seal ring and every deck.
