Repair after tie sharing
========================

Stage: global placement on the full netlist (about 100,000 instances with one
tie cell per tied pin), then tie sharing and ``repair_design`` in the same
session.

Global placement finished after 1,979 iterations (16 minutes on 8 threads).
Tie sharing removed 6,908 of 8,746 ``sg13g2_tiehi`` cells. ``repair_design``
then stopped the session::

   Signal 11 received
    2# sta::dbNetwork::net(sta::Term const*) const
    3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    4# rsz::RepairDesign::repairDriver(...)

Diagnosis. The ties are removed through odb (``dbInst_destroy``,
``dbNet_destroy``), and the timer of that session still held the deleted
nets. The same edits saved and read back in a new session repaired cleanly.

Fix. ``flow/gplace.tcl`` ends after tie sharing and saves its checkpoint, and
``flow/dplace.tcl`` starts with ``repair_design`` in a session of its own,
ahead of legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Tie cells
     - ``repair_design``
   * - one session
     - 1,862 after sharing
     - crash
   * - two sessions
     - 1,862 after sharing
     - completes
