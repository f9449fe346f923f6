Fieldfare specification
=======================

Fieldfare finds a component in a camera image and returns its position and
angle. The camera writes a 64 x 64 region of interest (ROI) into one of two
SRAM buffers while the engine searches the other. The engine matches 32
templates of 32 x 32 pixels (16 angles at 2 scales) against every position
of the ROI by normalized cross-correlation, refines the best match to a
fraction of a pixel and of an angle step, and leaves the result in
registers that the host reads over SPI. The chip is IHP SG13G2, one flat
level of about 32,000 instances and ten ``RM_IHPSG13_1P_512x64_c2_bm_bist``
SRAMs inside a 64-pad ring, with a 120 MHz core clock.

The ports, registers and host-visible rules are in the interface
description. This document gives the algorithm exactly, as the reference
model (``model/ncc_model.py``) implements it, and then the units, clocks,
floorplan and budgets.

Search
------

Scores
~~~~~~

Template t has pixels T(i, j) and image pixels are I(x, y), with i, x the
column and j, y the row. For a candidate at position (x, y) the engine
forms

* C = sum over i, j of T(i, j) * I(x + i, y + j) (26 bits),
* ST and ET, the template's pixel sum (18 bits) and sum of squares
  (26 bits), as the host wrote them,
* SI and EI, the window's pixel sum (18 bits) and sum of squares
  (26 bits),
* num = 1024 * C - ST * SI (37 bits, signed),
* vT = 1024 * ET - ST * ST and vI = 1024 * EI - SI * SI (36 bits each).

The score is q = 0 when num <= 0, vT <= 0 or vI = 0. Otherwise it is

  q = min(65535, floor(65536 * num * num / (vT * vI)))

which is the squared correlation coefficient in 16 bits. The hardware
saturates when num * num >= vT * vI, and otherwise divides. With correct
statistics num * num never exceeds vT * vI, so q = 65535 only for an exact
match.

Order and best
~~~~~~~~~~~~~~

The working range is x_first to x_last, y_first to y_last and t_first to
t_last, all from 0 to 31. A lane group is LANES adjacent columns at one
row, and a pass matches one template against one group in 1,024 cycles.
The coarse search runs

.. code-block:: text

   for y in y_first .. y_last
     for gx in x_first, x_first + LANES, ... while gx <= x_last
       for t in t_first .. t_last
         pass (t, gx, y): lane k scores position (gx + k, y) if gx + k <= x_last

Passes are numbered from 0 in this order, across groups. Within a pass the
candidates are taken in lane order. The best starts at q = 0, position
(x_first, y_first) and template t_first. A candidate replaces it only when
its q is strictly greater, so the first maximum in search order wins. With
LANES = 16 a full row takes two groups, and a full search 2,048 passes.

Pruning
~~~~~~~

With ``PRUNE_EN`` set, the coarse search drops candidates that can no longer
beat the best. Passes 0 and 1 of each group (the first two templates) are
never pruned, because the window statistics are known only at the end of
the group's first pass.

For pass P (the third or later of its group), B is the best q after all
candidates of passes 0 to P - 3 have been scored. For each lane the
threshold is

  thr = the smallest C from 0 to 2^26 - 1 whose score q(C) is greater than B,
  or 2^26 when there is none (always so when B = 65535, vT <= 0 or vI = 0).

Because q grows with C, every candidate whose final C is below thr scores
at most B. After template row r (r = 0 to 30) the remaining template sum is
R(r) = ST - (sum of T(i, j) for j <= r), and lane k is pruned when

  C_k(r) + 255 * R(r) < thr_k

where C_k(r) is its sum over rows 0 to r. A pruned lane stays pruned to the
end of the pass, is not scored, and its clock is gated. A pass ends after
the row in which its last live lane is pruned. A lane whose threshold was
not ready at the start of its pass is not pruned in that pass.

With ``STAT_SUM`` at least the template's pixel sum, C_k(r) + 255 * R(r)
bounds the final C, so each pruned candidate would have scored at most B.
B is never more than the best at the time the candidate is compared, and a
search with pruning therefore returns exactly the result of the same search
without it. The model checks that for every case. A smaller ``STAT_SUM``
lowers the bound, and the rule can then prune the candidate that the search
without pruning returns.

Refinement
~~~~~~~~~~

After the coarse search, with the best at (x, y) and template t, angle
a = t mod 16 and scale s = t / 16, refinement rescores without pruning.
Its templates are tm = 16 s + (a + 15) mod 16, t and tp = 16 s + (a + 1)
mod 16. Position 32 is valid here, so the neighbours of a position may lie
outside the searched rectangle.

.. code-block:: text

   gx = max(x - 1, 0)
   for yy in y - 1, y, y + 1            (skipped when yy < 0 or yy > 32)
     for tt in tm, t, tp                (tm and tp skipped when outside t_first .. t_last)
       pass (tt, gx, yy): lane k scores (gx + k, yy) when x - 1 <= gx + k <= x + 1 and gx + k <= 32

