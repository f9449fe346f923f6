Regional clock tree balanced on global routes (runs b17 and b18)
================================================================

Run b17 took run b16's placed and stitched database (stamps matched up to
``4_1_scan``) through the clock tree, hold and global routing stages of
commit 90a694d, then started ``make gds``. Run b18 rebuilt the same commit
from an empty build folder up to ``5_1_grt`` on another machine, 8 threads,
and gave the same figures at global routing.

What the stages do
------------------

- clk from the south-west pad runs up a trunk in the west corridor to
  three region roots (north, centre, south). Each clock gate with more
  than 64 registers is a branch rooted at its registers' centroid, fed
  from the trunk; the centre band's gates share one tree; each SRAM's
  ``A_CLK`` and ``A_BIST_CLK`` share one buffer with the planned lead of
  0.2 ns.
- A clock gate whose registers lie on both sides of a template SRAM strip
  is copied, one copy per region, on the same enable and clock (the SRAM
  cells block Metal1 to Metal4 and Metal5 runs east-west, so no tree wire
  crosses a strip north-south). ``g_buffer[1]`` got a north copy
  (34 registers) and the template serialiser's gate a south copy
  (14 registers). A hand-made copy on run b16's final database passed the
  sign-off's ``equiv``, ``structure`` and ``crossings`` checks in a
  run of ``signoff run --only`` of its own.
- The tree is measured on a full global route (``measure_on_routes`` in
  ``flow/backend_procs.tcl``), not on placement estimates, after each
  balancing pass, in the hold stage and at the end of the tree stage.

Figures (flow reports of ``4_2_cts`` and ``5_1_grt``, b17 and b18 alike)
------------------------------------------------------------------------

.. code-block:: text

   4_2_cts, on global routes
   clk       sinks  10350 insertion  2.619 skew  0.435
   pix_clk   sinks    264 insertion  1.873 skew  0.396
   jtag_tck  sinks    135 insertion  1.215 skew  0.081
   5_1_grt
   overflow 0
   after global routing
   default        wns   -2.498 tns    -89.340 hold   -0.169
   after repair
   default        wns    0.002 tns      0.000 hold   -0.246
   clk       sinks  10350 insertion  2.610 skew  0.422
   pix_clk   sinks    264 insertion  1.863 skew  0.399
   jtag_tck  sinks    135 insertion  1.215 skew  0.081
   standard cells 91743
   hold cell area um2 3919 (0.26%)

Against run b16 (the tree of run b09, 0.969 ns skew in the sign-off's
project check on extracted wires) the skew at global routing is within
the 0.6 ns limit. A separate timing session on b17's ``5_1_grt`` database
(a fresh global route, all sinks) read insertion 2.566 ns, skew 0.376 ns,
registers 2.195 to 2.566 ns and SRAM clock pins 2.190 to 2.287 ns, and a
worst clock-pin slew of 0.113 ns at the slow corner. These are global
route estimates; no extracted or signed-off figure exists for this tree.

Stage times of b18 (8 threads): synthesis 136 s, global placement 533 s,
tree 1,464 s, hold 1,258 s, global routing 540 s.

Detailed routing failed
-----------------------

b17's ``5_2_route`` stopped in ``detailed_route`` with

.. code-block:: text

   [ERROR DRT-0222] Pin clkbuf_1_1__f_clock_root_net_centre38585/X is not
   visited by any guide.

and the same for ``clkbuf_1_0__f_...``: two buffers that the tree tool put
on the centre region's root net. Their output nets had no global route
over their pins when the router started. ``flow/route.tcl`` repairs
design, setup and hold, and legalizes, inside an incremental global
route before the router runs; which of these steps left the two nets
without routes was not found in this session, and no change was made.

What follows
------------

- Read the guides of the two nets in ``5_1_grt.odb`` and after each
  repair step of ``flow/route.tcl``; route them again (or run a full
  global route) before ``detailed_route``.
- Then detailed routing, the ECO rounds (which now trim the tree each
  round), the drive repair, finishing, the stream-out and a whole
  sign-off; ``signoff/pending`` changes only after that sign-off.
