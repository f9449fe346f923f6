Rebuild with wire estimates at the extraction's scale (run b21)
===============================================================

Run b21 rebuilt the chip from an empty build folder with 12 threads:
``make gds`` on commit 6950f86, restarted on a031236 while detailed
routing ran, so that the stages from the clock trim on ran with the new
post-route order. The two commits differ only in files that no stage
before the trim reads (``flow/backend.mk``, ``flow/eco.tcl``, the trim's
scripts and the removed drive repair), so the stamps of every earlier
stage matched. The session's time ran out after the stream-out, before the sign-off.

Why routing missed its estimates
--------------------------------

Read on run b20's databases. ``estimate_parasitics -global_routing -spef_file``
on ``5_1_repair.odb`` against the slow-corner SPEF of ``5_2_route``, net by
net:

.. code-block:: text

   global-route estimate, platform values: total wire C ratio 1.002
     est. C 0.002-0.005 pF: 33650 nets, routed/estimate 0.528
     est. C 0.050-0.100 pF:  2151 nets, routed/estimate 1.286
     est. C 0.100-1.000 pF:  1055 nets, routed/estimate 1.356
   placement estimate, platform values, same nets: 1.04 to 1.06 up to
     0.05 pF, 1.49 above 0.1 pF

Long nets came out of detailed routing with about 1.3 times their
estimated capacitance, short ones with about half. The worst path of b19
and b20 at the routed stage (``u_tmpl3.dout_q[14]`` to
``tmpl_rd_data[14]``) ran through an ``inv_1`` whose net grew from
0.121 pF estimated to 0.265 pF routed and a ``nand2_1`` from 0.259 to
0.374 pF, with slews of 1.66 and 3.47 ns: 10.106 ns of arrival on the
estimates and 12.951 ns routed. Timing the same database on estimates
scaled by 1.0, 1.11 and 1.2, against the routed SPEF, over the endpoints
within 0.3 ns of failing:

.. code-block:: text

   scale  estimate minus routed slack: p10    median   p90
   1.0 (global routes)                  0.11    0.15    0.96
   1.11 (global routes)                -0.27   -0.19    0.55
   1.2 (global routes)                 -0.59   -0.46    0.28
   1.0 (placement)                      0.05    0.13    0.54
   1.11 (placement)                    -0.32   -0.19    0.16

The estimates take the slow corner's extraction factor, 1.11, which
leaves the typical endpoint 0.19 ns pessimistic, and the tail of long
nets with weak drivers, which no scale reaches, is held by a data slew
target of 0.8 ns at the slow corner in the repairs from the clock tree
stage to routing (the Liberty allows 2.5 ns). Placement leaves the target
out: its repair took 11 minutes with it and 34 s without.

What changed
------------

- ``set_wire_estimates`` (``flow/common.tcl``) reads the platform's
  ``setRC.tcl`` and sets every layer, via and wire value times
  ``wire_rc_scale`` (1.11); it stops on a line it cannot read.
- ``data_slew_target`` (0.8 ns) reaches the constraints as
  ``flow_slew_target`` only in the sessions of the clock tree, hold,
  global routing and repair stages; the sign-off reads the constraints
  without it.
- The clock trim runs on the routed design (``5_3_trim``), and two ECO
  rounds follow it; they see the trim's new nets with their wires, so the
  drive repair stage is gone. The rounds no longer trim clk themselves.
- A post-route stage that changes nothing skips the router.
- Flow sessions take 12 threads; the stream-out fills three groups of
  layers in forked jobs side by side (on b20's database: identical
  densities, placement counts and file size, 16.5 minutes instead of 29).
- The floorplan places the frozen outline, 3,114.72 um square.

Stage minutes
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - b21
     - b19/b20
   * - Synthesis to floorplan and grid
     - 2.6
     - 2.3
   * - Global placement
     - 8.2
     - 6.6
   * - Placement repair, scan enable tree, detailed placement
     - 3.1
     - 2.6
   * - Chain stitching
     - 2.4
     - 1.7
   * - Clock tree
     - 26.1
     - 20.9
   * - Hold repair
     - 17.4
     - 13.5
   * - Global routing with repair
     - 19.6
     - 6.7
   * - Repair on global routes
     - 13.4
     - 11.9
   * - Detailed routing
     - 36.0
     - 61.1
   * - Clock trim (plan and edits)
     - 34.2
     - 33.8 (after the ECO rounds)
   * - ECO rounds
     - 34.7 and 25.8 (two)
     - 204 (four)
   * - Drive repair
     - none
     - 26.3
   * - Finishing and final report
     - 12.3
     - 12.4
   * - Stream-out
     - 22.5 (beside a CI run)
     - 29.1

Each extraction took about one minute. The stages from an empty folder to
the end of detailed routing sum to 2 hours 9 minutes (b19: 2 hours 7
minutes, 8 threads): the slew target added 24 minutes to the tree, hold
and global routing stages, and the 12 threads took 25 off detailed
routing.

Figures
-------

Repair stage, global routes, with the scaled estimates:

.. code-block:: text

   after setup, hold and antenna repair, global routes
   func_slow      wns   -0.027 tns     -0.130 hold    0.041
   capture_slow   wns   -0.027 tns     -0.130 hold    0.041
   func_fast      wns    3.864 tns      0.000 hold   -0.002
   standard cells 94509

Detailed routing: 0 router markers, one antenna round, no antenna
violation. On its extracted wires, before any ECO (the trim stage's
report):

.. code-block:: text

   before, extracted
   func_slow      wns    0.357 tns      0.000 hold   -0.197
   func_fast      wns    3.879 tns      0.000 hold   -0.092
   func_typ       wns    3.398 tns      0.000 hold   -0.114
   capture_slow   wns    0.357 tns      0.000 hold   -0.197
   bist_slow      wns    0.357 tns      0.000 hold   -0.197

