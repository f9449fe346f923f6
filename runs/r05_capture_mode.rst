Scan capture after placement
============================

Stage: detailed placement with setup repair in ``func`` alone, then the
timing report of each mode at the slow corner.

::

   func     wns   -0.034 tns     -0.290 hold   -0.546
   capture  wns   -0.694 tns    -12.244 hold   -0.546
   bist     wns   -0.034 tns     -0.290 hold   -0.546

The failing ``capture`` group is ``pix_clk``, ending at
``u_capture.word_data[*]``, 8.4 ns of logic against the 8.333 ns that
``pix_clk`` has in scan capture.

Diagnosis. In ``func`` the same paths have the 20 ns pixel period, so the
repair, which read ``constraints/func.sdc`` only, never saw them.

Fix. ``flow/dplace.tcl`` reads ``func``, ``capture`` and ``bist``
together, each as a scene of its own (``read_sdc -mode``, ``define_scene``),
so that ``repair_timing`` works on the worst of the three. Global placement
and ``repair_design`` stay in ``func`` (see the record on modes in
placement). On the same placement one repair in the three scenes gave::

   [INFO RSZ-0094] Found 58 endpoints with setup violations.
       final |  0 | 5 | 0 | 0 | 2 | +0.0% | 0.012 | 0.0 | 0.0 | 0 |

.. list-table::
   :header-rows: 1

   * - Worst setup slack (ns)
     - ``func``
     - ``capture``
     - ``bist``
   * - repair in ``func`` only
     - -0.034
     - -0.694
     - -0.034
   * - repair in the three scenes, before legalization
     - 0.012
     - 0.012
     - not read in that session
