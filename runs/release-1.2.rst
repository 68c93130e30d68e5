Release 1.2
===========

Release 1.2 has release 1.1's layout and changes how the repository holds it.
The tree holds release 1.0's design again, so that make rebuilds its final
database from the checkout alone, with no git command. The lane status change
of release 1.1 is an ECO on that database: its RTL, model, testbench and proof
changes are patches in ``eco/`` that make applies to a copy, the layout change
is ``flow/eco_lane_status.tcl`` as before, and ``eco/lichen.toml`` signs it off
with its own ``[frozen]`` table and goals.

What the tree holds
-------------------

``rtl/``, ``model/``, ``tb/``, ``tests/test_model.py`` and ``constraints/``
equal commit 46bb182, release 1.0's. ``signoff/lichen.toml`` is release 1.0's
configuration again (final database in ``build/lichen/``, synthesis of the tree's
RTL, no ``[frozen]``). Its modes, crossings, macros and power sources moved to
``signoff/lichen.common.toml``, which both configurations include, with the same
keys and values. These frozen-flow files differ from 46bb182:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - reason, and why release 1.0's database is unchanged
   * - ``Makefile``
     - ECO targets in ``build/eco/``, both sign-off runs, and test targets that
       take ``SOURCE``. The stage recipes of ``build/lichen/`` are release
       1.0's; the stage hash may also take a list of files (empty for them),
       and the ECO stage reruns a session that exits with 3, which release
       1.0's ECO stage never does, because it routes nothing.
   * - ``flow/eco.tcl``
     - ``ECO_INPUT`` lets the ECO's own stage start from ``patch.odb``, and
       ``ECO_HOLD_MARGIN`` adds the optional hold buffers. With neither set it
       writes the same ``eco.odb``, byte for byte (below).
   * - ``flow/eco_procs.tcl``
     - ECO placement and rerouting procedures, sourced by ``flow/eco.tcl`` and
       called only by the hold buffer option and the ECO script.
   * - ``flow/check_base.py``
     - checks the rebuilt ECO stage's figures against run release-1.0's row.
   * - ``flow/eco_lane_status.tcl``, ``flow/eco_design.py``,
       ``flow/compare_def.py``, ``flow/route_unchanged.tcl``
     - the ECO script, the ECO's design description, the DEF comparison, and
       the DRT-1231 probe; none runs in release 1.0's stages.
   * - ``tests/check_floorplan.py``
     - leaves fill and decap out of utilization, so a filled database reads as
       the placement did, and reads the power sources from the common file.
   * - ``tests/reset_gate/run_reset_gate.py``, ``tests/sby_job.py``
     - the proof job runner shared with the lane clear proof; the same proof.
   * - ``tests/eco/``, ``tests/cases/eco_router_stop.log``,
       ``tests/views/check_views.py``, ``tests/run_ci.sh``, ``.ci/run``
     - tests of the ECO procedures, the common file for the view check, and
       the CI steps.

The ``eco/`` patches are ``lane_status_rtl.patch`` (``rtl/deskew.sv`` and
``rtl/lichen.sv``, commit 004ae94), ``lane_status_model.patch``
(``model/lichen_model.py`` and ``tests/test_model.py``),
``lane_status_bench.patch`` (``tb/lichen_tb.sv``) and ``lane_clear_proof.patch``
(``tests/lane_clear/`` and its broken case ``tests/cases/deskew_header_first.py``).
``make eco-source`` copies the design, tests and documents into
``build/eco/source/`` and applies them with ``patch --fuzz=0``, and any offset
or fuzz stops make. On a bad input it stopped as it must: with one blank line
added at the top of ``rtl/deskew.sv`` (``Hunk #1 succeeded at 15 (offset 1
line)``), and with one reset value changed (``Hunk #2 FAILED at 325``), make
ended with ``eco/lane_status_rtl.patch does not apply cleanly to the design``.
