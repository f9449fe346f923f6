Modes in placement
==================

Stage: global placement and ``repair_design`` with ``func``, ``capture`` and
``bist`` loaded as three scenes, compared with ``func`` alone, on the full
netlist (72,650 cells after scan replacement).

With the three scenes, timing-driven global placement took 1,537 s against
775 s in ``func`` alone. ``repair_design`` in the three scenes took most of
a 964 s stage and reported::

   [INFO RSZ-0035] Found 110 fanout violations.
   [INFO RSZ-0038] Inserted 3848 buffers in 135 nets.

Tracing each new buffer back to its first driver that is not a new buffer
gave these roots, among others::

   1924 u_pad_scan_en.u_cell/p2c (sg13g2_IOPadIn) net scan_en_core
    991 u_pad_clk.u_cell/p2c (sg13g2_IOPadIn) net clk_core
    124 u_core.u_engine.u_win_stats.u_ring_gate.u_cell/GCLK net ring_clk
     50 u_pad_pix_clk.u_cell/p2c (sg13g2_IOPadIn) net pix_clk_core

Diagnosis. With several scenes loaded, ``repair_design`` treated the clock
nets and the scan enable, which every mode holds at 0, as ordinary data
nets. The clock tree is the tree builder's job, and buffers put on clock
nets before it cannot stay. The same repair with ``func`` alone, on the same
placement, inserted 17 buffers in 26 nets in 32 s.

Fix. Global placement (``flow/gplace.tcl``) and ``repair_design``
(``flow/resize.tcl``, a stage of its own) read ``func`` alone. Only the setup
repair before legalization (``flow/dplace.tcl``) reads the three scenes.

.. list-table::
   :header-rows: 1

   * - Scenes
     - Global placement
     - ``repair_design``
     - Buffers on clock nets
   * - ``func``, ``capture``, ``bist``
     - 1,537 s
     - 3,848 buffers
     - yes
   * - ``func``
     - 775 s
     - 17 buffers, 32 s
     - none
