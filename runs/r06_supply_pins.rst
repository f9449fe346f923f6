Supply pins of repair buffers
=============================

Stage: ``repair_design`` after global placement, then the supply check of
the landing checks (``flow/check_layout.tcl``).

The grid and ``global_connect`` run before placement, so every cell that the
resizer adds later arrives with its ``VDD`` and ``VSS`` pins open. Repeating
the repair on the placed design::

   [INFO RSZ-0038] Inserted 21 buffers in 27 nets.
   supply pins without a net after repair_design: 42
   after global_connect: 0

The landing check counts every supply pin of every instance and fails on any
that is not on a supply net of its kind, so such a database cannot land.

Fix. ``flow/gplace.tcl`` (after the new and shared tie cells) and
``flow/dplace.tcl`` (after repair and legalization) end with
``global_connect``. The rules stay in the database from the floorplan on.

.. list-table::
   :header-rows: 1

   * - Database
     - Supply pins without a net
   * - after ``repair_design``
     - 42
   * - after ``global_connect``
     - 0
