Scenes and modes in one session
===============================

Stage: hold repair after the clock tree, with ``func``, ``shift``,
``capture`` and ``bist`` read as modes and each defined as a scene at the
slow and the fast corner.

The first hold run reported each mode with another mode's figures. Read
with ``read_sdc -mode`` and ``define_scene`` in turn for each mode, the
scenes timed these constraints (``report_checks -scenes``, worst setup
endpoint of each group)::

   == func_slow
   u_core.u_capture.packer[4]$_DFFE_PP_/D   51.56   9.27  42.28 (MET)
   scan_out[0] (output)                     27.75  10.53  17.22 (MET)
   == shift_slow
   u_core.u_capture.packer[4]$_DFFE_PP_/D    9.89   9.27   0.62 (MET)
   == bist_slow
   No paths found.

``func_slow`` had the 50 ns ``pix_clk`` and the scan outputs of ``shift``,
``shift_slow`` had the 8.333 ns ``pix_clk`` of ``capture``, and the last
scene timed nothing. Reading an empty file into each mode first moved the
shift by one place but did not remove it.

Diagnosis. A scene defined between two ``read_sdc -mode`` calls binds to the
mode read next. The constraints themselves land in the right mode
(``report_clock_properties`` in ``func`` shows the 20 ns ``pix_clk``).

Fix. ``read_scenes`` in ``flow/backend_procs.tcl`` reads the constraints of
every mode first and defines the scenes after. Each scene then times its own
mode (``func_slow``: ``pix_clk`` 20 ns and the ``jtag_tdo`` path from the
falling edge; ``shift_slow``: 50 ns; ``capture_slow``: ``pix_clk`` 8.333 ns).

.. list-table::
   :header-rows: 1

   * - Order
     - ``func_slow`` times
     - ``shift_slow`` times
     - ``bist_slow`` times
   * - read, define, read, define
     - ``shift``
     - ``capture``
     - nothing
   * - read all, then define all
     - ``func``
     - ``shift``
     - ``bist``

The placement stages read their modes in the first order, so their scene
figures are those of the next mode, and the last mode is not timed there.
The tree builder, which finds its clocks only in constraints read without a
mode (CTS-0083, no clock nets found), runs in a session of its own with
``func``.