Each row yy starts a new group. Refinement scores do not change the best.
The scores used are sc = q(x, y, t), the column pair q(x - 1, y, t) and
q(x + 1, y, t), the row pair q(x, y - 1, t) and q(x, y + 1, t), and the
angle pair q(x, y, tm) and q(x, y, tp). For each pair (sm, sp) the offset
d in 1/256 of a step is

* 0 with the ``EDGE`` flag, when a neighbour is outside the ROI (position
  below 0 or above 32) or outside the template range;
* otherwise, when sm >= sc or sp >= sc, the ``CLAMP`` flag and +128 if
  sp > sm, -128 if sm > sp, and 0 if sm = sp (three equal scores give 0);
* otherwise d = trunc(128 * (sp - sm) / (2 sc - sm - sp)), rounded toward
  zero, which lies within plus or minus 127.

The column pair gives ``RES_DX``, the row pair ``RES_DY`` and the angle pair
``RES_DA``. An angle step is 22.5 degrees.

ROI and template addressing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ROI pixel (x, y) is byte x mod 8 of word y * 8 + x / 8 in the search buffer.
Template pixel (i, j) of template t is byte i mod 8 of word (t mod 4) * 128
+ j * 4 + i / 8 in template SRAM t / 4. Byte b of a word is bits
8 b + 7 to 8 b. A lane whose window reaches past column 63 reads 0 there.
Such a lane is never live in the coarse search or refinement.

Throughput
~~~~~~~~~~

An unpruned pass takes 1,024 cycles of accumulation plus the pipeline, and
the specification's goal is a mean of at most 1,056 cycles a pass. The
full 32 x 32 search is 2,048 passes, 17.4 ms at 1,024 cycles, plus up to 9
refinement passes. With pruning a pass can end early, but never before the
scorer has finished the previous pass, and the scorer needs about 16
divisions and up to 432 bisection steps a pass, so pruning gains at most
about a factor of two.

LANES can be set from 12 to 20. Only 16 tiles the 32-wide grid exactly. 12
to 15 lanes need three groups a row, and 17 to 20 still need two, so the
full search takes ceil(32 / LANES) * 32 * 32 passes. The design uses 16.

Units
-----

``ncc_core`` holds the engine, the host side and the SRAM collars.
``fieldfare_chip`` adds the pad ring.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12

   * - Unit
     - Function
     - Clock
   * - ``search_engine``
     - Holds the units below, from ``search_ctrl`` to ``refine``
     - clk
   * - ``search_ctrl``
     - Buffer states, search start, pass and group sequencing,
       refinement sequencing, result assembly
     - clk
   * - ``image_path``
     - ROI reads, two 64-pixel row buffers, the LANES-pixel window
     - clk
   * - ``tmpl_path``
     - Template word reads, byte serializer, broadcast pipeline, remaining
       template sum
     - clk
   * - ``corr_lane`` x LANES
     - 8 x 8 multiplier, 26-bit accumulator, snapshot, prune compare,
       clock gate
     - clk
   * - ``win_stats``
     - Window sum and energy for every lane in a group's first pass
     - clk
   * - ``tmpl_stats``
     - 32 x (18 + 26) bits of template statistics
     - clk
   * - ``scorer``
     - Shared radix-8 Booth multiplier, divider, best, thresholds, group
       statistics
     - clk
   * - ``refine``
     - Parabola fits, using the scorer's divider
     - clk
   * - ``spi_slave``
     - SPI mode 0, oversampled
     - clk
   * - ``reg_file``
     - Register map, results, counters, error flags
     - clk
   * - ``pix_capture``
     - ROI window, pixel packing, word and frame crossings to clk
     - pix_clk, clk
   * - ``sram_collar`` x 10
     - SRAM wrapper, DOUT register, BIST compare, first failing address
     - clk
   * - ``mbist_ctrl``
     - March C- on all ten SRAMs in parallel
     - clk
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_START, MBIST_STATUS
     - jtag_tck
   * - ``status_hold``
     - Eight-cycle hold of each status output
     - clk

SRAMs, clock gates, synchronizers and pads sit behind wrapper modules
(``sram_512x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync`` and the pad
wrappers), so that the rest of the RTL names no kit cell.

Memory ports
~~~~~~~~~~~~

Every SRAM request comes from a register. The SRAM takes it at the next
edge, the collar registers ``A_DOUT`` at the edge after, and ``ncc_core``
registers the selected collar's data once more. Read data is therefore
valid three cycles after the cycle in which the request is presented.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - ``search_engine`` port
     - Dir
     - Function
   * - ``tmpl_rd_en``
     - out
     - Template read request
   * - ``tmpl_rd_addr[11:0]``
     - out
     - Bits 11:9 template SRAM, bits 8:0 word
   * - ``tmpl_rd_data[63:0]``
     - in
     - Data, valid three cycles after the request
   * - ``roi_rd_en``
     - out
     - ROI read request, to the searching buffer
   * - ``roi_rd_addr[8:0]``
     - out
     - Word address
   * - ``roi_rd_data[63:0]``
     - in
     - Data, valid three cycles after the request
   * - ``search_buffer``
     - out
     - ROI buffer being searched
   * - ``fill_buffer``
     - out
     - ROI buffer that capture writes, valid from the cycle after
       ``frame_begin``

