Clock balancing on the routed database
======================================

Stage: ``flow/clock_eco.tcl`` (``make clock-eco``), tried on the routed
database of the pass before run b05, with that pass's SPEF, 6 threads.

Cause. The tree stage balances ``clk`` on placement estimates, which put the
leaves up to 0.4 ns away from their routed arrival. On the extracted wires
of the routed design the ungated registers spread from 1.913 ns to 2.688 ns
after the pad. The late tail sat under two leaf buffers beside ``u_tmpl7``,
each 640 um from its parent, and the earliest sinks were SRAM clock pins::

   free                      n  5403 min 1.913 med 2.179 max 2.688
   sram u_core.u_tmpl6...    n     2 min 1.676
   sram u_core.u_tmpl3...    n     2 min 2.460

Fix tried. The stage reads the SPEF of the routed database (timing
does not see parasitics that ``extract_parasitics`` makes in the same
session), takes each leaf buffer, clock gate and SRAM clock pin whose mean
arrival lies more than 0.22 ns from the median register arrival (the SRAMs
less their 0.3 ns lead), and moves it to the tap within 400 um that brings
it closest, on a net with room under the fanout limit. It then routes the
changed nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Groups moved
     -
     - 53 of 1,097
   * - Ungated registers (ns after the pad)
     - 1.913 to 2.688
     - 1.854 to 2.545
   * - ``u_tmpl6`` / ``u_tmpl3`` SRAM clock pins (ns)
     - 1.676 / 2.460
     - 1.739 / 2.571
   * - Router violations after the reroute
     -
     - 0
   * - Setup WNS, func slow (ns)
     - -1.321
     - -1.23

Result. The register spread narrowed by 0.08 ns, but ``u_tmpl3`` moved the
wrong way. The estimate of 0.4 ps per um from a tap to a distant SRAM pin is
too low, so the SRAM moves need a measured wire delay, or a delay buffer
beside the pin instead of a distant tap. Hold after the moves was not
timed in this trial. The skew target of 0.6 ns is not met by this step
alone.

What follows. The stage stays in the flow with SRAM clock pins moved only to
taps within 150 um; the SRAMs that it cannot reach get delay buffers.
