Scan replacement with the supplies connected
============================================

Stage: scan flop replacement on the synthesized netlist (10,982 flops), in a
session that had already joined the supply pins with ``global_connect``.

OpenROAD's ``scan_replace`` stopped the session::

   Signal 11 received
   Stack trace:
    2# dft::utils::ReplaceCell(odb::dbBlock*, odb::dbInst*, odb::dbMaster*, ...)
    3# dft::ScanReplace::scanReplace(odb::dbBlock*)

The same command in a session without supply connections swapped all 10,982
flops and kept their names, but left every ``SCE`` pin open.

Diagnosis. ``ReplaceCell`` fails on the supply pins of the flops once they are
on a net. The pad ring and the grid both need those connections, so the swap
has to come first, before the floorplan.

Fix. ``flow/scan.tcl`` is the first OpenROAD stage. It swaps every
``sg13g2_dfrbp(q)_N`` for ``sg13g2_sdfrbp(q)_N`` itself under the same
instance name, joins ``SCE`` to the net behind the ``scan_en`` pad, and leaves
``SCD`` open for stitching. The floorplan is then sized from the swapped
netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Flops swapped
     - Names kept
     - ``SCE`` connected
   * - ``scan_replace`` with supplies
     - crash
     - 
     - 
   * - ``scan_replace`` without supplies
     - 10,982
     - 10,982
     - 0
   * - ``flow/scan.tcl``
     - 10,982
     - 10,982
     - 10,982

Not checked here: chain stitching, which follows placement.