Engine and host side
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - ``search_engine`` port
     - Dir
     - Function
   * - ``cmd_start``
     - in
     - Start request, one cycle
   * - ``auto_start``, ``prune_en``, ``tmpl_valid``
     - in
     - From ``CONTROL`` and the template valid flag
   * - ``range_x_first[4:0]`` to ``range_t_last[4:0]``
     - in
     - Committed range, copied at start
   * - ``bist_active``
     - in
     - A self-test request or run: abort the search, refuse starts
   * - ``stat_wr``, ``stat_index[4:0]``, ``stat_sum[17:0]``,
       ``stat_energy[25:0]``
     - in
     - Template statistics write, already filtered for busy
   * - ``frame_begin``, ``frame_complete``, ``frame_abort``
     - in
     - Capture events in clk, one cycle each
   * - ``busy``
     - out
     - Search running
   * - ``buffer_state[3:0]``
     - out
     - Two bits a buffer: 0 empty, 1 filling, 2 full, 3 searching
   * - ``err_no_frame``, ``err_no_templates``, ``err_start_busy``,
       ``err_aborted``, ``frame_skipped``
     - out
     - One-cycle events
   * - ``frames_captured[7:0]``, ``frames_skipped[7:0]``
     - out
     - Counters
   * - ``result_valid``
     - out
     - One cycle: the result set below is final
   * - ``result_x[5:0]``, ``result_y[5:0]``, ``result_tmpl[4:0]``,
       ``result_q[15:0]``
     - out
     - Coarse best
   * - ``result_dx[8:0]``, ``result_dy[8:0]``, ``result_da[8:0]``,
       ``result_flags[5:0]``
     - out
     - Refinement, flags in ``RES_FLAGS`` order
   * - ``result_frame[7:0]``, ``result_passes[15:0]``,
       ``result_cycles[23:0]``
     - out
     - Frame number, coarse passes, coarse cycles

``reg_file`` holds a result set from ``result_valid`` until ``spi_cs_n`` is
high, and ``frames_discarded`` is counted there from ``frame_abort``.

Pass boundary
~~~~~~~~~~~~~

The pass side (``search_ctrl``, the paths, the lanes and ``win_stats``) and
the scorer meet at a pass boundary, a one-cycle ``boundary`` pulse that the
pass side raises only while the scorer's ``ready`` is high. At the boundary
between pass p - 1 and pass p:

* the snapshot of pass p - 1 is handed over when ``snap_present`` is set:
  ``snap_acc`` (LANES x 26 bits), ``snap_live`` (lanes in range and not
  pruned), ``snap_tmpl``, ``snap_x0``, ``snap_y`` and ``snap_refine``.
  They hold until the next boundary.
* when pass p - 1 was the first of its group (``snap_first``), the window
  statistics ``stats_sum`` (LANES x 18) and ``stats_energy`` (LANES x 26)
  are valid in that cycle only, and the scorer copies them into its group
  registers.
* ``next_present``, ``next_tmpl`` and ``next_prunable`` describe pass
  p + 1, so that the scorer computes its thresholds during pass p.
  ``next_prunable`` is set for a coarse pass that is the third or later of
  its group, with ``PRUNE_EN`` set.
* the lanes take ``thr`` (LANES x 27 bits) and ``thr_valid`` (LANES), which
  the scorer computed for pass p, and the scorer then clears
  ``thr_valid``.

``ready`` falls at a boundary with a snapshot and rises when every live
lane of it has been scored. The scorer reads template statistics through
two index ports of ``tmpl_stats``. It scores a refinement snapshot without
touching the best and passes each score to ``refine`` with its position and
template. ``search_start`` clears the best to q = 0 at (x_first, y_first,
t_first).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - capture
     - bist
   * - ``clk``
     - 8.333 ns
     - 50 ns
     - 8.333 ns
     - 8.333 ns
   * - ``pix_clk``
     - 20 ns
     - 50 ns
     - 8.333 ns
     - 20 ns
   * - ``jtag_tck``
     - 100 ns
     - 100 ns
     - 100 ns
     - 100 ns

The three clocks are asynchronous in every mode but shift, in which clk and
pix_clk come from one tester clock. Every crossing is one of these:

* pixel words with their address, held in ``pix_clk`` and qualified in
  ``clk`` by a toggle through ``sync_2ff``;
