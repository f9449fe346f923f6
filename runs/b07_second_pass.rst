Second pass, to detailed routing
================================

Stages: ``make clock-eco`` from an empty build folder on commit 576fc03
(the one-hot template read select, the tree fixes of commit 880adc5, the
clock ECO stage), 8 threads to placement and 6 after it. The clock ECO
picked up the SRAM radius of commit d23d17f. The run was paused for 25
minutes during detailed routing while the CI run of commit 1660429 used the
cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - b05
     - b07
   * - Placed cells
     - 84,655
     - 83,067
   * - Setup WNS after placement, func slow (ns)
     - -0.158
     - -0.002
   * - Setup WNS after the tree and repair (ns)
     - -0.371
     - -0.016
   * - clk skew after balancing, placement estimate (ns)
     - 0.728
     - 0.696
   * - Clock nets over the fanout limit after the tree
     - 24
     - 0
   * - Hold cells after repair
     - 1.71%
     - 0.47%
   * - Global route: overflow, setup WNS after repair (ns)
     - 0, -0.016
     - 0, -0.002
   * - Global route: clk skew (ns)
     - 1.282
     - 1.023
   * - Before detailed routing: setup WNS / TNS func slow (ns)
     - -0.647 / -67.794
     - -0.491 / -1.369
   * - Before detailed routing: hold WNS fast (ns)
     - -0.271
     - -0.125
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Cells and hold cells after routing
     - 94,565, 2.03%
     - 92,306, 1.16%

The tree stage split one crowded net (2 buffers) and left no clock net over
the fanout limit of 8. ``test_mode`` now reaches its loads through a buffer
tree.

On the extracted routed wires the ungated clk registers arrive from
2.444 ns to 3.102 ns after the pad (median 2.612 ns), a spread of 0.658 ns
against 0.775 ns in b05. The clock ECO stage moved 82 of 1,076 groups and
was still routing the changed nets when this record was written. Not yet
run on this pass: the rest of the clock ECO, finishing, the GDS and the
sign-off. The hold miss of -0.125 ns at the fast corner before detailed
routing is not yet located, and capture mode read 0.9 ns worse than func
before that repair, as it did in b05.
