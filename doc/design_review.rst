Fieldfare design review
=======================

Fieldfare's plan was checked before design work by working concrete cases
through it: ordinary searches, limits, errors and mode changes, and the
timing, area and power budgets. Each fault below was shown with a failing
case. The plan and the specification were changed for every fault except
R9, where the reason for keeping the limits is given. A second round over
the specification added the cases S1 to S6, and a later review of the
landed design and its runs the cases L1 to L5. The outline of release 1.1
was reviewed in the cases O1 to O9.

The last column names the check that covers each row. Bench runs are
selected with ``+test=NAME`` and take their cases from ``tests/cases`` (a
list of cases with ``+case=``). You run the reference model's own tests
with ``python3 model/test_ncc_model.py`` and rebuild the bench cases with
``python3 model/gen_cases.py``. The sign-off run and the project's own
scripts are started by ``make signoff``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A near-perfect match in group 0 lets every later lane prune after
       row 0, so a pass ends at about cycle 38. The scorer still needs
       about 272 divider cycles and 416 multiplier issues for the previous
       snapshot, which the next one overwrites. The next pass then prunes
       with the previous template's thresholds and can drop the true best.
     - High
     - Each threshold carries a valid bit for its own pass, and a lane
       without one is never pruned. A pass ends only after the scorer has
       finished the previous snapshot, and pruned lanes are not scored.
       Pruning therefore gains at most about a factor of two.
     - ``+test=pruned`` with cases ``pruned_on`` and ``pruned_off``
       (equal to each other and to the model), case ``pruned_near``,
       model test ``test_pruned_equals_unpruned``
   * - R2
     - Template 31 of group g is scored during the first pass of group
       g + 1, while ``win_stats`` already sums the new windows, so its num
       and vI use the wrong group's statistics.
     - Medium
     - The scorer copies each lane's window sum and energy (44 bits) into
       its own group registers at the end of the group's first pass.
     - ``+test=refine`` with case ``r2`` (best is template 31 at lane 15,
       different windows in the next group)
   * - R3
     - With the best at x = 31 and scores of 35,000, 40,000 and 44,000 at
       x = 30, 31 and 32, the parabola gives +4.5 pixels (1,152 in 1/256
       steps). A flatter curve overflows the offset field. The same
       happens at y = 31, at the edges of a narrowed rectangle and at an
       angle neighbour outside a narrowed template range.
     - Medium
     - A neighbour that scores at least the centre clamps the offset to
       128 toward it and sets ``CLAMP``. A neighbour outside the ROI or
       the template range gives 0 and sets ``EDGE``.
     - ``+test=refine`` with cases ``r3_x32``, ``r3_y32``, ``r3_rect`` and
       ``r3_angle15``, model test ``test_refine_offsets``
   * - R4
     - The swap fired only when a frame completed with the engine idle.
       A frame completing during a search was never swapped in, so the
       next search repeated the old frame, or every later frame was
       dropped with the error stuck. A start after reset searched
       uninitialised memory.
     - High
     - Buffer states are levels (empty, filling, full, searching). An
       idle engine takes a waiting full buffer. A new frame overwrites an
       unsearched full one and counts as skipped. A start without a full
       buffer is refused with ``NO_FRAME``, and a frame that completes in
       the cycle of a start is the one searched.
     - ``+test=buffers``, model tests ``test_buffers_*``
   * - R5
     - A group needs LANES + 31 pixels. At 20 lanes that is 51 pixels
       against a 48-pixel row buffer, and refinement's group starting at
       x - 1 is not word-aligned. On the 32-wide grid, 17 to 20 lanes
       still need two groups a row and 12 to 15 need three.
     - Medium
     - Each row buffer holds a whole 64-pixel row. The specification
       gives the tiling and the pass count for every LANES, and the choice
       is recorded with the first synthesis.
     - Model test ``test_group_spans`` (every coarse group and every
       refinement start for 12 to 20 lanes, and a failing 48-pixel row),
       the bench runs at the chosen LANES against the model's cases
   * - R6
     - A self-test started during a search reads its own patterns into the
       score. Capture words land next to an ``A_BIST_EN`` change. A TAP
       reset in mid-run drops or restarts the run. Afterwards every word
       is 0, so the next search reports (0, 0) with no error.
     - Medium
     - The TAP requests a run by a request and acknowledge handshake, and
       each request runs exactly one complete March C-. Results hold until
       the next request or ``rst_n``. A request aborts a search
       (``ABORTED``), discards a frame in capture, and keeps functional
       accesses two cycles away from every ``A_BIST_EN`` change. After a
       run both buffers are empty and the templates are invalid.
     - ``+test=bist``, model test ``test_buffers_bist_mid_capture``
   * - R7
     - ``rst_n`` pulsed at bit 3 of an SPI write's data releases with
       ``spi_cs_n`` still low. The slave takes the remaining bits as a new
       command (0xC8) and writes a register that the host never addressed.
       A release in mid-frame, or ``pix_clk`` restarting after a release,
       captures a partial frame.
     - Medium
     - The SPI slave arms only after it has sampled ``spi_cs_n`` high.
       Capture arms only on a new frame and discards a frame with fewer
       than 64 complete ROI lines. The interface description gives the
       shortest gap from the release of ``rst_n`` to a transfer.
     - ``+test=reset``
   * - R8
     - Launched on the falling edge of ``jtag_tck`` and strobed on the next
       rising edge, ``jtag_tdo`` has 5 ns less 0.25 ns of uncertainty. The
       input pad, clock inverter, flop and output pad into 5 pF take
       5.08 ns at the slow corner with OCV, a slack of -0.33 ns.
     - High
     - ``jtag_tdo`` changes on the falling edge, as IEEE 1149.1 requires,
       and its 45 ns output delay counts back from the rising edge that
       captures it. The board's driver, the input pad and the output pad
       alone take 4.76 ns, so the path misses at the slow corner: 6.02 ns
       from the falling edge, a slack of -1.27 ns in run b25. The miss
       stands in ``signoff/pending``, and the interface description and
       the production test give the strobe point and the ``jtag_tck``
       rate that keep 45 ns for the board.
     - Sign-off setup and hold on ``jtag_tdo`` in every mode at each
       corner
   * - R9
     - The cell ceiling of 64,000 is twice the estimate, and no limit
       bounds insertion delay, skew or utilization, so a tree with 5 ns of
       insertion on a 40% core would still pass sign-off.
     - High
     - No change to the limits. Synthesis settings alone move the cell
       count by half, so the ceiling stays at twice the estimate. The
       project's own scripts count instances after scan insertion against
       32,000, and measure insertion from the clock pad, skew over every
       sink with the SRAM clock pins, and core utilization. A miss stands
       in ``signoff/pending``.
     - Those scripts under ``make signoff``, each seen to fail once on a
       bad input
   * - R10
     - ``A_DIN`` and ``A_BM`` need 1.05 ns of hold at the slow corner, not
       0.85 ns. With balanced clocks each of 2,810 checked inputs needs
       about 0.77 ns, two delay cells, about 87,000 um2 in all, which is
       10% of cell area against the 8% limit.
     - Medium
     - The SRAM clock pins lead the registers that feed and capture them
       by up to 0.6 ns, inside the skew target, which also widens the DOUT
       path. Broadcast bits take their delay ahead of their fan-out. Hold
       cells are planned at about 3% of cell area.
     - The project script for hold-cell area after repair, sign-off hold
       at both corners on every SRAM input. RTL simulation cannot show it.
   * - R11
     - March C- accesses all ten SRAMs every cycle, about 89 mW against
       about 3 mW of SRAM power in the workload. That is about 1.9 times
       the power that sizes the grid, and a grid sized for the workload
       alone drops about 3.8% during a self-test at 120 MHz.
     - Medium
     - The straps are sized for the self-test as well.
     - The project's static IR run with the self-test's activity, held
       to 2%
   * - R12
     - The plan had TopMetal1 horizontal and TopMetal2 vertical, the
       reverse of the PDK's technology LEF.
     - Low
     - TopMetal1 runs vertically and TopMetal2 horizontally.
     - The floorplan check of the grid's layers and directions

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With ``AUTO_START`` set, a host burst that reads ``RES_X`` to
       ``RES_CYCLES`` while a search ends returns some fields of one frame
       and the rest of the next.
     - Medium
     - ``reg_file`` writes a new result set in a single cycle, only while
       ``spi_cs_n`` is high. A set that arrives during a transfer waits
       for its end.
     - ``+test=results`` (a read burst held open while a search delivers
       its result)
   * - S2
     - A camera line that ends inside the ROI (640-pixel lines with
       ``ROI_X`` = 600, or ``pix_lval`` falling early) leaves the previous
       frame's pixels in the buffer, and the frame is still accepted as
       full.
     - High
     - An ROI line counts only when all 64 of its pixels arrived, and the
       pixel packer is cleared at every line end. A frame without 64
       complete ROI lines is discarded and counted in
       ``FRAMES_DISCARDED``.
     - ``+test=buffers`` (640-pixel lines and a cut line)
   * - S3
     - Setting LANES to the value nearest 32,000 instances picks 13 or 14
       lanes, which need three groups a row, so a full search takes 3,072
       passes instead of 2,048 and loses a third of the throughput.
     - Medium
     - LANES stays 16, and 32,000 instances is an estimate. The instance
       count after scan insertion is reported against it.
     - The project's instance count under ``make signoff``,
       ``+test=workload`` (``FIGURE pass_cycles``), model test
       ``test_pass_order``
   * - S4
     - The search range registers had no rule for a write during a
       search, so a host that narrows the range for the next frame can
       change the current search between groups, and refinement can use a
       template range that the coarse search did not.
     - Medium
     - The range is staged in ``X_FIRST`` to ``T_LAST`` and committed by
       ``COMMAND.RANGE_COMMIT``. A start copies the committed range into
       working registers, which hold through refinement.
     - ``+test=results`` (a commit during a search, a refused commit)
   * - S5
     - The refinement offset was undefined when both neighbours outscore
       the centre, or when all three scores are equal (a round part whose
       rotated templates are identical).
     - Medium
     - The offset is +128 or -128 toward the larger neighbour with
       ``CLAMP``, and 0 with ``CLAMP`` when the neighbours are equal,
       three equal scores included.
     - ``+test=refine`` with cases ``c5_both`` and ``c5_round``, model
       test ``test_refine_offsets``
   * - S6
     - Scan chains got a lockup latch only where they pass from
       ``pix_clk`` to ``clk``. A chain that passes from ``clk`` to
       ``pix_clk`` fails hold in shift, where both clocks come from one
       tester clock through different trees.
     - Medium
     - A lockup latch is placed at every change of clock domain along a
       chain, in both directions.
     - The chain check (``scripts/check_chains.py``), which requires a
       lockup latch at every change of clock along a chain, and the scan
       shift simulation of the final netlist through every chain
       (``scripts/netlist_sim.py --check scan``), both under
       ``make signoff``