* frame begin, complete and abort, as toggles through ``sync_2ff``;
* ``CAPTURE_EN`` and the ROI origin, through ``sync_2ff`` and then
  qualified at the frame start;
* the self-test request from ``jtag_tck`` to ``clk`` and its acknowledge
  back, each through ``sync_2ff``;
* the self-test results from ``clk`` to ``jtag_tck``, held once ``done``
  is set and qualified by the synchronized ``done``;
* the SPI inputs, each through ``sync_2ff`` in ``clk``.

``rst_n`` asserts at once and releases through ``reset_sync`` in ``clk`` and
in ``pix_clk``. ``jtag_trst_n`` resets the TAP alone. The interface
description gives what each reset does to the ports.

In scan test (``test_mode`` = 1), ``scan_en`` opens every clock gate, the
reset synchronizers pass ``rst_n`` directly, and the TAP is held in reset.
Eight scan chains of equal length (within 2%) are stitched after placement
in placement order. A lockup latch (``sg13g2_dllrq_1``, clocked by the
launching clock) is inserted at every change of clock domain along a chain,
in both directions, and no chain ends on the first stage of a
synchronizer. The TAP is not on a chain, because ``jtag_tck`` is not a
shift clock.

Memory self-test
----------------

``mbist_ctrl`` drives the BIST port of all ten SRAMs with one address,
pattern and command. Each collar compares its own ``A_DOUT`` with the
expected word two cycles after a read and keeps a fail flag and the
address of its first failing read. ``A_BIST_EN`` changes only with no
functional access in the two cycles before and after. March C- takes
10 x 512 accesses, 5,120 cycles, and the run with its entry and exit takes
under 5,200 of the 10,000 cycles allowed.

Area account
------------

The plan's estimates add up to 35,000 instances, and release 1.0 placed
72,046 standard cells after scan replacement with 1,266,558 um2 of cell
area. ``make account`` finds where the difference lies. It synthesizes the
RTL with ``flow/synth.tcl`` as the flow does, but keeps each unit of the
plan as its own level, so that each instance is mapped alone. For each unit
it counts the instances (ABC's buffers aside, because ``flow/scan.tcl``
removes them before placement), the flops and the cell area with every
flop at the area of its scan twin. Mapped alone, the units come to more
instances than the flat synthesis, which optimizes across their
boundaries (14% more with release 1.0's mapping, 3% with ``area_ks_sized``), so
the flat figures follow the tables.

Release 1.0 mapped with the platform's ABC script: ``map -B 0.9`` with no
delay target, then buffering and sizing timed on the Liberty's 100k
wire-load model, on which ABC's ``stime`` reported 741,039 ps. Yosys
substitutes its ``-D`` target only in its own scripts, so the 8,333 ps that
the flow passed never reached the mapping. The flow now writes ABC's script
itself, with a delay target of 6,366 ps. That is the period less 700 ps for
the scan flop's clock-to-Q and setup (about 0.45 ns and 0.25 ns in the slow
Liberty), 250 ps of setup uncertainty, 417 ps of OCV (5% of the period) and
the SRAM clocks' lead of up to 600 ps. The mappings tried are:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Mapping
     - Adders
     - ABC after ``strash; dch``
   * - ``release10``
     - Kogge-Stone
     - ``map -B 0.9``, buffering and sizing on the 100k wire-load model
   * - ``area``
     - Kogge-Stone
     - ``map -D 6366`` with area recovery, no buffering or sizing
   * - ``area_bk``
     - Brent-Kung
     - as ``area``
   * - ``area_bk_sized``
     - Brent-Kung
     - as ``area``, then ``buffer -p``, ``upsize`` and ``dnsize`` to the
       target on the cells' own loads
   * - ``area_ks_sized``
     - Kogge-Stone
     - as ``area_bk_sized``

Sizing does not change the instance count, so the two sized mappings have
the instances of their unsized twins. Flops are the same in every mapping.

