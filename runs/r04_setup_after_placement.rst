Setup after placement
=====================

Stage: detailed placement and the timing report of each mode, on the full
netlist (72,379 cells after scan replacement, core 2,298.24 um square), at
the slow corner with 5% derates and estimated placement parasitics.

Without timing repair the placed design missed the target of -0.42 ns in
every timed mode::

   func     wns   -0.595 tns   -142.562 hold   -0.644
   capture  wns   -0.595 tns   -144.221 hold   -0.644
   bist     wns   -0.595 tns   -142.562 hold   -0.644

The worst group is ``clk`` in ``u_scorer``, ending at ``thr_value[*]``.
The worst path starts at ``job_tmpl[3]`` and has about 20 cells, of which
three unit-drive gates (``nand2_1``, ``inv_1``, ``o21ai_1``) each drive 5 to
8 loads with 0.7 to 0.9 ns slews and spend 2.4 ns between them.

Diagnosis. ``repair_design`` only fixes slew, capacitance and fanout
limits. Nothing sized the weak drivers on the critical paths before the
report.

Fix. ``flow/dplace.tcl`` runs ``repair_timing -setup`` after
``repair_design`` and before legalization::

   [INFO RSZ-0094] Found 455 endpoints with setup violations.
       final |  0 | 28 | 4 | 0 | 9 | +0.0% | 0.012 | 0.0 | 0.0 | 0 |
   [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT

.. list-table::
   :header-rows: 1

   * - ``func`` at the slow corner
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - placed, no timing repair
     - -0.595
     - -142.6
     - 455
   * - with ``repair_timing -setup``, legalized
     - -0.010
     - -0.010
     - 1

The whole stage, repair included, took 94 s. Hold is not repaired
before the clock tree, and the ideal-clock hold figure above is not a
target.