Later review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - With the camera running, the host moves the ROI from x = 248
       (0x0F8) to x = 256 (0x100) by writing 0x08 and then 0x09. For the
       time between the two bytes (about 800 ns at 10 MHz) ``ROI_X`` reads
       0x000 in ``pix_clk``, since each bit crosses through its own
       synchronizer, and a frame that starts then is captured at x = 0 and
       searched as a valid frame. The rule to change the origin between
       frames cannot be followed, because the host does not see frame
       starts.
     - High
     - ``ROI_X`` and ``ROI_Y`` are staged, and ``COMMAND.ROI_COMMIT``
       copies both to the committed origin in one write. The committed
       origin is held in ``clk`` and passes to ``pix_clk`` behind a
       synchronized request toggle, with an acknowledge back, and each
       frame takes it at its start. ``STATUS.ROI_PENDING`` shows a commit
       in flight. The interface description gives which frame uses which
       origin.
     - ``+test=roi_commit`` (commits around frame starts, the two-byte
       move of the failing case), the unit bench of the capture path, and
       the sign-off's crossing check of the new qualified crossing
   * - L2
     - A rebuild from an empty build folder took about 7.2 hours to the
       GDS (runs b19 and b20: four post-route ECO rounds of 204 minutes,
       the clock trim of 34) and the sign-off 88 minutes more, longer
       than a working session. Routed long nets carried up to 1.7 times
       their global-route capacitance (run b07), data slews up to 2.15 ns
       reached registers because nothing before routing held them (run
       b09), and extracted setup fell to -3.26 ns from -0.41 ns on the
       global routes (run b19).
     - High
     - Wire estimates before routing take the platform's layer values
       scaled by the slow corner's extraction factor of 1.11, the repairs
       before routing hold data slews to 0.8 ns at the slow corner, and
       the clock tree is built and balanced on those estimates. A post-route
       stage that changes nothing skips the router, only the last ECO
       round repairs antennas, and the hand-off views are built beside
       the sign-off command.
     - The clean run's record (run b22), which gives each stage's minutes
   * - L3
     - The sign-off's ``clock_skew_ns`` read 1.021 ns on run b20 against
       the project's 0.537 ns over every clk sink, and the difference was
       not explained.
     - Medium
     - The 1.021 ns spans clk at the slow corner from the rising-edge
       arrival at ``u_core.u_capture.word_wr_data[47]`` (2.363 ns) to the
       falling-edge arrival at the lockup latch ``scan_lockup_7``
       (``GATE_N``, 3.384 ns), which is a negative-level latch. The clock
       input pad passes a falling edge about 0.65 ns later than a rising
       one at the slow corner (0.47 ns and 1.12 ns past the half period
       at its core pin), and the tree adds the same delay to both edges.
       The figure therefore includes the pad's duty-cycle distortion. The
       project's check times every clk sink on the rising edge, the
       lockup latches included (2.48 to 2.70 ns), so no sink is left out,
       and the tree meets the skew target on each edge.
     - The project's clock check under ``make signoff``, and the run
       record of the clean run (run b22)
   * - L4
     - ``spi_miso`` is an ``sg13g2_IOPadOut16mA`` driven at all times,
       and goes low about three core cycles after ``spi_cs_n`` rises, so
       it fights another slave on a shared bus.
     - Medium
     - The interface description states that ``spi_miso`` is always
       driven and low within 5 ``clk`` cycles of ``spi_cs_n`` rising, and
       that the SPI bus cannot be shared.
     - Every bench run (``spi_miso`` low while ``spi_cs_n`` is high), and
       ``+test=roi_commit`` (the bound after a read that ends on a 1)
   * - L5
     - The README's instance row put 83,895 placed cells and 93,270
       routed cells against the specification's estimate of 32,000
       instances after scan insertion, which counts neither.
     - Low
     - The README gives the instances after scan insertion from the clean
       run beside the placed and routed counts, and the specification
       keeps its account of why the count is above the estimate.
     - The sign-off's size check (cells, buffers and ties aside) and the
       clean run's record

