Release 1.0
===========

Release 1.0 is commit 5e5e53f. Its database is the one that run b22 built
from an empty build folder with ``make signoff`` on commit ad83f53
(``runs/b22_clean_signoff.rst``), and ``signoff run --release`` ran on it
with 5e5e53f checked out. Run b23, ``make signoff`` on 5e5e53f itself from
an empty build folder, rebuilt the same database byte for byte and gave
the same whole-run verdict (below).

What 5e5e53f changes against ad83f53
------------------------------------

``git diff --stat ad83f53 5e5e53f`` lists 21 files. None is an input of a
stage from synthesis to the GDS (each stage's stamp names its inputs in
``flow/backend.mk`` and the ``Makefile``):

- ``flow/views.tcl``: the timing models are written without the board's
  driving cell. ``write_timing_model`` added the delay of the
  ``sg13g2_buf_4`` that the constraints put on every input to each input
  arc; on b22's database the fast model's clk insertion fell from 1.066 to
  0.969 ns. Only the three timing models change.
- ``signoff/pending``: the clk skew row is removed, since run b22 met
  the target (0.514 ns); the routing tool row names b22.
- ``Makefile`` (a ``dplace`` target for CI) and ``scripts/ci.sh``: CI
  only.
- ``doc/``, ``runs/``, ``README.md``: the pin list, the chain files, the
  test description and the integration notes regenerated or rewritten from
  b22, b22's records, ``runs/signoff.csv`` from b22's ``--record``.

The release run
---------------

``signoff run signoff/fieldfare.toml --release -j 12 --out
build/signoff-release`` (signoff 1.6d), with 5e5e53f checked out and run
b22's build folder, from 18:52 to 20:20 (88 minutes, beside run b23's
first stages). Its last lines:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 1544 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at
           430.000 100.000 um, jtag_tck on TopMetal2 at 3014.000 580.000 um,
           ... and 39 more [open: tool: the check counts as wires above
           Metal5 the 44 signal nets' shapes on TopMetal1 and TopMetal2 at
           their bond pads ...]
   PASS  lvs          21 of 21 items passed, 4007 s
   PASS  drc          3 of 3 items passed, 5448 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_pass_cycles=1030 ... die_area_um2=9.7015e+06
     core_area_um2=5.7071e+06 cell_area_um2=1.562e+06
     wire_length_um=6.4299e+06 power_mw=64.375 period_ns=8.333
     setup_slack_ns=0.17291 hold_slack_ns=0.047077 ...
   SIGNOFF FAIL fieldfare (not signed off): 29 passed; failed: routing;
     not applicable: frozen, rebuilt, levels, faults

With the release bars an open item fails, so the routing check's top
layer, the tool row of ``signoff/pending``, fails the release run: release
1.0 is not signed off. Every other check passed, as in b22's whole run,
and ``record`` passed 19 of 19: each recorded figure equals
``runs/signoff.csv``, b22's record. The whole run of b22 ended:

.. code-block:: text

   SIGNOFF OPEN fieldfare (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

The hand-off views
------------------

``make views`` on 5e5e53f, from b22's database (checked out in a
separate work tree whose ``build`` is b22's build folder; only the view
stages ran). The manifest:

.. code-block:: text

   commit 5e5e53fcb7af3e16eafcf162dd2bd27cf85d5c48
   tree clean
   database .../build/fieldfare/6_final.odb db928bce7923c2ba...
   view 195138842 c5b833e61131... fieldfare_chip.gds
   view  12990968 ccfd326359af... fieldfare_chip.v
   view  15865612 d2104bbd2b11... fieldfare_chip.pg.v
   view  99763594 0fd1ada63ef8... fieldfare_chip_slow.spef
   view  99479526 3c2237f6a021... fieldfare_chip_typ.spef
   view  99813121 5fa8fd54d986... fieldfare_chip_fast.spef
   view     11818 b3ab6636b5b6... fieldfare_chip_func.sdc
   view     13597 cc1e1665d451... fieldfare_chip_shift.sdc
   view     11031 7c9be6ba8f45... fieldfare_chip_capture.sdc
   view     11818 b3ab6636b5b6... fieldfare_chip_bist.sdc
   view    662412 88067c87ee39... fieldfare_chip.lef
   view     22068 a348641d7efb... fieldfare_chip_slow.lib
   view     22067 a71b0812e362... fieldfare_chip_typ.lib
   view     22066 8a144c51a680... fieldfare_chip_fast.lib

