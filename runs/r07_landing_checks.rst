Landing checks on the placed design
===================================

Stage: the landing checks after detailed placement, one OpenROAD session a
mode (``flow/check_constraints.tcl``) and one for the layout
(``flow/check_layout.tcl``), on the full netlist with the constraints of the
time.

Every mode failed on unconstrained endpoints. ``check_setup`` listed
10,713 in ``func`` and ``bist``::

   Warning: There are 10713 unconstrained endpoints.
   FAIL func: unconstrained u_core.u_spi.u_cs_n_sync.stage1_q$_DFF_PN0_/D
   FAIL func: unconstrained u_core.u_spi.u_mosi_sync.stage1_q$_DFF_PN0_/D
   FAIL func: unconstrained u_core.u_spi.u_sclk_sync.stage1_q$_DFF_PN0_/D
   func: 10710 open scan data inputs left for stitching
   func: 3 failures

``shift`` and ``capture`` add the ten pixel input registers
(``u_capture.data_q[7:0]``, ``fval_q``, ``lval_q``). The layout checks
passed: ten SRAMs legal, ``check_placement`` clean, no supply pin off its
net, and ``check_power_grid`` clean on ``VDD`` and ``VSS``.

Diagnosis. 10,710 of the endpoints are the ``SCD`` pins of the scan flops,
which stay open until the chains are stitched. The check counts them apart
and names the stitching as their owner. The other 3 to 13 are registers
whose only data comes from a port that has a ``set_max_delay`` and no input
delay (``spi_*`` in every mode, ``pix_*`` in the scan modes). OpenSTA counts
such an endpoint as unconstrained, and so does the sign-off's
``constrained`` check, which asks for a clean ``check_setup``.

The layout check was also run on a copy of the placed database with
``u_tmpl1`` moved onto ``u_tmpl0`` and the ``VDD`` pin of one buffer opened,
and failed as it must::

   FAIL u_core.u_tmpl0.u_sram.u_macro overlaps u_core.u_tmpl1.u_sram.u_macro
   FAIL u_core.u_tmpl1.u_sram.u_macro is PLACED
     place31752/VDD
   FAIL 1 supply pins without their supply net

``check_placement`` and ``check_power_grid`` found nothing on that copy, so
the overlap and pin tests of the script are the ones that hold.

Fix. None in the flow. The constraints have to give those ports a clock,
for example an input delay against ``clk`` together with their bound. The
landing checks stay red until then.

.. list-table::
   :header-rows: 1

   * - Mode
     - Unconstrained, open ``SCD`` aside
     - Constraints that match nothing
   * - ``func``
     - 3
     - 0
   * - ``shift``
     - 13
     - 0
   * - ``capture``
     - 13
     - 0
   * - ``bist``
     - 3
     - 0

Follow-up. The SPI inputs, and the pixel inputs in the scan modes, now get
a zero input delay against ``clk`` and ``pix_clk`` beside their
``set_max_delay`` bound. The constraint checks were run again on the same
placed database (``3_2_dplace.odb`` of run r09), one session a mode::

   func: 10710 open scan data inputs left for stitching
   func: 0 failures
   shift: 0 failures
   capture: 0 failures
   bist: 0 failures