Setup was met at every corner in every mode straight out of detailed
routing, against -3.260 ns in b19 (func, slow corner), so the four ECO
rounds' work of b19 and b20 was not needed for setup.

The clock tree. On placement estimates after balancing, clk read 2.786 ns
of insertion and 0.472 ns of skew; on global routes 2.893 and 0.576 ns;
routed and extracted, the trim plan read sinks from 2.174 to 2.912 ns
(0.738 ns). The centre region's leaves came out about 0.5 ns under the
template collars' leaves, so the trim delayed 767 groups by one or two
``sg13g2_buf_4`` each (796 buffers, 1,989 cells changed with its hold
repair of 178 buffers) and rerouted 3,557 nets. The project's clock check
on ``5_3_trim`` with its own SPEF: registers 2.317 to 2.913 ns, SRAM clock
pins 2.377 to 2.632 ns, insertion 2.913 ns, skew 0.596 ns against the
limit of 0.6 ns. The trim aimed at 0.50 ns; its own rerouting of 3,557
nets and its resizing moved the arrivals past that aim (b20: 0.537 ns for
the same aim, with 26 groups delayed). This is the weakest figure of the
run, and commit dcfa794 lowers the aim to 0.45 ns for the next run.

The ECO rounds. Each round's report gives the timing of its input on
extracted wires, every mode and corner:

.. code-block:: text

   round 1, reading the trim's result
   func_slow      wns    0.081 tns      0.000 hold    0.054
   func_fast      wns    3.879 tns      0.000 hold    0.009
   func_typ       wns    3.080 tns      0.000 hold    0.039
   22 slew violations, no setup violation, 28 hold endpoints,
   21 SRAM inputs buffered, 206 cells changed, 293 nets routed again,
   0 router markers, 2 antenna rounds

   round 2, reading round 1's result
   func_slow      wns    0.085 tns      0.000 hold    0.098
   func_fast      wns    3.879 tns      0.000 hold    0.008
   func_typ       wns    3.082 tns      0.000 hold    0.050
   13 slew violations, no setup violation, 6 hold endpoints,
   6 SRAM inputs buffered, 51 cells changed, 73 nets routed again,
   0 router markers, 1 antenna round

The shift mode kept 20.6 ns of setup slack at the slow corner throughout.
Each post-route stage's time is mostly the router: its pin access and
first passes take about 10 minutes however small the change, and each
antenna round runs them again (after its routing, round 1 found 4 nets
over the antenna ratio, then 1, round 2 found 2, and the trim 5).

The sign-off's skew figure
--------------------------

Run b20's sign-off read ``clock_skew_ns`` 1.021 ns against the project's
0.537 ns. Read from its timing folder (``sink`` lines of ``sta.tsv``),
the figure spans clk at the slow corner from
``u_core.u_capture.word_wr_data[47]`` (``CLK``, 2.363 ns) to
``scan_lockup_7`` (``GATE_N``, 3.384 ns), in every mode. The six lockup
latches are negative-level latches, and the sign-off gives their falling
edge. A session on b20's ``6_final`` with its SPEF (func, slow corner)
traced ``scan_lockup_7``'s clock back to the pad:

.. code-block:: text

   u_pad_clk.u_cell/pad        rise 0.297  fall-half 0.246
   u_pad_clk.u_cell/p2c        rise 0.472  fall-half 1.118
   clock_root_north/X          rise 2.028  fall-half 2.648
   clkbuf_leaf_33_.../X        rise 2.994  fall-half 3.607
   scan_lockup_7/GATE_N        rise 3.002  fall-half 3.615

(fall-half is the falling edge's arrival less half the period.) The clock
input pad passes a falling edge 0.65 ns later than a rising one, and the
tree adds the same to both, so the figure holds the pad's duty-cycle
distortion. The project's check times every clk sink, the lockup latches
included (2.48 to 2.70 ns), on the rising edge: no sink is left out, and
on each edge alone the tree keeps within the target.

Finishing (decap and filler cells, one more routing pass) took 9.3
minutes and the final report 3.0. The flow's final report, on the three
corners' extracted wires:

.. code-block:: text

   func_slow      wns    0.088 tns      0.000 hold    0.100
   func_fast      wns    3.879 tns      0.000 hold    0.050
   func_typ       wns    3.084 tns      0.000 hold    0.092
   shift_slow     wns   20.648 tns      0.000 hold    0.100
   capture_slow   wns    0.088 tns      0.000 hold    0.100
   bist_slow      wns    0.088 tns      0.000 hold    0.100
   clk       sinks  10402 insertion  2.921 skew  0.603
   pix_clk   sinks    243 insertion  1.921 skew  0.475
   standard cells 119574 (with decap and filler)

The project's checks on ``6_final`` (run by hand, as ``scripts/signoff.sh``
runs them): chains 1,326 to 1,327 flops (0.08%), 6 lockup latches, pass;
hold cells 979, 1.03% of cell area, pass; utilization 53.65% (95,607
cells and the SRAMs over the core), pass; signal layers, pass; clock
**fail**: registers 2.318 to 2.921 ns, SRAM clock pins 2.381 to
2.632 ns, insertion 2.921 ns, skew 0.603 ns over the 0.6 ns limit, from
``u_win_stats.near_square[13]`` to ``u_image.g_buffer[0].row_buffer[291]``.

Not done in this run
--------------------

The sign-off command, the netlist simulations, the static drop check and
the views did not run on b21: the session's time ran out after the
stream-out. The clock check's miss of 3 ps is the run's one known
failure; the trim's lower aim (commit dcfa794) is the next run's answer.
The pin list, chain files and test description keep run b20's figures.
