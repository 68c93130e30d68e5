Supply pins after scan and repair
=================================

The flow's own check ``make ci-flow`` was first run while the RTL was still
landing, on a bring-up netlist of 16,556 cells that had the full port list and
the ten macros. Its supply check failed on the database that global placement
wrote::

    check: place4942/VDD is not on VDD
    check: place4942/VSS is not on VSS
    ...
    Error: check_flow.tcl, 60 check: 14216 supply pins are not connected

The constraint checks in the same run passed in both modes, and
``check_power_grid`` had found both nets whole after ``pdngen``.

Diagnosis
---------

``global_connect`` runs once, in the power-grid step. Every cell made after it
has its ``VDD`` and ``VSS`` pins on no net: the 5,061 scan flops that replace
the plain flops (each is a new instance), the 579 buffers that timing-driven
global placement adds, and the tie cells and buffers of ``repair_design`` and
``repair_timing``. 14,216 pins are 7,108 such cells.

Fix
---

``flow/global_place.tcl`` and ``flow/place.tcl`` run ``global_connect`` before
they write their database. The rules that ``add_global_connection`` made in
``flow/pdn.tcl`` are stored in the database, so the later stages need no copy
of them.

.. list-table::
   :header-rows: 1

   * - database
     - supply pins not on their net
   * - global placement, before the fix
     - 14,216
   * - global placement, after the fix
     - 0
