Function sign-off with the statistics store check (run v01)
===========================================================

Run v01 is ``signoff run signoff/fieldfare.toml --only
lock,design,bench,coverage,mutants -j 8`` on commit 36f3f96, whose RTL is
that of run b25 (commit fdcbca7 and later carry the same ``rtl/``). Only
the bench's ``results`` run changed: it now stores statistics for the
best template during the first search and expects the store to be
refused with ``ERROR.WRITE_BUSY``, then writes ``STAT_INDEX`` to 0x1D with
no store between searches, and the first two searches must still give
the reference model's result.

Verdict and figures
-------------------

From the run's summary::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 194 s
    figures: bench_pass_cycles=1030 bench_search_start_ns=7.1829e+05 bench_search_end_ns=9.3704e+05
    SIGNOFF PARTIAL fieldfare (not signed off): 5 passed; not run: ...

- Bench: 12 of 12 runs pass, 22.2 s of processor time for the
  simulations (the bench check's ``rtl_simulation_s``), against 40 s.
- Coverage: 99.664% of lines (1,782 of 1,788) and 99.045% of branches
  (830 of 838), as in run b25.
- Mutants: 26 of 30 (86.7%) and 20 of 20 in control, as in run b25, with
  the same four survivors (11, 14, 16, 29), which ``tb/README.rst``
  describes.

Statistics store mutants, run by hand
-------------------------------------

Two one-line changes of ``rtl/reg_file.sv``, line 316, were each built
into the bench with the sign-off's own Verilator command line (from
``build.log.cmd``, with the changed file and its own object folder
outside the repository) and run with the ``results`` run's plusargs:

.. list-table::
   :header-rows: 1

   * - Change
     - ``results`` run at 36f3f96
   * - ``stat_wr <= write_stat_store || !write_blocked;``
     - BENCH FAIL: search 1 gives (17, 3) with score 65535 against the
       model's (20, 3) with 34713, search 2 template 22 against 21
   * - ``stat_wr <= write_stat_store;``
     - BENCH FAIL: search 1 as above

The first change stores the staged statistics on every cycle without a
search or self-test, so that a host's staging writes without a store, or
a refused store's staged bytes, overwrite template ``STAT_INDEX``; the
second stores during a search. The unchanged RTL passes the same run.
These hand runs are not part of the sign-off's mutant draw, and the
other eleven bench runs were not run on either change.
