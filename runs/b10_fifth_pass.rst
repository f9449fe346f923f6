Fifth pass: the timing ECO in two rounds, clock net splits and dummy metal
=========================================================================

Run b10 took run b09's database from detailed routing (the same stages and
inputs to that point, copied) through the changed stages after it, 8
threads: the timing ECO of commit 4a122e6 in two rounds (``5_4_eco`` on the
routed wires, ``5_5_eco`` on the first round's extracted wires), finishing
and the final report, and the stream-out of commit c6e207d with dummy
pieces of drawn Metal2 and Metal3.

Changes since b09, each with the b09 finding that called for it:

- A second ECO round on extracted wires: the resizer gives the nets that
  it creates no wire (EST-0027), so b09's one round read +0.056 ns of
  setup in its own session and -0.559 ns once routed, and left buf_1 cells
  on long wires over their slew and load limits.
- A data slew target of 1.5 ns in the ECO's session (not in the
  constraints): b09's failing read path carried 2.15 ns into its register.
- Clock tree nets whose loads saw over 0.18 ns of slew at the slow corner
  split by a buffer of the driver's size halfway to the slow loads: b09 had
  18 clock pins over 150 ps at the typical corner.
- Dummy drawn metal in the gaps that filler cannot take: b09 missed
  M2Fil.h and M3Fil.h over the centre band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - b10
   * - ECO round 1 (on b09's routed wires)
     - clock nets split, SRAM inputs buffered, repair_design resized /
       buffers, cells changed, nets routed again
     - 45, 43, 349 / 132, 1,306, 2,184
   * - Round 1, extracted
     - setup WNS / TNS slow func, capture (ns); hold WNS fast (ns)
     - -1.905 / -9.930, -1.986 / -47.359; -0.127
   * - ECO round 2
     - clock nets split, SRAM inputs buffered, repair_design resized /
       buffers, hold buffers, cells changed, nets routed again
     - 33, 23, 51 / 29, 16, 488, 687
   * - Final, extracted
     - setup WNS / TNS slow func, capture (ns)
     - -0.843 / -2.411, -1.404 / -45.745
   * - Final, extracted
     - hold WNS slow, typical, fast (ns)
     - -0.023, -0.040, -0.063
   * - Final, extracted
     - clk insertion / skew; pix_clk insertion / skew (ns)
     - 3.876 / 1.337; 2.416 / 0.776
   * - Both rounds
     - router markers, antenna violations
     - 0, 0
   * - Final
     - hold cells (project check)
     - 1.37%
   * - GDS
     - dummy metal placements on Metal2, Metal3
     - 271,344, 198,586

Stage times: ECO round 1 69 minutes, extraction 1, round 2 34, finishing
12, the final report 2, stream-out 29 (of it 16 for the dummy metal and
its check).

Diagnosis
---------

The clock net splits made the tree worse. The first round split 45 tree
nets, of clk, pix_clk and the template serializer clock, and the second
33 more, many of them the nets that the first round's buffers had
created, with one load each. The legalizer placed most of the new buffers
at the edges of the SRAM strips (y 770 and 2,235 um), not halfway, so the
wire that each split meant to halve stayed long, and each far load gained
a stage. The sessions that then repaired hold and setup timed the new
clock nets without wire (EST-0027). The final project clock check reads
registers from 2.674 to 3.876 ns (median 2.905) and SRAM clock pins from
2.539 to 3.366 ns: insertion 3.876 ns, over the 3.5 ns limit, and skew
1.337 ns against 0.958 in b09. pix_clk's skew rose from 0.447 to 0.776 ns,
which gave the capture mode's packer registers -1.404 ns, and the
template collar registers are later still, so the template read path
(``tmpl_rd_data[28]``) misses by 0.843 ns. Hold misses by up to 0.063 ns
at the fast corner on scan inputs of the same collars.

The split is turned off (commit fced6c7). The two rounds and the slew
target are kept; run b12 measures them without the split.

The ECO's buffer names began with the round's checkpoint name
(``5_4_eco_sram_buf_N``), which starts with a digit. write_verilog writes
such names as they are, so b10's final netlist is not legal Verilog:
Icarus, the project's netlist reader and the sign-off's Yosys stopped on
it. Commit e09a64a starts them with a letter. The project's chain check
also found chain 6 ending at nothing: the ECO had resized its scan_out
gate to an and2_2, which the check did not take for the gate; commit
afe7762 accepts any drive strength, and on b10's database every chain then
ends at its scan_out (1,322 to 1,323 flops, 6 lockup latches).

Sign-off of b10
---------------

Started by ``scripts/signoff.sh`` at 20:08 and stopped after four minutes,
since the netlist could not be read: rtl, structure, crossings, equiv,
power and ir gave ERROR on the illegal names, and so did the project's
netlist simulations, and with them the drop check, which reads the
self-test's VCD. In their place the decks alone ran on b10's GDS, to judge
the dummy metal: ``signoff run signoff/fieldfare.toml --only drc,lvs -j 4``
with ``-D`` naming b10's files.

.. code-block:: text

   PASS  lvs  21 of 21 items passed, 3436 s
   FAIL  drc  3 of 4 items passed, 4351 s
         fail pending/*: nothing fails under the pending row fieldfare:drc:
              remove the row
         note: the kit's extra rules were not run: decks.extra_rules is
              false in a design of over 10,000 cells

The main deck (back end, front end, wells) found no marker on the dummy
pieces or elsewhere, and the density rules passed: M2Fil.h and M3Fil.h,
b09's only DRC misses, are met. The drc check failed only on the pending
row that b09's density misses had needed, which is now removed. LVS
passed with the dummy pieces in the layout; Magic's extraction wrote a
top-level .ext of 175 MB against 59 MB for b09 and took about 37 minutes
against 31. A window count of the sign-off's own b09 windows on a
stream-out of b09's database with the dummy metal (before this run) had
given 28.64% at worst on Metal2 and 31.65% on Metal3, where the deck found
21.57% and 23.51% in b09.
