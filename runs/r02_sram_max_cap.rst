SRAM output capacitance limit
=============================

Stage: global placement (timing driven) and ``repair_design`` after the
power grid, at the slow corner.

::

   [ERROR RSZ-0169] Max cap for driver u_core.u_tmpl7.u_sram.u_macro/A_DOUT[9]
   of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.
   Min buffer or inverter input cap is 0.001pF

Diagnosis. The kit's Liberty for ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (all
three corners) gives ``A_DOUT`` a ``max_capacitance`` of ``6.4e-14`` under a
``capacitive_load_unit`` of 1 pF. The value was written in farads. The pin's
delay and transition tables end at 0.064 pF, which is the intended limit.

Fix. make writes a run-time copy of the slow Liberty under
``build/fieldfare/kit/`` with the limit set to 0.064 pF, and the flow reads
that copy. The rule fails if the kit's line is no longer there. The sign-off
configuration reads the kit's own files, where every loaded ``A_DOUT`` breaks
the limit as written, so those 640 pins need an entry under
``[[timing.macro_pin]]``.

.. list-table::
   :header-rows: 1

   * - Liberty
     - ``A_DOUT`` limit
     - ``repair_design``
   * - kit
     - 6.4e-14 pF
     - stops with RSZ-0169
   * - run-time copy
     - 0.064 pF
     - completes
