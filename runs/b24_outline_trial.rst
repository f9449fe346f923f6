Trial of the 78-step outline
============================

Stage: ``make final`` from synthesis, 12 threads, on commit 95872b7 with
one setting changed by hand, ``core_grid_count 78``: release 1.0's RTL, the
``area_ks_sized`` mapping and the placement repair of that commit, on a
core of 2,358.72 um and a die of 3,084.48 um square. It stopped after the
final report. No GDS, sign-off, DRC, LVS or static drop ran on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup, slow (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Cell area (um2)
   * - Scan replacement
     - 
     -
     -
     -
     - 65,106
     - 1,170,723
   * - Synthesis to detailed placement
     - 14.0
     - -0.015
     - -0.015
     -
     - 78,815
     - 1,288,269
   * - Stitching, clock tree, hold repair, spares
     - 23.9
     - -0.364
     - -5.148
     - +0.001
     - 83,691
     - 1,413,897
   * - Repair on global routes
     - 14.2
     - -0.268
     - -2.289
     - -0.031
     - 89,028
     - 1,469,646
   * - Detailed route, extracted
     - 13.8
     - -0.417
     - -5.270
     - -0.215
     - 89,028
     - 1,469,646
   * - Clock trim, extracted
     - 11.7
     - -0.747
     - -13.381
     - +0.008
     - 89,391
     - 1,476,377
   * - ECO round 1, extracted
     - 11.4
     - -0.675
     - -3.783
     - +0.049
     - 89,445
     - 1,477,090
   * - ECO round 2 with antenna repair
     - 20.2
     -
     -
     -
     - 89,526
     - 1,477,649
   * - Final report, extracted
     - 8.7
     - -0.470
     - -1.713
     - +0.049
     - 112,011 with decap
     - 1,668,727 with decap

Setup is func's, capture's and bist's, which are equal at every stage, and
hold is the worst over the three corners. The minutes are the stages'
own, at 12 threads beside the other trials, and add up to 1 hour
58 minutes; global placement took 534 s. Global routing left no overflow
(Metal2 34.5%, Metal3 33.1% of the derated resources), detailed routing no
router markers and 21 nets over the antenna ratio, which ECO round 2 took
to none. Detailed routing laid 6,304,655 um of wire. In the final report
clk reads 2.713 ns of insertion and 0.435 ns of skew over 10,400 sinks,
and hold cells are 1.02% of the cell area.

Against run b22 on release 1.0's 79-step core, the routed cell area falls
from 1,562,042 to 1,477,649 um2 (5.4%), and the routed utilization of the
78-step core is 53.54%. The same cell area on 79 steps would give 52.19%,
so 78 steps is the whole step nearest 53%. The cell area grew 1.262 times
from scan replacement to the routed design, against 1.233 in run b22. But
the timing does not close. Run b22 came out of detailed routing at
+0.357 ns and ended at +0.170 ns. This run comes out at -0.417 ns and ends
at -0.470 ns, on the scorer's ``score_window_variance[35]`` and
``[36]`` and ``score_numerator[36]`` and ``[35]``.

The routed paths that ECO round 1 started on (-0.747 ns) ran from
``u_tmpl4``'s ``A_DOUT`` to its DOUT registers and into its ``A_BIST_DIN``
pins. Global placement had pulled ``u_tmpl4``'s DOUT registers out of
channel S across the strip into the centre band. Their centroid lies at
y = 880 um, above the strip's top edge at 865.6 um and about 200 um from
the SRAM's pins, where in release 1.0's placement every collar's DOUT
registers sit in their channel (``u_tmpl4`` at y = 628 um). ECO round 1
repaired those paths. The worst path at the end starts at the scoring
lane select, ``u_scorer.score_lane[2]``, which fans out to the 16-way
multiplexers of the group statistics. Its fan-out tree is a chain of
seven buffers, one ``sg13g2_buf_4``, one ``sg13g2_buf_2`` and five
``sg13g2_buf_1``, among them a load-slew buffer of the routed repair that
drives 0.182 pF at 1.152 ns of slew. The chain takes 3.3 ns between the
register's output and the select gate. A timing of the final database on
its slow extraction in bist gives::

   score_lane[2]/Q                3.026
   load_slew46410/X (buf_1)       4.587   slew 1.152
   place39421/X (buf_1)           6.328
   _090276_/Y (a22oi, the select) 6.870
   score_window_variance[35]/D   10.763   slack -0.470

Next: keep each collar's DOUT registers in its channel by a placement
region, and find why the repairs leave the lane select's tree at the
weakest buffers where release 1.0's sized netlist had strong drivers,
then run the outline again through the final report before ``make
signoff``. Until a run of the 78-step core closes, the committed outline
stays at 79 steps.
