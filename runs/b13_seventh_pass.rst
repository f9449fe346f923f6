Seventh pass: a third ECO round
===============================

Run b13 took run b12's database after the second ECO round (every stage's
stamp matched) through the third round of commit b864826 (``5_5_extract``
and ``5_6_eco``, the same ECO script on the second round's extracted
wires), finishing, the final report and the stream-out, then ``make
signoff`` on commit 6fd6f52, whose pending list no longer held the setup
row. 8 threads, from its own checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - b12
     - b13
   * - Round's repair_design: slew / load violations found, resized,
       buffers
     - 121 / 44, 44, 32 (second round)
     - 75 / 1, 9, 4
   * - Round's setup repair: endpoints, in-session WNS before and after
     - 15 (second round)
     - 5, -0.266 to +0.050 ns (5 resized, 4 pin swaps)
   * - Cells changed, nets routed again, router markers
     - 210, 319, 0
     - 59, 80, 0
   * - Final setup WNS / TNS slow (flow's report)
     - -0.696 / -1.144 ns
     - +0.016 / 0 ns
   * - Final hold WNS slow, typical, fast (flow's report)
     - +0.129, +0.097, +0.053 ns
     - +0.128, +0.098, +0.055 ns
   * - Sign-off setup / hold
     - -0.660 / +0.045 ns
     - +0.002 / +0.046 ns
   * - Sign-off slew / load misses
     - 6 / 2 pins
     - 1 / 1 pin

Stage times: extraction 1 minute, round 3 37, finishing and the final
report 13, stream-out 28, the whole sign-off 71 (DRC 71 of them, beside
LVS at 56).

Sign-off of b13
---------------

.. code-block:: text

   OPEN  electrical   25 of 37 items passed, 478 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst place33559/A
              2.558 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              wire40963/X 376.4 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
              wire40963/X 336.6 fF (at most 300)
   PASS  slack        78 of 78 items passed, 501 s
   OPEN  clocks       34 of 38 items passed, 1223 s
         fail slew/func/typ_1p20V_25C: 462.01 ps (at most 150),
              u_core.u_tmpl2.dout_q[39]$_DFF_P_/CLK; 18 of 10720 pins over
   OPEN  routing      4 of 5 items passed, 1372 s
         fail top_layer: 44 nets above Metal5 ...
   PASS  lvs          21 of 21 items passed, 3339 s
   PASS  drc          3 of 3 items passed, 4247 s
   SIGNOFF OPEN fieldfare (not signed off): 25 passed; open: routing,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record
   figures: ... setup_slack_ns=0.002181 hold_slack_ns=0.045633 ...
   power_mw=66.533

The lock check was not applicable only because the run's checkout stood
where the locked limits could not be found beside it; the runs from the
project's own folder pass it. Every other check passed. Of the project's
checks, 15 passed and the clock check failed (skew 0.969 ns, registers
2.565 to 3.396 ns, SRAM clock pins 2.426 to 2.998 ns); the self-test took
5,132 cycles, utilization 53.12%, hold cells 1.37%, chains 1,322 to 1,323
flops, static drop 0.846% (VDD) and 0.577% (VSS) at 164 mW.

Diagnosis
---------

The third round met setup: the template read path's last net, which broke
1.5 ns of slew only after the second round's routing, was repaired with
its extracted wire in view, and the flow's figure (+0.016 ns) lay 0.014 ns
above the sign-off's (+0.002 ns). Each round's own new buffers still have
no wire in its session (EST-0027): of this round's four, ``wire40963``, an
sg13g2_buf_1, drives 376 fF, and a buffer that it feeds sees 2.558 ns of
slew. The count falls each round (32, then 4 buffers), so a fourth round
of the same script follows (run b14). The clock tree is unchanged from b09
and its misses stand (run b15 is a trial of a new tree).