.. list-table:: Instances
   :header-rows: 1

   * - Unit
     - Estimate
     - ``release10``
     - ``area``, ``area_ks_sized``
     - ``area_bk``, ``area_bk_sized``
     - scorer widths
     - template statistics read
   * - corr_lane x 16
     - 10,400
     - 21,435
     - 16,602
     - 13,627
     - 16,635
     - 16,681
   * - win_stats
     - 5,600
     - 3,549
     - 3,062
     - 2,675
     - 3,055
     - 3,058
   * - image_path
     - 2,100
     - 3,681
     - 3,003
     - 3,006
     - 3,003
     - 3,003
   * - tmpl_path
     - 600
     - 1,327
     - 1,225
     - 1,115
     - 1,225
     - 1,225
   * - tmpl_stats
     - 2,400
     - 8,315
     - 6,343
     - 6,343
     - 6,343
     - 3,905
   * - scorer
     - 7,000
     - 31,168
     - 26,989
     - 26,413
     - 26,726
     - 26,921
   * - refine
     - 800
     - 1,788
     - 1,519
     - 1,377
     - 1,519
     - 1,519
   * - search_ctrl
     - 600
     - 2,066
     - 1,948
     - 1,940
     - 1,948
     - 1,948
   * - spi_slave, reg_file
     - 1,200
     - 2,936
     - 2,439
     - 2,502
     - 2,439
     - 2,439
   * - pix_capture
     - 500
     - 1,344
     - 1,020
     - 1,032
     - 1,020
     - 1,020
   * - sram collars x 10
     - 2,700
     - 2,270
     - 1,530
     - 1,530
     - 1,530
     - 1,530
   * - mbist_ctrl
     - 300
     - 260
     - 228
     - 226
     - 228
     - 228
   * - jtag_tap
     - 500
     - 663
     - 550
     - 550
     - 550
     - 550
   * - misc
     - 300
     - 1,534
     - 912
     - 910
     - 912
     - 912
   * - Total
     - 35,000
     - 82,336
     - 67,370
     - 63,246
     - 67,133
     - 64,939

.. list-table:: Flops
   :header-rows: 1

   * - Unit
     - Release 1.0 RTL
     - scorer widths
   * - corr_lane x 16
     - 1,616
     - 1,616
   * - win_stats
     - 878
     - 878
   * - image_path
     - 1,078
     - 1,078
   * - tmpl_path
     - 275
     - 275
   * - tmpl_stats
     - 1,408
     - 1,408
   * - scorer
     - 2,989
     - 2,954
   * - refine
     - 182
     - 182
   * - search_ctrl
     - 339
     - 339
   * - spi_slave, reg_file
     - 544
     - 544
   * - pix_capture
     - 333
     - 333
   * - sram collars x 10
     - 740
     - 740
   * - mbist_ctrl
     - 62
     - 62
   * - jtag_tap
     - 136
     - 136
   * - misc
     - 166
     - 166
   * - Total
     - 10,746
     - 10,711

.. list-table:: Cell area after scan replacement (um2)
   :header-rows: 1

   * - Unit
     - ``release10``
     - ``area``
     - ``area_bk``
     - ``area_bk_sized``
     - ``area_ks_sized``
     - scorer widths
     - template statistics read
   * - corr_lane x 16
     - 274,598
     - 239,861
     - 220,206
     - 220,013
     - 239,756
     - 239,693
     - 239,985
   * - win_stats
     - 78,770
     - 75,079
     - 72,629
     - 72,622
     - 75,075
     - 75,030
     - 74,950
   * - image_path
     - 89,528
     - 89,858
     - 89,878
     - 88,920
     - 88,900
     - 88,900
     - 88,900
   * - tmpl_path
     - 26,296
     - 25,312
     - 24,568
     - 24,543
     - 25,290
     - 25,290
     - 25,290
   * - tmpl_stats
     - 144,656
     - 132,729
     - 132,729
     - 132,729
     - 132,729
     - 132,729
     - 116,700
   * - scorer
     - 436,110
     - 401,266
     - 397,221
     - 395,996
     - 400,049
     - 395,591
     - 395,861
   * - refine
     - 25,318
     - 22,841
     - 22,004
     - 21,948
     - 22,819
     - 22,819
     - 22,819
   * - search_ctrl
     - 36,354
     - 35,341
     - 35,240
     - 35,169
     - 35,269
     - 35,269
     - 35,269
   * - spi_slave, reg_file
     - 53,816
     - 50,630
     - 50,823
     - 50,716
     - 50,514
     - 50,514
     - 50,514
   * - pix_capture
     - 29,714
     - 28,889
     - 29,019
     - 28,675
     - 28,546
     - 28,546
     - 28,546
   * - sram collars x 10
     - 60,311
     - 54,251
     - 54,251
     - 54,251
     - 54,251
     - 54,251
     - 54,251
   * - mbist_ctrl
     - 5,634
     - 5,349
     - 5,303
     - 5,303
     - 5,347
     - 5,347
     - 5,347
   * - jtag_tap
     - 12,959
     - 12,341
     - 12,341
     - 12,341
     - 12,341
     - 12,341
     - 12,341
   * - misc
     - 21,537
     - 18,151
     - 18,139
     - 18,015
     - 18,028
     - 18,028
     - 18,028
   * - Total
     - 1,295,601
     - 1,191,898
     - 1,164,351
     - 1,161,241
     - 1,188,914
     - 1,184,348
     - 1,168,801

The flat synthesis, which the flow places, gives these figures after scan
replacement (``flow/scan.tcl``) and after detailed placement with setup at
the slow corner, with scan flops, clock gates, OCV and uncertainty (run
r10). Func, capture and bist give the same worst slack in every trial. All
trials ran on release 1.0's 79-step core with the placement script of
release 1.0, except the last row.

