Mapping trials for area recovery
================================

Stage: synthesis to detailed placement (``make place``) on release 1.0's
RTL and 79-step core, once for each mapping of ``flow/settings.tcl``
(``SYNTH_MAPPING``), with release 1.0's placement script. Release 1.0 itself
ran at 12 threads on commit 5e5e53f and repeated run b22's placement
exactly. The trials ran beside each other at 4 (``area``, ``area_bk``) and
6 threads (the sized mappings); ``area_ks_sized`` repeated at 12 and at 3
threads gave the same placement and timing. Setup is at the slow corner
with scan flops, clock gates, OCV and uncertainty.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells after scan
     - um2 after scan
     - Placed cells
     - Placed um2
     - WNS (ns)
     - TNS (ns)
   * - ``release10``
     - 72,046
     - 1,266,558
     - 84,307
     - 1,366,376
     - -0.031
     - -0.031
   * - ``area``
     - 65,106
     - 1,173,570
     - 78,589
     - 1,287,115
     - -1.231
     - -264.845
   * - ``area_bk``
     - 61,718
     - 1,152,264
     - 75,579
     - 1,273,076
     - -1.764
     - -830.929
   * - ``area_bk_sized``
     - 61,718
     - 1,149,364
     - 75,913
     - 1,272,642
     - -2.012
     - -960.509
   * - ``area_ks_sized``
     - 65,106
     - 1,170,723
     - 78,978
     - 1,289,240
     - -0.034
     - -0.034

Func, capture and bist give the same WNS in every trial. TNS is the
worst mode's, capture's, and func and bist give -262.306, -812.071 and
-953.764 ns for ``area``, ``area_bk`` and ``area_bk_sized``. ABC's ``stime`` after
the mapping, on the cells' own loads:

.. code-block:: text

   area           Delay = 28027.82 ps   (no buffering: unbuffered fanout)
   area_bk_sized  Delay =  6298.88 ps
   area_ks_sized  Delay =  5527.36 ps

The unsized mappings start the placement's setup repair at -2.2 to -2.7 ns
and it stops after 1,200 iterations with 669 to 711 endpoints failing,
mostly on the scorer's threshold path (``job_tmpl`` through the template
statistics' read port and the job variance to ``thr_value``). The worst
paths carry chains of up to twenty ``sg13g2_buf_1`` rebuffers and
single-size gates at the smallest drive. A repair of ``area`` with 20,000
passes allowed stood at -0.741 ns after 900 iterations and was stopped.
Brent-Kung adders make the same path slower than the repair can recover
even when sized. ``area_ks_sized`` places 3 ps short of release 1.0 on the
prune path from ``u_tmpl.bound[13]`` to a lane's ``pruned`` flop. A trial
mapping at a 5,900 ps target gave the same netlist byte for byte.

Two trials of the placement's setup repair followed on the
``area_ks_sized`` placement (the checkpoint before ``3_2_dplace``, 4
threads): repairing twice in a row changed nothing (-0.034 ns), and
repairing to a 0.05 ns margin gave +0.002 ns and 0.000 TNS. Commit 2c06ab0
makes ``area_ks_sized`` the flow's mapping and adds the margin. On the
78-step core of run b24 legalization then took the repaired -0.040 ns to
-0.302 ns, and a second repair after legalization (commit 95872b7, tried
first on that run's checkpoint) left -0.015 ns.

Not run: the placement of ``area_ks_sized`` with the margin on the 79-step
core through the flow's own timing reports (the trial's figure is the
placement report's, over the three timed modes).
