Core ring spacing for TM2.bR (run b26)
======================================

Run b26 is ``make dplace`` and then ``make signoff`` from an empty build
folder, 12 threads, on commit e271d68 (``flow/settings.tcl`` and the
sign-off's own deck) up to the GDS, the sign-off with the views and the
project's checks on the same stage inputs. Commit f160ef5 changes only the
specification. The RTL is that of fdcbca7, as in run b25.

What changed since run b25
--------------------------

The core ring's VDD and VSS lines are 10 um wide, and its top and bottom
sides run on TopMetal2 along the whole core. With ``ring_spacing`` at
4.0 um they broke the kit's recommended rule TM2.bR, 5 um of TopMetal2
space beside a line wider than 5 um over a parallel run of more than
50 um, once on each side: the two markers at (1557.36, 344.88) and
(1557.36, 2769.84) are the middles of the 4 um gaps between the lines,
342.88 to 346.88 um and 2767.84 to 2771.84 um, which run from x = 343.88
to 2770.84 um. ``ring_spacing`` is now 5.0 um. The inner line stays 6 um
outside the core, so the outer line moves out by 1 um; the core ring
space of 40 um holds both (6 + 10 + 5 + 10 = 31 um).

The sign-off runs the kit's main deck with its recommended rules, and it
found no marker in run b25. The kit's deck draws TM2.bR as the separation
of TopMetal2 from its own wide part, and KLayout's shielding then hides
two wide lines side by side. Run by hand (``run_drc.py --table=topmetal2
--run_mode=flat``) on the layout of ``scripts/check_topmetal2_deck.py``,
it marked the wide line beside a narrow one and not the two 10 um lines
4 um apart. ``signoff/topmetal2.drc`` draws the rule as the kit's deck
does but without shielding, with the values of the kit's rule table, and
the sign-off runs it as the design's own deck (``[decks] own``, item
``own/topmetal2/TM2.bR``). Its self-test draws seven cases and a layout
with no TopMetal2; with the shielding left in (the deck before the
``transparent`` option) two of the three cases that break the rule gave no
marker and the self-test failed, as it must.

Power grid probe
----------------

Outside the repository, the power grid stage was run on this run's
floorplan database once with ``ring_spacing`` 4.0 and once with 5.0, every
TopMetal2 special-wire box of each grid was written to a GDS (445 boxes),
and the own deck was run on each:

.. code-block:: text

   ring_spacing 4.0: 4 edge pairs
     (343.88,342.88;2770.84,342.88)/(2767.84,346.88;346.88,346.88)  and its mirror
     (2770.84,2771.84;343.88,2771.84)/(346.88,2767.84;2767.84,2767.84) and its mirror
   ring_spacing 5.0: none

The edge pairs' centres are the two places named above. On this
run's final GDS (``klayout -b -r signoff/topmetal2.drc``, 29 s) the deck
found no marker.

Stage minutes
-------------

Synthesis to detailed placement ran from 09:30 to 09:47; ``make signoff``
ran its stages from 09:50 to the end of the stream-out at 13:16. The
stages' own seconds sum to 223 minutes, against 133 for the stages that
built b25's database. A
CI dry run shared the machine at low priority from 09:50 to 10:11; the
rest of the difference was not looked into. Clock tree 24.0, hold repair
15.9, global route 13.7, repair on global routes 14.5, detailed route
25.4, clock trim 21.9, ECO rounds 16.3 and 29.3, SRAM output stage 10.9,
finishing 8.0, final report 2.3, stream-out 16.9.

Figures
-------

Placement equals b25's: 84,066 cells, worst setup -0.162 ns and TNS
-4.688 ns on ideal clocks, and the repair on global routes gave the same
figures as b25 (setup -0.706 ns on ``jtag_tdo`` alone, hold -0.088 ns,
overflow 0). The databases differ nonetheless: the scan chains hold the
same flops in the same order, but the delay cells of hold repair between
them carry other names and a few stand at other links, so the two runs
part by the hold repair stage at the latest; where and why was not looked
into. Router markers
0 and antenna violations 0 after the last routing stage. The flow's final
report:

.. code-block:: text

   func_slow      wns   -0.211 tns     -0.211 hold    0.153
   func_fast      wns    2.746 tns      0.000 hold    0.050
   func_typ       wns    1.789 tns      0.000 hold    0.103
   clk       sinks  10401 insertion  2.858 skew  0.450
   standard cells 120220
   cell area um2 1768888
   hold cell area um2 29905 (1.69%)

The SRAM output stage buffered the same two outputs as in b25. Routed
without decap and filler: 96,424 cells, 1,565,987 um2.

Sign-off
--------

``make signoff`` on e271d68, 13:16:06 to 14:34:26 (78 minutes, the views
and the project's checks beside the sign-off command; its drc check took
77 minutes of it, against b25's 52 minutes for the whole):

.. code-block:: text

   PASS  drc          4 of 4 items passed, 4639 s
           own/topmetal2: 1 rules ran
   OPEN  slack        74 of 78 items passed
   OPEN  routing      4 of 5 items passed
   SIGNOFF OPEN fieldfare (not signed off): 27 passed; open: routing, slack;
     not applicable: frozen, rebuilt, levels, faults, record
   signoff: 20 passed, 1 failed    (the failure is the verdict's not being PASS)

The open items are those of b25: the routing check's top-layer tool row
and ``jtag_tdo``'s output budget, -1.2603 ns at the slow corner in every
mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - b26
     - b25
   * - Register setup, slow (func, capture, bist)
     - +0.305 ns
     - +0.318 ns
   * - Register setup, typical / fast
     - +3.342 / +3.828 ns
     - +3.359 / +3.828 ns
   * - Shift setup, slow
     - +19.179 ns
     - +19.380 ns
   * - ``jtag_tdo``, slow / typical / fast
     - -1.260 / +1.080 / +2.231 ns
     - -1.260 / +1.080 / +2.231 ns
   * - Hold, slow / typical / fast
     - +0.141 / +0.103 / +0.044 ns
     - +0.128 / +0.107 / +0.050 ns
   * - clk insertion and skew (project check)
     - 2.858 and 0.450 ns
     - 2.856 and 0.446 ns
   * - Clock-pin slew, typical
     - 106.0 ps
     - 103.8 ps
   * - Hold cells
     - 1.93% (1,832)
     - 1.94% (1,842)
   * - Utilization
     - 53.74%
     - 53.74%
   * - Cells, sign-off size / routed without decap and filler
     - 72,065 / 96,424
     - 72,065 / 96,447
   * - Wire length
     - 6,397,700 um
     - 6,398,446 um
   * - Power, and static drop VDD / VSS at it
     - 84.6 mW over the search: 0.45% / 0.32%
     - 84.7 mW over the search: 0.45% / 0.32%
   * - Self-test activity (project check)
     - 163 mW: 0.816% / 0.503%
     - 163 mW: 0.814% / 0.503%
   * - Self-test on the final netlist
     - 5,132 cycles, all pass; stuck bit: SRAM 5 at 123
     - the same

Bench 17 of 17 items, coverage 99.66% of lines and 99.05% of branches,
mutants 26 of 30 and 20 of 20, LVS 21 of 21. The project's checks passed
20 of 20, the TopMetal2 deck's self-test among them, each check with its
run on a bad input.

Not done in this run: ``signoff run --release`` (release 1.0 stays the
release, with the 4 um ring), the kit's deck with its extra rules, and any
search for other rules that the kit's deck draws with shielding.
