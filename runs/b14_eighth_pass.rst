Eighth pass: a fourth ECO round
===============================

Run b14 took run b13's database after the third ECO round (stamps matched)
through the fourth round of commit 4f83c46, in which the extraction and ECO
rules come from two make macros with the same stamp inputs as before, then
finishing, the final report, the stream-out and ``make signoff`` on commit
4ee49b5. 8 threads, from its own checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - b13 (third round)
     - b14 (fourth round)
   * - repair_design: slew / load violations found, resized, buffers
     - 75 / 1, 9, 4
     - 65 / 1, 3, 1
   * - Setup repair: endpoints, in-session WNS before and after
     - 5, -0.266 to +0.050 ns
     - 4, +0.016 to +0.058 ns (3 pin swaps)
   * - Cells changed, nets routed again, router markers
     - 59, 80, 0
     - 18, 23, 0
   * - Final setup / hold slow (flow's report)
     - +0.016 / +0.128 ns
     - +0.028 / +0.128 ns
   * - Sign-off setup / hold
     - +0.002 / +0.046 ns
     - +0.011 / +0.046 ns
   * - Sign-off slew / load misses
     - 1 / 1 pin
     - 1 / 1 pin

Stage times: extraction 1 minute, round 4 21, finishing and the final
report 13, stream-out 29, the whole sign-off 76.

.. code-block:: text

   OPEN  electrical   25 of 37 items passed, 479 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst place33559/A
              2.558 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              wire40973/X 371.6 fF (at most 300)
   OPEN  clocks       34 of 38 items passed, 1353 s
   OPEN  routing      4 of 5 items passed, 1664 s
   PASS  lvs          21 of 21 items passed, 3546 s
   PASS  drc          3 of 3 items passed, 4530 s
   SIGNOFF OPEN fieldfare (not signed off): 25 passed; open: routing,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record
   figures: ... setup_slack_ns=0.010807 hold_slack_ns=0.045628 ...

As in b13, the lock check had no locked limits beside the run's checkout.
The project's checks gave the same figures as b13's (clock skew 0.969 ns,
registers 2.559 to 3.395 ns, SRAM clock pins 2.426 to 2.998 ns).

Diagnosis
---------

The fourth round resized b13's overloaded buffer (``wire40963``, now
sg13g2_buf_2) and put one buffer of its own, ``wire40973``, an
sg13g2_buf_1, on the rest of that 1 mm net, which again drives 372 fF.
The slew miss lies on another net, which no round mended: a nand2_2
(``_181358_``) placed 858 um from its only load, the buf_4 ``place33559``,
with 0.451 pF of wire. Both are read the same in the flow's own session on
the extracted wires, so a further round of the same script would not end
them. Run b16 buffers such drivers with a buf_8 on the extracted wires.
