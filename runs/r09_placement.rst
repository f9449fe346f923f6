Placement of the full netlist
=============================

Stage: the whole flow from synthesis to detailed placement with
``make ci-flow``, on the RTL of commit c1b9d2f, 8 threads, at the slow corner
(``slow_1p08V_125C`` for cells, SRAMs and pads) with 5% derates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - ``1_synth``
     - 153
     - 152,101 cells with pads and SRAMs, 79,312 buffers removed next
   * - ``2_1_scan``
     - 14
     - 72,650 standard cells, 10,710 scan flops, 104 clock gates
   * - ``2_2_floorplan``
     - 10
     - core 2,298.24 um square, die 3,024.00 um, 52.3%
   * - ``2_3_pdn``
     - 4
     - ring, straps and SRAM grid
   * - ``3_1_gplace``
     - 840
     - 8,425 tie cells shared down to 1,792
   * - ``3_1_resize``
     - 39
     - ``repair_design`` in ``func``, 17 buffers
   * - ``3_1_scan_tree``
     - 41
     - ``repair_design`` in ``shift``, 1,942 buffers on the scan enable
   * - ``3_2_dplace``
     - 224
     - 84,655 standard cells, 1,357,944 um2, 54.1%
   * - timing, three modes
     - 50
     - see below
   * - landing checks, five sessions
     - about 250
     - layout clean, constraints fail (see the landing checks record)

Cell area after scan replacement is 1,262,184 um2 against the plan's
0.80 mm2, and the standard cells number 72,650 against the 32,000 of the
requirements, so the core is 2,298 um where the plan has 2,140.

Setup at the slow corner after placement, ideal clocks::

   func     wns   -0.158 tns     -0.293 hold   -0.587
   capture  wns   -0.158 tns     -0.293 hold   -0.587
   bist     wns   -0.158 tns     -0.293 hold   -0.587

Two endpoints fail, ``u_scorer.job_scale[24]`` (-0.158 ns) and
``job_scale[28]`` (-0.142 ns), both in ``clk``. ``repair_timing`` had brought
them to -0.002 ns, and legalization (average displacement 2.3 um, largest
208 um) cost the rest. Every mode is inside the target of -0.42 ns. Hold is
not repaired before the clock tree.

The scan enable and the clock gates' test enable are held constant by every
timed mode, so ``repair_design`` in ``func`` leaves their 10,710 and 104
loads on one net each. ``3_1_scan_tree`` repairs in ``shift`` alone, where
they switch, and touches no other net.

Not done in this run: chain stitching, clock tree, routing and the IR drop
of the grid. The whole ``make ci-flow`` took 27 minutes before the scan
enable stage was added, 19 of them in placement.