.. list-table::
   :header-rows: 1
   :widths: 22 12 13 12 13 14 14

   * - Mapping
     - Cells
     - um2
     - Placed cells
     - Placed um2
     - WNS (ns)
     - TNS (ns)
   * - ``release10``
     - 72,046
     - 1,266,558
     - 84,307
     - 1,366,376
     - -0.031
     - -0.031
   * - ``area``
     - 65,106
     - 1,173,570
     - 78,589
     - 1,287,115
     - -1.231
     - -264.845
   * - ``area_bk``
     - 61,718
     - 1,152,264
     - 75,579
     - 1,273,076
     - -1.764
     - -830.929
   * - ``area_bk_sized``
     - 61,718
     - 1,149,364
     - 75,913
     - 1,272,642
     - -2.012
     - -960.509
   * - ``area_ks_sized``
     - 65,106
     - 1,170,723
     - 78,978
     - 1,289,240
     - -0.034
     - -0.034
   * - ``area_ks_sized``, 78-step core, placement repaired twice
     - 65,106
     - 1,170,723
     - 78,815
     - 1,288,269
     - -0.015
     - -0.015

Left unsized, the area mappings leave drivers at the smallest size and
gates that have no larger size in the library (``nand3b``, for one) on the
critical paths, and the placement's setup repair stalls on them. For
``area`` it stopped at -0.738 ns, and a trial with 20,000 passes allowed
still stood at -0.741 ns after 900 iterations, when it was stopped. Brent-Kung adders
slow the scorer's threshold path, from ``job_tmpl`` through the template
statistics and the job variance to ``thr_value``, beyond what the repair
can recover, sized or not. ``area_ks_sized`` keeps the Kogge-Stone adders,
buffers and sizes in ABC to the target (``stime`` 5,527 ps), and places
within 3 ps of release 1.0. A second trial at a 5,900 ps target gave the
same netlist byte for byte. With the setup repair aimed at a 0.05 ns margin
the same placement reaches +0.002 ns, and on the 78-step core of the new
outline a second repair after legalization recovers what legalization
costs (-0.302 ns to -0.015 ns). ``area_ks_sized`` is the area recovery's
mapping. The flow keeps ``release10``, with which the layout closes, until
a smaller outline closes with the recovery (section Floorplan).

Units above their estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts below are those of ``area_ks_sized``, the area recovery's mapping, on
release 1.0's RTL unless another is named. ``win_stats``, the SRAM collars, ``mbist_ctrl`` and
``jtag_tap`` stay within a quarter of their estimates. No unit holds a
register that serves only debug or test.

``corr_lane`` x 16 (16,602 against 10,400)
   Each lane holds 101 flops: the 16-bit product register, the 26-bit
   accumulator, the 26-bit snapshot with its live bit, a 27-bit copy of
   the threshold with its armed bit, and pass state. The plan left out the
   product register and the threshold copy (43 flops a lane), and the
   prune compare is a 28-bit sum of the accumulator and the signed bound
   compared with the threshold. The threshold copy must stay, because the
   scorer writes the next pass's thresholds while the lanes prune with the
   current ones. Release 1.0's delay mapping gave 21,435.

``image_path`` (3,003 against 2,100)
   The two row buffers hold seven 64-bit words each (896 flops) and the
   window register 136 bits. Every row-buffer bit selects between a new
   word and the byte shift, and every window bit between the two buffers,
   so about 1,030 two-way multiplexers make up most of the other cells.
   Seven words is the least that holds LANES + 31 pixels from any start
   within a word.

``tmpl_path`` (1,225 against 600)
   The template word is held twice, in a prefetch register and in the
   serializer. The remaining template sum for pruning takes 109 flops (the
   pass's pixel sum as fetched and as used, the running remainder and
   255 x R in two 27-bit copies for the lane fan-out) with a 19-bit and a
   27-bit subtractor, which the plan's description leaves out.

``tmpl_stats`` (6,343 against 2,400)
   The storage is exactly the planned 32 x 44 bits behind one clock gate
   per entry. Three 32-way read ports (two of 44 bits for the scorer and
   one of 18 bits for ``tmpl_path``) take the other 4,900 cells, about 46
   cells a read bit.

``scorer`` (26,989 against 7,000)
   The Booth multiplier alone maps to about 10,600 cells with 460 flops,
   because each of its 13 radix-8 digits selects a 39-bit multiple in
   redundant binary and twelve redundant-binary adders of up to 74 bits
   reduce them, in three registered stages. The divider takes about 1,800
   cells, with a 74-bit subtraction every step for an exact 16-bit
   quotient of 72-bit operands. The scorer's own logic holds 704 flops of
   group statistics (which design review case R2 requires), 432 of
   thresholds for the next pass, 588 in the four threshold slots and 299
   in the scoring datapath, with three 16-way lane multiplexers, two
   37-bit operand multiplexers, six 37-bit subtractors and a 74-bit
   compare. The estimate is below the multiplier alone.