The GDS, netlists, SPEFs, SDCs and abstract have the checksums of b22's
views on ad83f53; the three timing models are new. The func and bist
views are the same file: the two modes' constraints differ only in their
names and comments, since the self-test runs with scan idle and the
functional clocks and pins as in func.
``make check-views`` passed 19 of 19 (netlists, GDS and SDCs equal to the
files that b22's sign-off read, SPEFs equal to the build's, the LEF's
3,114.72 um outline equal to the GDS's, 48 pins and 64 bond pads in the
ring's order, each model's voltage and temperature and pins), and
``make check-views-selftest`` failed 7 items of a broken copy, as it must.

Test figures of the release database
------------------------------------

From run b22's project checks and final-netlist simulations:

- Chains: 8, of 1,326 (chains 0 to 6) and 1,327 flops (chain 7), 0.08%
  apart; lockup latches ``scan_lockup_0``, ``_2``, ``_4``, ``_5``, ``_6``
  and ``_7``; 199 scan flops off the chains (``doc/test.rst``).
- IDCODE 0x1F1E0001, read through the TAP on the final netlist.
- Memory self-test: 5,132 clk cycles, every SRAM passing; with a stuck bit
  planted, SRAM 5 fails first at address 123.
- No unknown output after reset in 2,804 samples of the 14 outputs.

Run b23
-------

Run b23 is ``make signoff`` on 5e5e53f from an empty build folder, 12
threads, started at 18:49:19 in a separate work tree at 5e5e53f, at a
lower priority (nice 10) beside the release run, a CI run and the views
above. Its stages took 4 hours 12 minutes to the GDS (23:01:09), against
3 hours 54 minutes for b22 alone: synthesis 187 s, scan 14, floorplan 10,
grid 5, global placement 887, resize 44, scan enable tree 49, detailed
placement 181, chain stitching 163, clock tree 1,819, hold 1,062, spares
9, global route 1,273, repair 726, detailed route 1,641, extractions 57,
48 and 65, trim plan 56, trim 1,182, ECO rounds 1,019 and 2,496,
finishing 527, final report 149, stream-out 1,425.

Every stage's database equals b22's byte for byte: the synthesized
netlist and each ``.odb`` from detailed placement to ``6_final.odb``
(sha256 db928bce7923c2ba... for both) were compared. Of the views, the
netlists, SDCs, abstract and timing models have the same checksums as
those in the manifest above. The SPEFs differ only in their ``*DATE``
line, and the GDS only in the dates of its library and structure records:
a comparison of every GDS record but those (18,372,088 records in each)
found them equal.

Its sign-off, ``signoff run signoff/fieldfare.toml -j 12 --record`` with
the views and project checks beside it, ran from 23:01:09 to 00:31:19
(90 minutes): 5 hours 42 minutes in all from the empty build folder to
the verdict. The sign-off's last line:

.. code-block:: text

   SIGNOFF OPEN fieldfare (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

Its ``--record`` left ``runs/signoff.csv`` unchanged (the work tree stayed
clean). The project's checks printed ``19 passed, 1 failed``, the one
being ``signoff-command``, which counts anything short of SIGNOFF PASS as
failed; the views check passed after the sign-off.

What stays open
---------------

- The routing check's top layer: the tool row of ``signoff/pending``.
  ``scripts/check_layers.py`` stands in for it and passed on b22.
- The instance count, about three times the requirements' estimate
  (specification, section Floorplan).
- Mutant survivors 11, 14, 16 and 29 (``tb/README.rst``).
- The sign-off scales capacitance alone (1.12 and 0.88) where the flow's
  extraction scales resistance and capacitance (1.11 and 0.89); the SPEF
  views and timing models come from the flow's extraction.