Outline review for release 1.1
-------------------------------

Release 1.1 proposes a core of 78 grid steps (2,358.72 um square, die
3,084.48 um square) in place of release 1.0's 79 steps (2,388.96 um and
3,114.72 um), after the area recovery in synthesis took the cell area after
scan replacement from 1,266,558 um2 to 1,170,723 um2. The pad order, the
corner clock pad, the five SRAM strips with their 120 um channels, the
power grid and the six core supply pads per rail stay. Each corridor beside
the strips narrows from 407.6 um to 392.5 um and the centre band from
1,172.3 um to 1,142.0 um, so the standard cells lose 143,570 um2, 3.6% of
the core outside the SRAMs and their halos.

The cases were worked on run b24, which builds the 78-step outline
from the recovered netlist up to the repair on global routes, against run
b22 and release 1.0's placement (equal to run b22's in cell area and
timing). Two measures were added to the runs' own reports. Each placed
database was routed globally with the flow's layers and adjustments,
before the clock tree and without repair, leaving out the unbuffered clock
nets of more than 1,000 pins, and the wires were counted where they cross
each corridor, the channels and the top of the centre band, against the
tracks that the router's resource report leaves on each layer. The static
drop was solved with the grid session of the project's IR check
(``scripts/check_ir.tcl``) on both placed databases, with the same power
spread over the standard cells by area and over the ten SRAMs equally, so
that the ratio of the two outlines scales run b22's measured drop.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Sixteen pads a side on the 3,084.48 um die. Between the 180 um
       corners each pad row is 2,444 um long (2,474 um before) and holds
       1,280 um of 80 um pad cells. In run b24's floorplan the pads sit at
       148.00 um pitch (150.00 um before), 68 um from one corner and 76 um
       from the other, and 1,164 um of I/O filler closes every gap (68 um
       as cells of 50, 10, 5, 2 and 1 um), so the supply rails of the pad
       ring stay continuous. Each 70 um bond pad lies 5 um outside its cell
       and 65 um inside the die edge, with its 70 x 5 um bridge on Metal2
       to TopMetal2 (64 of 64). The passivation openings of the kit's bond
       pad are 65.7 um square and 82.3 um apart, against a space of 8.4 um
       (Pad.bR) and a width of 30 to 150 um (Pad.aR, Pad.a1). The distance
       to the seal ring (Pad.d, Pad.dR) depends only on the die edge and
       does not change.
     - None
     - No fault. The floorplan check passes on run b24's placement, with 16
       pads on each side in the pin table's order, every pad facing out.
     - Run b24, floorplan database and ``scripts/check_floorplan.py``,
       the DRC of ``make signoff`` (pad and seal-ring rules)
   * - O2
     - Template words leave channels N and S through their ends and run
       along the corridors to the centre band, the BIST buses take the same
       way to the collars of all ten SRAMs, and the ROI words and the
       128-bit window run under the ROI strip. The SRAMs block Metal1 to
       Metal4, so every vertical wire between a channel and the band passes
       in a corridor, which keeps 913 derated vertical tracks across its
       width instead of 947. On the placed databases the busiest corridor
       crossing is the west corridor beside the ROI strip, 345 wires
       (37.8%) against 243 (25.7%) for release 1.0. Beside ``u_tmpl2`` and
       ``u_tmpl3`` the corridors carry 229 and 253 wires (25.1% and 27.7%)
       against 105 and 192. The channel ends carry at most 202 of 379
       tracks (53.4%) against 194 (51.3%), and the top 150 um of the centre
       band 216 and 256 of 468 tracks (46.2% and 54.8%) against 256 and
       256. Neither placement overflows.
     - None
     - No fault. Run b24's own global route, after the tree, the hold
       repair and 2,702 diodes at the SRAM pins, has no overflow on any
       layer (Metal2 34.5%, Metal3 33.1%, Metal4 15.5% and Metal5 14.0% of
       the derated resources, 8,036,870 um of wire on 83,684 nets), as run
       b22's had none. No congestion report was written, because the
       router writes one only for overflow.
     - Run b24, global route log and report (overflow 0), the global
       and detailed routing of ``make signoff``
   * - O3
     - clk from the south-west corner pad on run b24's tree. The trunk runs
       from the pad (x 428 um) up the west corridor at x 549 um to taps at
       y 638, 1,465 and 2,447 um, 2,248 um to the north tap against 2,295
       um at 79 steps. The north stretch of 982 um no longer exceeds twice
       the buffer distance of 500 um, so the trunk has 4 repeaters instead
       of 5. After balancing on placement estimates clk reads 2.784 ns of
       insertion and 0.425 ns of skew over 10,400 sinks (run b21, the same
       flow on release 1.0, 2.786 and 0.472 ns), and 2.773 and 0.487 ns on
       the global routes of the routing stage (run b21, 2.893 and 0.576
       ns). ``scripts/check_clock.py`` runs on the tree stage's database
       but times it on placement estimates, which read the long trunk and
       root wires slow (run b15). There it reads 3.117 ns and 0.616 ns and
       fails on skew between two ``u_image`` registers. No database of
       release 1.0 at that stage is kept to compare with.
     - None
     - No fault at the stages that the trial reaches. The check decides on
       the routed database with its parasitics, after the clock trim,
       which took run b22 from 0.729 ns to 0.514 ns.
     - Run b24, tree stage and global route reports,
       ``scripts/check_clock.py`` under ``make signoff``
   * - O4
     - Static drop at 1.25 times the workload from the same six pads per
       rail. ``scripts/check_ir.py`` cannot run on run b24 at any of its
       stages, because it needs the routed database, its SPEF, the final
       netlist and a VCD of the self-test on that netlist. Scaling run
       b22's drop down for the shorter straps would understate it,
       because the same power on less core raises the current density, and
       the drop of a grid fed at its edge goes with the current density
       times the square of its size, which stays the same. With the same 80.5 mW
       (1.25 times run b22's 64.4 mW, 3.75 mW in the SRAMs) the grid gives
       VDD 0.393% and VSS 0.295% at 78 steps against 0.411% and 0.277% at
       79 steps. With 162 mW of self-test (90 mW in the SRAMs) it gives
       0.786% and 0.515% against 0.768% and 0.481%. These spreads read 4%
       to 13% under run b22's measured figures.
     - None
     - No fault. Scaled by those ratios, run b22's 0.459% (VDD) and 0.319%
       (VSS) at 1.25 times the workload become about 0.44% and 0.34%, and
       its self-test drops of 0.796% and 0.509% about 0.81% and 0.55%, all
       under 2%. The VSS drop rises by about 7%, so the margin rests on the
       recovered netlist's own power, which is not known before its
       sign-off run.
     - ``make signoff``, the sign-off's static drop on the workload (1.6%)
       and ``scripts/check_ir.py`` on the self-test (2%)
   * - O5
     - Placed setup of the recovered netlist at 78 steps. In run b24's first
       placement the setup repair began at -2.098 ns over 656 endpoints
       (-1.233 ns over 525 for the same netlist and flow at 79 steps) and
       ended at +0.015 ns, and legalization then left -0.302 ns and
       -0.856 ns of TNS in func, capture and bist, at five scorer
       endpoints (``job_scale[34]``, ``[26]`` and ``[30]`` and two
       multiplier registers). The worst path carried 17 ``sg13g2_buf_1``
       of the repair within 20 um, 1.9 ns of delay, to an endpoint that
       has +2.01 ns of slack at 79 steps. That misses the bar of the area
       recovery, release 1.0's -0.031 ns (specification, Area account).
     - High
     - Commit 95872b7 repairs setup again after legalization and
       legalizes the changes. Run b24 then placed at -0.015 ns with
       -0.015 ns of TNS in func, capture and bist, inside that bar. A
       second repair on the first placement, with the repair's 55 buffers
       taken out, reached only -0.104 ns, so the margin rests on this one
       placement. Global placement took 534 s against 362 s at 79 steps,
       and the placement stage 186 s against 111 s.
     - Run b24, placement report and timing summaries, placed timing
       under ``make signoff`` against release 1.0's
   * - O6
     - Setup at the end of the trial. After the repair on global routes
       run b24 reads -0.268 ns and -2.289 ns of TNS in func, capture and
       bist at the slow corner, against run b22's -0.027 ns and -0.130 ns
       at the same stage, and hold -0.031 ns against -0.002 ns. The worst
       endpoints are ``A_DOUT`` registers of ``u_tmpl4`` (-0.33 ns on a
       second measure of the same database, with the SRAM's ``A_CLK`` at
       2.73 ns and its register's clock no later than the SRAM's) and
       multiplier registers of the scorer. The collar geometry of channel
       S does not change with the outline, so the cause is not shown. Run
       b22 gained 0.38 ns from these estimates to its extracted routes,
       but a start 0.24 ns worse can need more than the flow's two ECO
       rounds.
     - Medium
     - None yet. The outline is taken only after a run of it through
       detailed routing and the ECO rounds gives setup and hold no worse
       than run b22's at each stage (+0.357 ns extracted out of detailed
       routing), with the ``A_DOUT`` registers of ``u_tmpl4`` and
       ``u_tmpl5`` seen to keep the SRAM clock's lead.
     - The route repair report of run b24, and a run of the outline
       through detailed routing, then ``make signoff``
   * - O7
     - Routed utilization at 78 steps, 53% within 2 points. Run b24 places
       1,288,269 um2 (50.14%), reads 53.21% at global routing and 53.40%
       (1,469,646 um2) after the repair on global routes. Run b22 grew
       1.0112 times from that stage to the routed design, which gives
       about 53.7%. The band holds up to a routed cell area of 1,558,934
       um2, 6.1% above run b24's last figure. The same netlist would give
       about 52.3% at 79 steps and 55.1% at 77, so 78 steps is nearest
       53%. The specification's derivation rounds the core up to the next
       grid step. The recovered netlist grew 1.1004 times to placement
       (1.0788 for release 1.0), and with run b22's later growth the core
       for exactly 53% is 2,368.7 um, 78.3 steps, which that rule would
       round to 79.
     - None
     - No fault against the check's band. The specification states that
       the grid step nearest 53% is taken (see O9).
     - ``scripts/check_utilization.py`` on run b24's global route database,
       and on the routed design under ``make signoff``
   * - O8
     - Hold cells, pad-to-register paths and the clock pad's trunk on run
       b24. Hold repair added 240 hold cells, 3,919 um2 of 1,413,897 um2
       (0.28%, by ``scripts/check_hold_cells.py``), and the repair on
       global routes took them to 0.78%, against run b22's 1.04% at the end
       and the limit of 8%. The pads move by at most 32 um along a side
       (``pix_data[7]`` is 2,220 um from ``pix_clk`` instead of 2,250 um),
       and the clock pad by 2 um. On the hold stage's database, timed on
       global routes, the pixel inputs hold by 0.97 ns at the slow corner
       and 1.35 ns at the fast corner and meet setup by 8.87 ns.
       ``jtag_tdo`` meets setup by 48.95 ns and hold by 1.94 ns,
       ``spi_miso`` meets setup by 4.93 ns, and the status outputs hold by
       2.23 ns.
     - None
     - No fault.
     - Run b24, hold report and ``scripts/check_hold_cells.py``,
       sign-off setup and hold of every port under ``make signoff``
   * - O9
     - The outline's figures stand in the specification (section
       Floorplan, with 79 steps from a growth of 1.20, the 3,114.72 um die,
       bond pads at 150 um pitch, and corridors of about 365 um where the
       79-step layout has 407.6 um), in the integration notes (die and bond
       pads), in the pin list (every bond pad centre moves, by up to 32 um
       along a side, and the north and east rows by 30.24 um across), in
       the README's table of targets and in the settings' comment on the
       frozen outline. The ``die_area_um2`` goal of the locked limits
       allows 9,701,500 um2, which the 9,514,017 um2 die passes with 2% to
       spare, so a return to 79 steps would go unseen.
     - Low
     - When the outline is taken, the specification derives 78 steps from
       the recovered netlist's measured growth and the step nearest 53%,
       the pin list is generated again from the new final database, and
       the integration notes and the README give the new die and the
       148 um pitch. The goal stands in the locked limits, which the
       project does not change, so the floorplan check, which holds the
       routed estimate to 53% within 2 points, is what catches a larger
       core. The package's bonding diagram follows the new pad
       positions.
     - The sign-off's goals check, ``scripts/pin_list.py`` on the final
       database, and the floorplan check that reads the specification