``refine`` (1,519 against 800)
   Seven 16-bit score registers collect each refinement score whose
   position and template match the centre or one of its six neighbours,
   which needs nine small equality compares. The fit itself, with four
   16-bit comparators and the 17-bit divisor, is what the estimate covered.

``search_ctrl`` (1,948 against 600)
   Besides the sequencing, the unit holds three pass descriptors (previous,
   current and next), the 30-bit working range, the refinement centre and
   angle neighbours, the counters that the result reports (passes, cycles,
   frames), 37 flops of delay lines that set the fixed latencies, and 16
   lane-live flops each with its own 7-bit add and compare. The estimate
   covered the sequencing alone.

``spi_slave``, ``reg_file`` (2,439 against 1,200)
   Most of the 544 flops are copies that the interface description
   requires: the 114-bit result set held twice (pending and visible), the
   ROI origin three times and the search range twice. A hold multiplexer
   sits in front of nearly every register.

``pix_capture`` (1,020 against 500)
   The pixel word is held three times (the packer, the word held in
   ``pix_clk`` for eight pixels and the word register in ``clk`` that
   writes the ROI buffer), with about 190 hold multiplexers. The ROI
   origin crossing, the 13-bit column and line counters and the frame
   checks take the rest.

``misc`` (912 against 300)
   This row is what ``fieldfare_chip``, ``ncc_core`` and ``search_engine``
   hold outside the units, with ``status_hold`` and ``reset_sync``. Most of
   it is the SRAM traffic of ``ncc_core``, which the plan gave to no unit:
   the selection of the template read data from eight SRAMs, the ROI read
   selection, 128 flops that register both read words and the address and
   enable selection for ten SRAMs. The spare cells are placed after
   synthesis and are not in this count.

Recovery in the RTL
~~~~~~~~~~~~~~~~~~~

Three changes were tried in the RTL and none is kept:

* The scorer's threshold slots, job scale and divisor were declared wider
  than the algorithm's values reach. A window's variance vI is at most
  512 x 512 x 255\ :sup:`2`, below 2\ :sup:`34`, and vT is below
  2\ :sup:`36`, so the bound ceil((B + 1) vT vI / 65,536) is below
  2\ :sup:`70` and (B + 1) vT below 2\ :sup:`52`. Cutting the slot bound
  from 74 to 70 bits, the window variance slot from 36 to 34, the divisor
  from 72 to 70 and the job scale from 53 to 52 (column "scorer widths",
  scorer line) passed the bench, with the scorer's outputs equal to
  release 1.0's cycle for cycle, kept coverage at 99.66% of lines and
  99.05% of branches and the mutants at 26 of 30. It saves only 35 flops
  and 1,977 um2 in the flat synthesis (65,188 cells and 1,168,746 um2),
  and on the 78-step core its netlist placed at -0.479 ns and -12.822 ns
  of TNS (``score_window_variance``, ``thr_value``), against -0.015 ns for
  release 1.0's RTL.
* Reading ``tmpl_stats`` as an AND-OR of the decoded entries instead of a
  tree of selections (column "template statistics read", on top of the
  scorer widths) saves 2,194 instances and 15,547 um2 in the account, and
  1,065 cells and 7,140 um2 in the flat synthesis. On the 79-step core it
  placed at -0.488 ns and -41.740 ns of TNS (``score_numerator``,
  ``job_scale``). Its text also draws a mutant that the bench cannot catch
  (an entry's energy never reset, while the bench writes every statistic
  after each reset before it searches), which leaves the mutants check at
  25 of 30, below its bar of 85%.
* One 44-bit lane port for the group statistics, shared by the threshold
  steps and the scoring lane, saves 764 instances, but its select adds a
  path from the threshold state into ``slot_bound``, and with release
  1.0's mapping it placed at -0.303 ns. With the lane register chosen a
  cycle ahead it placed at -0.596 ns.

A clock gate in place of the hold multiplexers of the 704 group
statistics flops needs a scan-enable port on the scorer and changes to its
unit benches, and was not tried. The group statistics copies themselves
stay, because the last pass of a group is scored during the next group's
first pass, after ``win_stats`` has overwritten its results (design
review, case R2). The placed timing of the scorer's paths moves by tenths
of a nanosecond with small changes of its netlist, so each RTL change is
judged on its own placement.

Floorplan
---------

The first synthesis at LANES = 16 gave 72,650 standard cells after scan
replacement, with 10,710 scan flops, and 1.26 mm2 of cell area.

