Regional clock tree through detailed routing (run b19)
======================================================

Run b19 rebuilt commit cad51fe from an empty build folder on a replaced
machine, 8 threads: ``make global-route``, then ``make route``, then
``make gds``, which was stopped in the third ECO round when the session
ended; two ECO rounds finished. Stages up to ``5_1_grt`` are those of commit 90a694d and
gave run b18's figures again (overflow 0, setup +0.002 ns and hold
-0.246 ns after repair, clk 2.610/0.422 ns on global routes).

The DRT-0222 stop of run b17
----------------------------

Read on b19's ``5_1_grt.odb``: exactly two signal nets had a single pin,
``clknet_1_0__leaf_clock_root_net_centre38585`` and
``clknet_1_1__leaf_clock_root_net_centre38585``, each driven by a
``sg13g2_buf_16`` with no load. The tree builder had put the SRAM clock
pins of the centre region on a macro tree of their own (``clkbuf_0`` and
two ``clkbuf_1``); the tree stage then moved those pins to the SRAM clock
buffers, which left the macro tree driving nothing. Its two leaf nets kept
their guides from the first global route, but once the route stage's
repairs routed them again, a net of one pin got no guide, and the router
stopped on the driver's pin.

Commit cad51fe:

- ``remove_dead_buffers`` (``flow/route_procs.tcl``) removes every buffer
  whose output net has no load, then its driver when that is left without
  loads too. It runs at the start of the new repair stage and inside
  ``reroute_changes``, so the ECO rounds and the drive repair use it as
  well. In b19 it removed the three buffers.
- The route stage is split. ``5_1_repair`` (``flow/route_repair.tcl``)
  repairs design, setup and hold on the global routes and then routes the
  repaired placement again in full, before antenna repair; ``5_2_route``
  (``flow/route.tcl``) only routes.
- ``require_guides`` stops a stage on any pin of a net of two pins or more
  that no guide covers. It passed on 88,607 nets in both stages of b19.
  On ``5_1_grt.odb`` with one net's guides deleted, it failed and named the
  net's two pins.

The tree stage still leaves the macro tree empty; the buffers are removed
only in the repair stage. Removing them where the SRAM clock pins move
would change the tree stage's inputs and was left for a later run.

Figures
-------

Flow reports, ``5_1_repair`` (global routes, every mode, both corners):

.. code-block:: text

   before repair, global routes
   func_slow      wns    0.002 tns      0.000 hold   -0.246
   capture_slow   wns   -0.535 tns     -6.004 hold   -0.246
   func_fast      wns    3.686 tns      0.000 hold   -0.080
   nets that lost a dead buffer 1
   overflow after the repairs 0
   after setup, hold and antenna repair, global routes
   func_slow      wns   -0.413 tns     -2.679 hold   -0.051
   capture_slow   wns   -0.413 tns     -2.729 hold   -0.051
   func_fast      wns    3.775 tns      0.000 hold    0.011
   standard cells 92470
   hold cell area um2 9226 (0.62%)

``5_2_route``: router markers 0, two antenna rounds, no antenna violation,
92,532 standard cells. Stage times: repair 716 s, detailed routing
3,666 s.

First ECO round (``5_4_eco``), its report's timing on the extracted wires
of ``5_2_route``:

.. code-block:: text

   before, extracted
   func_slow      wns   -3.260 tns    -35.978 hold    0.006
   func_fast      wns    3.704 tns      0.000 hold   -0.021
   func_typ       wns    1.521 tns      0.000 hold    0.011
   clock delay buffers at region roots 0
   clock delay buffers at groups 0
   SRAM inputs buffered 38
   cells changed 1477
   nets routed again 2880
   router markers 0
   antenna rounds 3
   antenna violations 0
   standard cells 93144
   hold cell area um2 14680 (0.97%)

The worst path on ``5_2_route`` ran from ``u_tmpl3.dout_q[14]`` to
``tmpl_rd_data[14]`` through an ``inv_1``, an ``o21ai_1`` and a
``nand2_1`` that each drove 0.27 to 0.49 pF of routed wire (slews up to
3.5 ns), on the template read path across the SRAM strip; the round's
design repair found 530 slew, 19 fanout and 5 capacitance violations. A
timing session on ``5_4_eco`` with its own SPEF (func, slow corner) read
-0.25 ns, worst at ``u_scorer.u_multiplier.product[64]``, launched at
2.786 ns and captured at 2.343 ns of clock latency.

Second ECO round (``5_5_eco``), its report's timing on the extracted
wires of ``5_4_eco``, and a timing session of one mode at the slow corner
on ``5_5_eco`` with its own SPEF:

.. code-block:: text

   before, extracted (5_4_eco)
   func_slow      wns   -0.250 tns     -1.387 hold    0.020
   capture_slow   wns   -0.328 tns     -3.375 hold    0.020
   func_fast      wns    3.746 tns      0.000 hold    0.010
   SRAM inputs buffered 8
   cells changed 191
   nets routed again 309
   router markers 0
   antenna violations 0
   standard cells 93205
   hold cell area um2 14729 (0.98%)
   5_5_eco, func, slow:    worst setup -0.12 ns (u_tmpl7 SRAM A_MEN), tns -0.12, worst hold +0.11
   5_5_eco, capture, slow: worst setup -0.58 ns (u_capture.packer[10], pix_clk), tns -4.68

In capture mode the one-mode session reads pix_clk's packer registers
0.25 ns worse than the ECO's session, which holds every mode and corner at
once and read -0.328 ns before the round. The sign-off times one corner at
a time; which session it will agree with was not checked.

The project's clock check (``scripts/check_clock.py``, slow corner, the
stage's SPEF):

.. code-block:: text

   5_2_route
     10320 registers from 2.142 to 2.788 ns, median 2.389 ns
     20 SRAM clock pins from 2.200 to 2.518 ns
     skew 0.646 ns (limit 0.60)
   5_4_eco
     10320 registers from 2.147 to 2.786 ns, median 2.389 ns
     20 SRAM clock pins from 2.202 to 2.512 ns
     skew 0.639 ns (limit 0.60)
   5_5_eco
     10320 registers from 2.148 to 2.788 ns, median 2.388 ns
     20 SRAM clock pins from 2.198 to 2.508 ns
     skew 0.640 ns (limit 0.60)

The skew grew from 0.422 ns on global routes to 0.646 ns on the extracted
wires. The latest sinks are the template SRAM collars' ``dout_q``
registers (64 each in ``u_tmpl0`` to ``u_tmpl3``, 430 sinks over
2.65 ns), the earliest eight registers below 2.2 ns. The ECO's trim
measured every region and branch within its 0.08 ns tolerance below the
free median or later than it (north +0.325 ns, the gates' tree
+0.286 ns), so it added no delay buffer: the trim only delays early
branches, and here the late ones set the skew. The trim's free median
(2.655 ns) stands 0.27 ns above the check's median (2.389 ns); the ECO
session loads three corners and the check one, and the difference was not
looked into.

What follows
------------

- The remaining ECO rounds, the drive repair, finishing, the stream-out
  and a whole sign-off, from ``5_5_eco`` where the build folder survives.
- Capture mode's pix_clk paths (-0.58 ns in a one-mode session): time
  them as the sign-off does before the ECO rounds aim at them.
- The clk tree: bring the template collars' registers earlier (their
  leaf nets cross the SRAM strip's edge) or let the trim aim at the late
  branches, judged on extracted wires.
- Move the removal of the empty macro tree into the tree stage.
