Clock tree trial: regions, a west trunk and gate subtrees
=========================================================

Run b15 took run b12's placed and stitched database (``4_1_scan.odb``,
byte for byte the same when rebuilt) through a new clock tree stage, 4
threads, and judged it at the tree stage on placement estimates and then
at global route. No detailed routing was run. The scripts stand on branch
``clock-trial`` (commits 5205b64, 84d8a46 and bce092e), not on main, since
the skew at global route is still over the target.

Cause
-----

Read on b12's tree stage, the clk tree missed for four reasons:

- Repeaters every 200 um put 12 to 13 buf_16 stages of about 0.13 ns
  between the core centre and a register, where 500 um of clock wire costs
  about 0.05 ns. The register median was 3.298 ns.
- The row buffer gates of ``u_image`` (448 and 448 registers) and the
  window gate (136) hung on leaves of the tree, so their registers came
  0.42 and 0.33 ns after the median. No tree net within 300 um of them was
  early enough for the balancing to move them to.
- ``u_roi0``'s ``A_BIST_CLK`` hung on another leaf than its ``A_CLK``, and
  the balancing moved ``A_CLK`` alone. ``A_BIST_CLK`` then came 0.22 ns
  before every other sink. Over all sinks the skew was 1.016 ns, where the
  flow's report, which lists one clock pin of each SRAM, read 0.791 ns.
- Leaf nets of the shared tree crossed the template SRAM strips into the
  north and south channels: the slow net of ``u_tmpl2`` ``dout_q[39]``.

Trials
------

Figures at the slow corner from the clk pad, on placement estimates, after
the tree stage's balancing and setup repair (func mode, the mode the stage
times). Skew is over every sink, SRAM clock pins included.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew, all sinks / registers (ns)
     - SRAM clock pins (ns)
     - Worst clock-pin slew (ns)
     - Setup WNS (ns)
   * - b12
     - 3.757
     - 1.016 / 0.644
     - 2.741 to 3.204
     - 0.168
     - -0.052
   * - Repeaters 500 um apart, both SRAM clock pins moved together
       (5205b64)
     - 3.294
     - 0.750 / 0.750
     - 2.565 to 2.666
     - 0.168
     - -0.007
   * - A trunk up the west corridor to three regions, the large gates
       on branches of their own, rooted at their registers' centre (84d8a46)
     - 3.184
     - 0.562 / 0.550
     - 2.622 to 2.859
     - 0.173
     - -0.013
   * - The centre band's gates on their own tree, SRAM and register clock
       buffers, SRAM lead 0.2 ns with up to five delay buffers (bce092e)
     - 3.119
     - 0.381 / 0.362
     - 2.739 to 2.844
     - 0.117
     - +0.016

Two other trials were dropped: moving leaf buffers toward their loads did
not converge (insertion 3.956 ns, skew 1.337 ns), and letting an SRAM take
an early tap without enough delay buffers behind it left ``u_roi0`` 0.6 ns
early. The region roots must be sg13g2_buf_4, outside the tree builder's
buffer list, or the builder skips them (CTS-0105). With bce092e, hold
repair met every mode (+0.050 ns fast) with 1.10% hold cells, and pix_clk
and jtag_tck came out at 2.588 / 0.497 and 1.152 / 0.064 ns.

Global route
------------

``make global-route`` on bce092e gave no overflow, setup -0.003 ns (b12:
-0.404 ns) and 1.07% hold cells, but the clk skew came back: 0.965 ns in
the flow's report, 0.920 ns over all sinks in a session that times the
global routes (registers 0.812 ns, SRAM clock pins 2.103 to 2.592 ns), and
a worst clock-pin slew of 0.850 ns at ``u_tmpl`` ``ser[27]``, whose gate's
subtree crosses the strip of ``u_tmpl4`` and ``u_tmpl5``. The same session
on b12's global route read 3.513 ns, 1.186 ns and 0.635 ns. The regions
gain 0.11 to 0.70 ns from the placement estimate to the global routes, the
north and centre the most and the south, with eight delay buffers, 0.27 ns,
so a balance struck on placement estimates does not hold. Estimating the
clock wires as Metal4 or Metal5 did not match the global routes either.

A last trial balanced the regions on incremental global routes inside the
tree stage, which lined every region up within -0.06 to +0.04 ns of the
median, but the stage then stopped with ``EST-0104`` (inconsistent
parasitics state) after the SRAM moves, twice. It has no hold or global
route figures.

What follows
------------

- Balance on global routes in the tree stage once the EST-0104 stop is
  understood, repair hold on the same routes, and carry the tree through
  detailed routing and extraction, where b12 gained 0.18 ns of skew.
- Split gated subtrees by region (gate clones that share an enable), so
  that no tree net crosses an SRAM strip; the serializer gate is the worst.
- Give the trunk and root nets a non-default rule and fixed layers, so
  that the estimate and the router agree on them.