The outline was frozen with the RTL. At freeze, scan replacement gave
71,900 standard cells and 1,261,741 um2 of cell area, beside 1,501,024 um2
of SRAM. Clock trees, hold cells, antenna diodes and repair buffers grow
the cell area by about 1.20 times from there to the routed design (run
b07), so 53% utilization of the routed design needs a core of
(1,261,741 x 1.20 + 1,501,024) / 0.53 = 5,688,893 um2, 2,385.1 um square.
Rounded up to the 30.24 um grid, which is whole sites (0.48 um) and whole
rows (3.78 um) both, that is 79 steps, 2,388.96 um square. The pad ring
adds 70 um of seal-ring space, a 70 um bond pad, the 180 um pad and 40 um
for the core ring on each side, 360 um, rounded up to 12 grid steps
(362.88 um). The die is therefore 3,114.72 um square, 9,701,480 um2, with
bond pads at 150 um pitch. The floorplan places this outline whatever a
later synthesis gives, and reports the utilization that it leaves.

The area recovery (section Area account) was tried on a 78-step core,
2,358.72 um square in a die of 3,084.48 um square with bond pads at 148 um
pitch (run b24). Its routed cell area, 1,477,649 um2, grew 1.262 times
from scan replacement, and with the SRAMs it fills 53.54% of that core and
would fill 52.19% of the 79-step core, so 78 steps is the whole step
nearest 53%, and one step of core is 76,092 um2 of routed cell area at
53%. Setup in that run ended at -0.470 ns, so the outline stays at 79
steps until a run of the 78-step core closes. The design review's cases
O1 to O9 give what the smaller outline changes.

The plan's estimate was 32,000 instances, about 0.80 mm2, and a core of
2,140 um. The scorer alone takes 21,000 to 32,000 cells (depending on how
ABC maps it) against the 7,000 estimated, and ABC's delay mapping, which
the 120 MHz clock needs, adds about half again to every unit. Fewer lanes
do not bring the count near 32,000: 12 lanes save about 4,400 cells, 6%,
and need three groups a row, so a full search takes 3,072 passes instead
of 2,048, a third less throughput. LANES stays at 16.

The ten SRAMs are unrotated, in five strips of two, 1,573.76 um wide and
centred, with corridors of 407.6 um east and west. From north to south:

.. list-table::
   :header-rows: 1

   * - Strip
     - Orientation
     - Pins face
   * - ``u_tmpl0``, ``u_tmpl1``
     - R0
     - south, into channel N
   * - channel N (120 um)
     - 
     - collars of ``u_tmpl0`` to ``u_tmpl3``
   * - ``u_tmpl2``, ``u_tmpl3``
     - MX
     - north, into channel N
   * - ``u_roi0``, ``u_roi1``
     - R0
     - south, into the lane array
   * - centre band
     - 
     - lanes, statistics, scorer, control
   * - ``u_tmpl4``, ``u_tmpl5``
     - R0
     - south, into channel S
   * - channel S (120 um)
     - 
     - collars of ``u_tmpl4`` to ``u_tmpl7``
   * - ``u_tmpl6``, ``u_tmpl7``
     - MX
     - north, into channel S

The 64-bit ROI words and the 128-bit window stay at the top of the centre
band, under the ROI strip. Template words leave each channel through its
ends and the corridors. Capture sits in the west corridor by the pixel
pads, and SPI, TAP and status in the east corridor by theirs.

The clock pad at the south-west corner drives a trunk up the west corridor
to the centre band and a balanced tree there, with branches through the
corridors into the channels. Insertion must be at most 3.5 ns from the pad
and skew at most 0.6 ns over every sink, SRAM clock pins included. The
SRAM clock pins lead their registers by up to 0.6 ns, which covers the
SRAM input hold of up to 1.05 ns at the slow corner and widens the DOUT
path.

The core ring is on TopMetal1 and TopMetal2, fed by the six VDD and six VSS
pads: a VDD and a VSS line, each 10 um wide, the inner one 6 um outside the
core. Its top and bottom sides are on TopMetal2 and run side by side along
the whole core, so the two lines stand 5 um apart, the kit's recommended
TopMetal2 space beside a line wider than 5 um over a run of more than 50 um
(TM2.bR). TopMetal1 straps run vertically and TopMetal2 straps horizontally over
the core, Metal5 straps cross the SRAMs' Metal4 supply pins, and Metal1
follow-pins feed the rows. Signals use Metal1 to Metal5.

Timing budget at the slow corner
--------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM ``A_DOUT`` to its collar register
     - 6.42 ns, 5% OCV and 0.25 ns uncertainty leave about 1.3 ns, more
       with the early SRAM clock
   * - Lane accumulate loop
     - one 26-bit add in one cycle
   * - Template broadcast to the lanes
     - two register stages
   * - Booth multiplier
     - three stages
   * - Prune decision to the lane clock gate
     - at most 6 cycles after the row's last pixel
   * - ``jtag_tdo``
     - 5 ns from the falling edge, pads included, which the slow corner
       misses (6.02 ns in run b25)
   * - Pixel inputs
     - 9 ns maximum and 2 ns minimum against ``pix_clk``, registered at
       the pads

Setup must be within 5% of the period (WNS no worse than -0.42 ns) after
placement, with scan flops, clock gates, OCV and uncertainty, before
routing starts.
