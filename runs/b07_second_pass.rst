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
against 0.775 ns in b05.

Clock ECO and finishing
-----------------------

The clock ECO stage ended after the record above was first written. Its
moves made the tree worse, so the flow now leaves it out (``make clock-eco``
still runs it as a trial). Finishing and the final report were run on its
database by their scripts:

.. code-block:: text

   before, extracted
   default        wns   -2.015 tns    -34.453 hold    0.055
   clk       sinks  10342 insertion  3.118 skew  0.817 earliest u_core.u_roi0.u_sram.u_macro/A_CLK
   clock groups moved 82
   final, extracted
   func_slow      wns   -1.922 tns    -35.537 hold   -0.616
   func_fast      wns    3.791 tns      0.000 hold   -0.351
   clk       sinks  10342 insertion  3.368 skew  1.136 earliest u_core.u_tmpl4.dout_q[61]$_DFF_P_/CLK

The 82 moves rest on a wire estimate of 0.4 ps/um from the driver's place,
and the routed result misses it by up to 0.3 ns either way, so hold at the
SRAM BIST inputs fell to -0.616 ns.

Slack after routing. The two worst setup paths, template read data
(-1.922 ns) and the scorer's multiplier (-1.888 ns), run through weak
drivers on long nets: ``tmpl_hit_d2[3]`` (sdfrbpq_1) drives 0.303 pF with a
slew of 1.90 ns, and a buf_2 drives 0.568 pF. Those nets carried 0.285 and
0.340 pF on their global routes, and 1.7 times the wire capacitance after
detailed routing on the worst of them, although over a sample of 892 nets
the extracted wire capacitance is 0.86 times the global-route estimate. No
stage after global routing had repaired on extracted wires.

Clock skew. The routed clk sinks before the ECO spread as follows.

.. list-table::
   :header-rows: 1

   * - Share of 10,332 sinks
     - Arrival (ns)
   * - earliest (u_roi0 SRAM clock)
     - 2.302
   * - 1%
     - 2.556
   * - 50%
     - 2.668
   * - 90%
     - 2.793
   * - 95%
     - 3.002
   * - latest
     - 3.118

The late 5% are two clock gates' registers. The gate of row buffer 1
(448 registers) takes its clock at 2.080 ns, 0.35 ns after the gate of row
buffer 0, and its registers arrive from 2.953 to 3.118 ns. The template
shift gate (64 registers) reaches 2.957 ns. Every tree net with spare
fanout within 300 um of either gate was later than the gate needs.

What followed: a timing ECO stage (``flow/eco.tcl``) that repairs slew,
capacitance, setup and hold on the extracted wires of the routed database
and routes the changed nets again, and before that brings forward the clock
gates whose registers lie more than 0.15 ns past the median, to tree nets
within 450 um; margins of 20% on slew and capacitance in the repair at
global route and before detailed routing.

Timing ECO trial
----------------

The timing ECO stage, finishing with decap cells and the stream-out of
commit a5232ad were then run by their scripts on b07's routed database
(6 cores), in place of the clock ECO:

.. code-block:: text

   clock gates moved 2
   cells changed 233
   nets routed again 452
   router markers 0
   antenna rounds 2
   antenna violations 0

.. list-table::
   :header-rows: 1

   * - Extracted, slow corner
     - Routed
     - After the ECO
   * - Setup WNS / TNS, func (ns)
     - -2.015 / -34.453
     - -0.271 / -0.650
   * - Setup WNS / TNS, capture (ns)
     - -2.015 / -34.453
     - -0.282 / -1.699
   * - Hold WNS, fast corner (ns)
     - -0.083
     - 0.046
   * - clk insertion / skew (ns)
     - 3.118 / 0.817
     - 3.091 / 0.791
   * - clk sinks at the 95th percentile (ns)
     - 3.002
     - 2.802

The repair found 117 slew, 81 capacitance and 11 fanout misses on the
extracted wires, resized 48 cells and added 31 buffers, then 19 hold
buffers. The worst setup paths left are the scorer multiplier's product
bits (-0.271 ns). The gate moves removed the late tail of row buffer 1;
the skew is now set by the SRAM clock pins of u_roi0, u_roi1 and u_tmpl5
(2.300 to 2.369 ns) against the output registers of u_tmpl3's collar
(3.091 ns). Finishing placed 184,585 fill and decap cells and its routing
pass found no violation to repair. Activ came to 35.35% of the die and
GatPoly to 15.38% (own count over the GDS, against 35% and 15%); Metal2
in the centre band stayed under 25% (21.5 to 23.1% on b05's layout with
the new fill).

A trial of the same stage that also moved late leaf buffers (26 moves of
up to 450 um) gave no better estimate in the session and was not routed.
