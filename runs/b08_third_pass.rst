Third pass, from an empty build folder to sign-off
==================================================

Stages: ``make route`` and then ``make signoff`` from an empty build
folder, on commit c2a5cf2 to detailed routing and a5232ad after it (the
later commit adds only the stages after routing), 8 threads. Changes since
b07: synthesis that keeps register names, a core sized for the routed cell
area, 4.8 um between the SRAMs of a strip, bond pads 5 um from their I/O
cells with metal bridges, 20% slew and capacitance margins in the repair at
global route, the timing ECO on the extracted wires in place of the clock
ECO, and decap cells ahead of the fillers.

Two starts failed before this one. With the bond pads apart from their I/O
cells, ``place_bondpad`` neither connected them nor placed the ports
(``GPL-0326 clk toplevel port is not placed``), and once the floorplan made
the connections they were not special, so the tree builder took the clk
bond pad for a sink (``CTS-0011 Clock net "clk" for macros has 1 sinks``)
and the flow lost the clock pad (``no pad for clk``). Both are fixed in the
floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - b08
   * - Floorplan
     - core, die (um square)
     - 2,388.96, 3,114.72
   * - Floorplan
     - utilization at the floorplan, routed estimate
     - 48.4%, 52.8%
   * - Placement
     - cells, setup WNS func slow (ns)
     - 83,895, +0.016
   * - Clock tree
     - clk skew after balancing, placement estimate (ns)
     - 0.791
   * - Hold repair
     - hold cells
     - 0.92%
   * - Global route
     - overflow, setup WNS after repair (ns)
     - 0, -0.404
   * - Detailed route
     - router markers, antenna violations after 3 rounds
     - 0, 0
   * - Detailed route
     - setup WNS func slow before routing (ns)
     - -0.273
   * - Extracted, routed
     - setup WNS / TNS slow, hold WNS fast (ns)
     - -2.521 / -29.874, +0.011
   * - Timing ECO
     - clock gates moved, cells changed, nets routed again
     - 8, 178, 357
   * - Timing ECO
     - router markers, antenna violations
     - 0, 0
   * - Final, extracted
     - setup WNS / TNS slow (ns)
     - -0.231 / -0.634
   * - Final, extracted
     - hold WNS fast (ns)
     - -0.087
   * - Final, extracted
     - clk insertion / skew (ns)
     - 3.212 / 0.885
   * - Final, extracted
     - pix_clk, jtag_tck insertion / skew (ns)
     - 1.905 / 0.391, 0.992 / 0.044
   * - Final
     - cells without fill and decap, hold cells
     - 93,709, 1.37%

Stage times: synthesis 3 minutes, placement 13, chain stitching, tree and
hold repair 12, global routing 10, detailed routing 81, extraction and the
timing ECO 31, finishing 19.

The ECO's repair on the extracted wires met setup in its own session
(+0.001 ns on estimated wires for the changed nets), and the routed result
reads -0.231 ns. Its remaining paths end on the template read data, as in
b07 before the one-hot select, now by 0.23 ns. The hold misses of -0.087 ns
lie on the scan inputs (SCD) of template statistics registers behind the
clock gates of entries 12, 15 and 30, which the ECO did not move; the ECO's
hold repair had met them on its estimated wires (+0.051 ns). The clk skew rose to 0.885 ns, from the SRAM clock pin of
u_roi1 to the latest registers. The final report counts decap and fill
cells among the standard cells (117,234 and 1,726,828 um2).

Sign-off, cut off
-----------------

``make signoff`` ran the sign-off command on this database, and the
machine stopped before the run ended, so its report and the project's
check log were lost. The checks whose results had been printed were:

- pass: lock, design, bench, structure, size, placement, antenna,
  coverage, equiv, crossings, macros, parasitics, corners, exceptions,
  constrained, sdc, gatesim, power;
- fail, on the pending list: electrical (the clock gates' scan-enable
  nets at 3.235 ns against 2.507 ns, loads up to 505 fF, SRAM address and
  enable pins), slack (setup -0.983 ns in func, capture and bist at the
  slow corner from ``u_tmpl3`` ``dout_q[11]`` to ``tmpl_rd_data[11]``,
  51 endpoints, TNS -18.07 ns; hold -0.063 ns at the fast corner on 143
  scan inputs, -0.020 ns at the typical corner) and clocks (18 clock pins
  over 150 ps at the typical corner, the worst 483 ps at ``u_tmpl2``
  ``dout_q[39]``);
- fail, not on the list: grid (no block pin on IOVDD and IOVSS, since the
  supply bond pads were not joined to their nets in the database) and
  routing (44 opens between the I/O cells' pad pins and the bond pad
  ports, whose bridges were drawn only in the GDS).

The drc, lvs, ir, rtl, mutants, goals and record checks had not reported.
The sign-off's setup slack is 0.75 ns worse than the flow's final report
on the same path: the sign-off times the slow corner with the extraction
rules' maximum RC, about 11% above the nominal that the flow's extraction
gave, with 5% derates on cells and nets.

What follows: commit 2a224f6 joins the supply bond pads to their nets and
gives them block pins, and commit b3c2453 draws the bridges in the
database; the next pass scales the extracted wires to the sign-off's
corners in the timing ECO.
