Ninth pass: drive repair after the last ECO round
=================================================

Run b16 took run b14's database after the fourth ECO round (stamps
matched) through the drive repair stage of commit c363314 (``5_7_extract``
and ``5_8_drive``), finishing, the final report and the stream-out, then
``make signoff`` on the same commit. 8 threads, from its own checkout.

The stage reads the last round's extracted SPEFs at every corner and mode,
lists the pins over their slew or load limit, and puts an sg13g2_buf_8 at
the driver of each such net. It found the two pins that the sign-off
found in b14:

.. code-block:: text

   max slew
   place33559/A                            2.51    2.56   -0.05 (VIOLATED)
   max capacitance
   wire40973/X                             0.30    0.37   -0.07 (VIOLATED)
     _100501_: 1 loads behind drive_buf_1
     net40972: 2 loads behind drive_buf_2
   Changed 19 cells, routing 22 nets again
   router markers 0, antenna violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - b14
     - b16
   * - Final setup / hold slow, hold fast (flow's report)
     - +0.028 / +0.128, +0.054 ns
     - +0.028 / +0.128, +0.053 ns
   * - Sign-off setup / hold
     - +0.011 / +0.046 ns
     - +0.011 / +0.045 ns
   * - Sign-off slew / load misses
     - 1 / 1 pin
     - none
   * - Standard cells without fill (stage report)
     - 94,043
     - 94,045

Stage times: extraction 1 minute, drive repair 17, finishing and the final
report 13, stream-out 30, the whole sign-off 69.

Sign-off of b16
---------------

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 423 s
   PASS  slack        78 of 78 items passed, 448 s
   OPEN  clocks       34 of 38 items passed, 957 s
         fail slew/func/typ_1p20V_25C: 462.02 ps (at most 150),
              u_core.u_tmpl2.dout_q[39]$_DFF_P_/CLK; 18 of 10720 pins over
   OPEN  routing      4 of 5 items passed, 1442 s
         fail top_layer: 44 nets above Metal5 ...
   PASS  ir           2 of 2 items passed, 1711 s
   PASS  lvs          21 of 21 items passed, 3257 s
   PASS  drc          3 of 3 items passed, 4120 s
   SIGNOFF OPEN fieldfare (not signed off): 26 passed; open: routing,
   clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=66.53 setup_slack_ns=0.010657 hold_slack_ns=0.0451

Setup and hold slack in the sign-off, in ns (func, capture and bist read
the same):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func, capture, bist
     - +0.011 / +3.183 / +3.847
     - +0.124 / +0.098 / +0.045
   * - shift
     - +19.761 / +21.809 / +22.846
     - +0.124 / +0.098 / +0.045

Static drop with the bench workload was 0.391% on VDD and 0.291% on VSS
(limit 1.6%). As in b13 and b14, the lock check had no locked limits
beside the run's checkout; the runs from the project's folder pass it.

Of the project's checks, 15 passed and the clock check failed: insertion
3.395 ns and skew 0.969 ns, from ``u_roi0``'s SRAM clock pin (2.426 ns) to
``u_tmpl2`` ``dout_q[59]`` (3.395 ns), registers 2.559 to 3.395 ns with a
median of 2.792 ns. The self-test passed on all ten SRAMs in 5,132 core
cycles with IDCODE 0x1F1E0001, no output was unknown in 2,804 samples,
utilization was 53.12%, hold cells 1.37% (1,269 cells), chains 1,322 to
1,323 flops with 6 lockup latches, 88 bridge shapes on 44 nets allowed,
and the static drop 0.846% (VDD) and 0.577% (VSS) at 164 mW with the
self-test's activity. Each check's selftest failed its broken input.

Diagnosis
---------

A buffer placed at the driver needs no wire estimate: the buf_8 drives the
routed wire that the extraction measured, and the driver's own new net is
a few microns long. The ECO rounds could not do this, since their resizer
chose each new buffer's size with no wire on its net. What remains open is
the clock tree (skew and clock-pin slew, both from the tree of run b09)
and the tool row on the bond pad shapes.

What follows
------------

- The clock tree stage of run b15, balanced on global routes rather than
  placement estimates, carried through detailed routing and extraction.
- The rerouting steps of ``flow/eco.tcl`` and ``flow/drive.tcl`` as one
  procedure, when the ECO script next changes.
