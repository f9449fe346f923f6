Repair at global route and the SRAM diodes
==========================================

Stage: global routing on Metal2 to Metal5 (adjustments 0.65, 0.5, 0.15 and
0.15), 6 threads, after the clock tree, hold repair and spare cells, at the
slow corner with 5% derates.

The first run put a diode beside every SRAM input and every gate that an
SRAM output drives (2,702 of them) before routing, and then repaired the
design in all four modes at both corners on the global routes. Routing
itself was clean::

   Total          3894796        839245           21.55%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:07:42

Timing on the routed lengths was not. Setup fell from -0.162 ns after the
tree to -2.661 ns, where an ``a21oi_1`` in the template read mux drove
0.301 pF to a 3.86 ns slew. ``repair_design`` then made it worse::

   [INFO RSZ-0035] Found 240 fanout violations.
   [INFO RSZ-0038] Inserted 560 buffers in 399 nets.
   func_slow      wns   -5.343 tns   -740.870 hold   -0.014

The worst path ran from ``u_mbist.bist_pattern`` through 40 buffers to
``u_tmpl0`` ``A_BIST_DIN[4]``, 16 ns, half of them ``sg13g2_buf_1`` fanout
buffers.

Diagnosis. The diodes are loads to the resizer, so every net that fed eight
SRAM pins now had sixteen loads and broke the fanout limit of 8. The fanout
repair split the broadcast nets into chains of weak buffers. The sign-off
fanout check leaves antenna diodes aside, so the violations were the flow's
own making.

Fix. ``flow/global_route.tcl`` routes, repairs slew, capacitance and fanout
and then setup on the global routes in ``func``, and routes the changed nets
again. ``flow/route.tcl`` repairs hold in every mode at both corners, and
only then places the SRAM diodes and routes their nets, so that no repair
follows them.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - diodes first, repair in all scenes
     - 0
     - -5.343
     - -740.9
     - -0.444 (fast)
   * - repair first in ``func``, diodes after hold repair
     - 0
     - -0.037
     - -0.037
     - +0.035 (every mode and corner)

The second run started from a newer placement (84,655 cells against 81,697),
so the two rows compare the method and not the same netlist.
