Sign-off of the first full pass
===============================

Run: ``scripts/signoff.sh`` (the body of ``make signoff``) on the database,
netlists and GDS of run b05, at commit a054366, which adds to b05's sources
the shift-mode timing of ``scan_out`` against ``pix_clk`` and the listing of
the lockup latches. ``signoff run signoff/fieldfare.toml -j 8`` ran beside
the project's checks, and ``signoff/pending`` was empty, so every miss is a
failure.

The run had not printed its verdict when this record was written: at
06:15 the DRC decks tiled, extra0 and extra3 were still running,
with the checks goals and record after them. With the failures below and
an empty pending list, the verdict is SIGNOFF FAIL whatever those add.

Checks that passed: lock, design, bench, coverage, mutants, size,
structure, equiv, crossings, placement, macros, grid, antenna, parasitics,
corners, exceptions, constrained, sdc, power and ir. LVS passed all 22 items after the fill fix of commit 70a609b; a run on an earlier GDS had found 24,000 places where fill touched the pads' inner Metal1.

Misses, with the tool's own lines:

``slack``. Setup fails at the slow corner in func, capture and bist::

   fail setup/func/slow_1p08V_125C: -2.7934 ns (at least 0),
     u_core.tmpl_select_d2[0]$_DFF_P_/Q to u_core.tmpl_rd_data[38]$_DFF_P_/D;
     505 of 23573 endpoints miss, by 184.2 ns in all
   fail hold/func/fast_1p32V_m40C: -0.062083 ns (at least 0),
     u_core.u_capture.word_wr_data[45]$_DFFE_PP_/Q to u_core.u_roi0.u_sram.u_macro/A_DIN[45]
   fail hold/shift/fast_1p32V_m40C: -0.068189 ns (at least 0),
     u_core.u_capture.word_addr[2]$_SDFFCE_PP0P_/Q to u_core.u_capture.word_wr_addr[2]$_DFFE_PP_/D

The failing setup endpoints, grouped from the timing tables:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ns)
   * - ``tmpl_rd_data``
     - 52
     - -2.793
   * - Self-test ``fail_address`` and ``fail`` of ``u_tmpl4``, 5, 7
     - 30
     - -1.855
   * - SRAM ``A_BM``, ``A_DIN``, ``A_BIST_DIN`` pins
     - 35
     - -0.733
   * - Scorer ``thr_value``, ``job_scale``, ``issue_multiplier``, ``score_numerator``
     - 388
     - -0.560

``electrical``. 505 pins over slew, 146 over capacitance and 24 over fanout
at the slow corner. The worst slew is on ``test_mode`` at its pad
(3.80 ns), which reached the scan_out gates and 144 antenna diodes without
a buffer, because every mode holds it by case analysis and the resizer
skips it. The fanout misses are tree roots that drive 32 branches
(``jtag_tck``, the ``ring_clk`` gate). Placement buffers drive up to 584 fF
on the routed wires.

``clocks``. 34 of 10,715 clock pins are over 150 ps of slew at the typical
corner, worst 493 ps at ``u_tmpl2.dout_q[32]``, under leaf buffers that
balancing had moved to taps up to 1,000 um away.

``routing``. The only miss is ``top_layer``: the 44 signal ports that
``place_bondpad`` puts on the bond pads' TopMetal2 count as nets above
Metal5. ``scripts/check_layers.py`` decoded every signal wire: Metal2 to
Metal5 only, and every TopMetal2 port shape lies on its own bond pad. This
stands in the pending list as a tool row.

``gatesim``. The reset run failed on the final netlist from all four
starts, with ``scan_out is 22 in functional mode``. The bench's monitor
did not allow for ``test_mode``, which the reset run raises for four
cycles and which shows the chain ends on ``scan_out``. The monitor now
checks only after ``test_mode`` has been low for a clock edge. With that
bench (commit 1fd9707), ``signoff run --only gatesim`` on the same
netlists passed all 24 runs::

   PASS  gatesim      24 of 24 items passed, 682 s

``rtl``. 419 of 10,643 registers' next states differ from the RTL, with 47
RTL registers and 48 netlist registers unpaired. All of them are in arrays
(``ring_energy``, ``ring_sum``, ``group_energy``, the multiplier stages),
and the netlist holds a bit that the RTL does not declare
(``ring_energy[0][26]`` of a 26-bit array), so the synthesized names of
these arrays do not line up with the RTL. Equivalence of the synthesized
and final netlists passed. The cause in the synthesis script is not yet
found.

``drc``. The kit's decks found, in the decks that had finished:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - M1.b (Metal1 space, 0.12 um found)
     - 1,006
     - one column at x = 1512.1 um, through every row of the core
   * - Pad.fR (recommended metal exit of 7 um)
     - 804
     - the bond pads' edges, Metal2 to TopMetal2
   * - AFil.g (global Activ density 35%)
     - 1
     - 34.98% over the die
   * - M2Fil.h, M3Fil.h (25% in every 800 um window)
     - 8, 3
     - windows over the centre band of logic, y = 800 to 2000 um
   * - NW.b1 (NWell space)
     - 10
     - not yet located
   * - M1Fil.a1 to M5Fil.a1 (fill at least 1.0 um wide)
     - 463,136
     - the 0.5 um fill strips between wires on Metal1 to Metal5

The fill strips are now 1.0 um wide with 0.6 um between them (flow/gds.py),
not yet streamed or checked. The M1.b column and the bond pad offset are
not yet traced. The fill finds
few gaps between the wires of the centre band at its clearance of 0.45 um.

Project checks (``build/signoff-project``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Four-state outputs after reset, final netlist
     - pass
     - no unknown pin in 2,804 samples
   * - Scan shift through the eight chains
     - pass
     - 1,321 to 1,322 flops, every bit
   * - Memory self-test and IDCODE, final netlist
     - pass
     - 5,132 cycles, IDCODE 0x1F1E0001
   * - Utilization
     - fail
     - 57.20% against 53% within 2 points
   * - clk insertion and skew
     - fail
     - 2.658 ns, skew 0.968 ns against 0.6 ns
   * - Hold cells
     - pass
     - 2.05% of cell area
   * - Chain balance and lockup latches
     - pass
     - 0.08%, 5 latches
   * - Signal layers
     - pass
     - Metal2 to Metal5
   * - Static drop with the self-test's activity
     - pass
     - VDD 0.834%, VSS 0.597% at 160.0 mW

Each of these checks also ran on its bad input and failed there, as it
must.

What follows. The next pass starts from the frozen RTL with the one-hot
template select, the tree fixes and the clock ECO (record b05). The
self-test fail-address paths, the scorer thresholds, SRAM input hold,
capacitance repair on the routed wires, the array names in synthesis and
utilization remain to be worked.
