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

Pass 2 at aaf5469: the release run
----------------------------------

Run release-1.2 pass 2 is ``make signoff RECORD=1`` from a shallow clone of
commit aaf5469 (``git clone --depth 1``), beside the specification's lock,
with an empty build folder, on 8 threads, alone on the machine. No git command
ran in the build. Make ended with status 0 after 3 h 7 min 35 s, with a peak of
13.6 GB, and every step passed. Release 1.2 is this commit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - ended at (start 23:59)
     - result
   * - release 1.0 from the tree, synthesis to GDS (``build/lichen/``)
     - 01:11
     - ECO stage figures equal run release-1.0's
   * - patch stage (``flow/eco_lane_status.tcl``)
     - 01:28
     - first session clean: 555, 12, 1, 0 violations, detailed route 11.9 min
   * - ECO, final and GDS stages (``build/eco/lichen/``)
     - 01:36
     - no repair: 0 drivers over their slew limit, worst setup 0.4 ps
   * - patches applied, synthesis of the patched copy
     - 01:38
     - four patches, no offset or fuzz
   * - ``signoff run signoff/lichen.toml --record``
     - 02:11
     - SIGNOFF PASS, 28 passed
   * - ``signoff run eco/lichen.toml --record``
     - 02:38
     - SIGNOFF PASS, 29 passed
   * - own checks on the ECO's final database
     - 02:45
     - all passed
   * - views, check-views, compare-model
     - 03:07
     - all passed

The make output read::

    base: eco figures equal run release-1.0's (wns_core_ps 0.8, wns_fabric_ps 0.4,
    hold_ss_ps 2.4, hold_ff_ps 0.5, tns_ps 0, cells 129231, cell_area_um2 17314)
    eco: _03010_ ends inside u_allocator.context_next_age\[143\]$_DFFE_PP_/SI at (87.780, 68.157) um on a router window edge
    eco: 21 nets rerouted, 16 new nets
    make: applied eco/lane_status_rtl.patch to build/eco/source, 2 files
    make: applied eco/lane_status_model.patch to build/eco/source, 2 files
    make: applied eco/lane_status_bench.patch to build/eco/source, 1 files
    make: applied eco/lane_clear_proof.patch to build/eco/source, 3 files
    SIGNOFF PASS lichen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lichen-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check-floorplan: passed
    SCAN SHIFT PASS: 16 chains, 8310 flops
    RESET SIM PASS
    CLOCK REPORT PASS at ss
    CLOCK REPORT PASS at ff
    GRAY REPORT PASS at ss
    GRAY REPORT PASS at ff
    DESIGN REPORT PASS
    CORE PATH PASS
    views: PASS every view read back, 1495 ports alike in the abstract, models, netlists and constraints
    check-views: the abstract without readout_data[77] fails as it must
    compare-model: command_ready's hold margin at 0 fails as it must

``lichen-eco``'s frozen check passed (0 changes to ports, pins, pin order,
outline, placement and clock tree) and its goals read 16 cells added, 0
removed, 0 moved and 199 nets rerouted, as in pass 1. ``equiv`` compared the
final netlist with the patched copy's synthesis (46,799 cells), and ``rtl``,
the bench, coverage, mutants and gate simulation ran on the patched copy.
Both recordings wrote the same 18 figures that ``runs/signoff.csv`` already
held for each configuration, so the file is unchanged. The Gray and clock
reports, the SLVT share, the clock pin slew (54.7 ps), IR drop (2.78%) and
power (104.9 mW) read the same as in pass 1, to the tenth of a picosecond,
percent or milliwatt. The routed picture made from this build
(``make image-route``) is byte for byte the committed ``runs/lichen_route.png``.

``flow/compare_def.py`` compared both final DEFs with those of the clean build
of 67cc20b (run release-1.1's figures), which are kept on this machine::

    base build/lichen/final.def against the 46bb182 base of 67cc20b's build
    def: 134381 and 134381 cells
    def: 57911 and 57911 nets
    def: EQUAL cells, masters, places, pins, supply wiring and wires
    (final.odb equal byte for byte, SHA-256 9fab6f52...)

    ECO build/eco/lichen/final.def against release 1.1's final.def
    def: nets added or removed: 0
    def: nets with other connections: 0
    def: nets with other wires: 0
    def: EQUAL cells, masters, places, pins, supply wiring and wires

So the rebuilt release 1.0 equals the database built from 46bb182's files, and
the ECO's layout equals release 1.1's in every cell, master, place, pin and
wire, with the patch stage routing clean in its first session.

``signoff run eco/lichen.toml --release -j 8 --out
build/signoff/lichen-eco-release`` then ran on the same build, alone on the
machine. It compared the 20 recorded figures with ``runs/signoff.csv`` and
passed the release bars in 26 min 28 s, with a peak of 8.9 GB::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lichen-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Pass 1 at 05779aa
-----------------

This section and the next two (Sign-off, Own checks and views) describe pass
1. Pass 2 repeated its figures, with every step passing.

Run release-1.2 pass 1 is ``make signoff RECORD=1`` from a shallow clone of
commit 05779aa (``git clone --depth 1``), beside the specification's lock, with
an empty build folder, on 8 threads. No git command ran in the build. The
machine was shared for most of the run with a second build, a CI rehearsal and
the DRT-1231 trials below.

Release 1.0 was rebuilt from the tree in 1 h 25 min, synthesis to GDS, and its
ECO stage figures equal run release-1.0's row::

    base: eco figures equal run release-1.0's (wns_core_ps 0.8, wns_fabric_ps 0.4,
    hold_ss_ps 2.4, hold_ff_ps 0.5, tns_ps 0, cells 129231, cell_area_um2 17314)

``flow/compare_def.py`` compared its ``final.def`` with that of the clean build
of 67cc20b, whose base came from 46bb182's files with ``git archive`` and that
commit's own Makefile::

    def: 134381 and 134381 cells
    def: cells only in the first: 0
    def: cells with another master: 0
    def: cells in another place: 0
    def: pins with other shapes: 0
    def: supply nets with other shapes: 0
    def: 57911 and 57911 nets
    def: nets with other wires: 0
    def: EQUAL cells, masters, places, pins, supply wiring and wires

The two ``final.odb`` files are equal byte for byte as well (SHA-256
``9fab6f52...``). The same held earlier on copies of the 46bb182 build's
stages: every stage's inputs through detailed routing hashed equal in the
tree, so make rebuilt only the ECO stage, whose ``eco.odb`` came out equal byte
for byte. The tree's ``flow/eco.tcl`` therefore writes release 1.0's database.

The patch stage stopped once with DRT-1231 and routed clean in its second
session, as in release 1.1, and the ECO's final DEF equals that of the clean
build of 67cc20b, which gave run release-1.1's figures::

    make: patch try 1 stopped with DRT-1231 on u_allocator.context_next_age\[143\]$_DFFE_PP_/SI
    eco: 21 nets rerouted, 16 new nets
    def: 134484 and 134484 cells
    def: EQUAL cells, masters, places, pins, supply wiring and wires

Against release 1.0, the same comparison finds the 16 new cells, 22 fill
cells replaced by 125 smaller ones around them, 16 new nets, 20 nets with other
connections and 258 nets with other wires. Of those 258, 236 clock nets differ
only by the taper on their segments at pins (runs/drt-1231.rst), and the
comparison fails as it must, with exit status 1.

Sign-off
--------

Both configurations passed whole in pass 1, with the lock compared::

    SIGNOFF PASS lichen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lichen-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run recorded its figures. Those of
``lichen-eco`` equal the ones committed from run release-1.1, and those of
``lichen`` equal release 1.0's, with two bench figures of the readout walk now
recorded for it as well. An earlier whole run of ``eco/lichen.toml`` on the
validation build, without recording, compared its figures and passed ``record``
(``SIGNOFF PASS lichen-eco: 30 passed``, 43 min).

.. list-table::
   :header-rows: 1

   * - figure
     - lichen (release 1.0)
     - lichen-eco (release 1.2)
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - (no start)
     - 0 changes each
   * - frozen: cells added, removed, resized, moved
     - (no start)
     - 16, 0, 0, 0
   * - frozen: nets rerouted
     - (no start)
     - 199
   * - equiv, rtl
     - pass (tree's RTL)
     - pass (patched copy's RTL and its synthesis)
   * - setup, func, SS / TT / FF
     - +0.8 / +98.4 / +145.2 ps
     - +0.7 / +98.2 / +145.2 ps
   * - hold, func, SS / TT / FF
     - +2.4 / +4.7 / +0.5 ps
     - +2.4 / +4.7 / +0.6 ps
   * - static IR drop, VSS
     - 2.78%
     - 2.78%
   * - power at TT
     - 104.9 mW
     - 104.9 mW
   * - synthesis cells
     - 47,320
     - 46,799
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.0%, 98.5%
     - 99.0%, 98.5%

The ECO's goals all passed::

    cells_moved      0 (at most 0)
    cells_removed    0 (at most 0)
    cells_added      16 (at least 16, at most 16)
    nets_rerouted    199 (at most 250)

The 16 cells are one release inverter and three reset gates for each lane. Of
the nets that the DEF comparison finds with other wires, 22 carry real changes
(the 20 nets whose pins changed, ``_03010_`` and one neighbour) and 236 clock
nets differ only by the taper that the router drops when it writes loaded
routes back, which it does on a reload with no edit too. Sign-off counts 199
rerouted nets, and how it counts them was not traced. The bound of 250 sits
about a quarter above that count.

Own checks and views
--------------------

On the ECO's final database and patched copy, pass 1 passed the scan shift,
reset simulation, clock and Gray reports at SS and FF, design report and core
path::

    SCAN SHIFT PASS: 16 chains, 8310 flops
    RESET SIM PASS
    CLOCK REPORT PASS at ss     (core_clk 71.2 ps skew, 322.5 ps insertion)
    GRAY REPORT PASS at ss      (worst spread 59.7 ps, worst delay 151.1 ps)
    DESIGN REPORT PASS          (SLVT 14.8% of cells, 59.6% utilization)
    CORE PATH PASS              (first latency 4 core cycles)
    compare: PASS every figure within its margin

``check-floorplan`` and ``check-views`` failed, because at 05779aa both still
read the power sources from ``signoff/lichen.toml``, which the configuration
split had emptied of them::

    check-floorplan: FAIL power sources name [], not VDD and VSS
    KeyError: 'power'

Commit 4f50d41 points both at ``signoff/lichen.common.toml``. Run with the
scripts of 87ca22c on pass 1's databases and views, both passed, and the
abstract without ``readout_data[77]`` failed as it must::

    check-floorplan: passed
    views: PASS every view read back, 1495 ports alike in the abstract, models, netlists and constraints
    check-views: the abstract without readout_data[77] fails as it must

``compare-model`` passed, and with ``command_ready``'s hold margin at 0 it
failed as it must. Pass 1 took 3 h 23 min with a peak of 13.3 GB, and make
ended with status 2 for the two checks above.

``signoff run eco/lichen.toml --release`` on pass 1's build, beside a CI
rehearsal, took 28 min, compared the recorded figures and passed the
release bars::

    SIGNOFF PASS lichen-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRT-1231
--------

The cause was found in one wire of release 1.0's route stage, and the ECO
script now routes such nets afresh (runs/drt-1231.rst). On release 1.0's
database rebuilt from the tree, on 8 threads, the patch stage's first session
routed clean in 18 min, with no retry, and the final DEF equals release 1.1's.
Pass 1 at 05779aa predates this, so it stopped once as release 1.1 did.
Pass 2 at aaf5469 took the same net off and routed clean in its first
session, in 17 min.

CI
--

CI on the landing of aaf5469 (a clean checkout, an empty HOME, ``.ci/run``)
passed in 773 s. A CI rehearsal of 05779aa on a clean clone with an empty HOME failed the flow
step on the same floorplan check. At 4f50d41 it passed, 14 passed and 0
failed in 13 min 52 s, beside the sign-off runs, and at 6468eb2 again in
14 min 14 s. At e7c01a1, which adds pass 2's record to aaf5469, it passed
alone on the machine, 14 passed and 0 failed in 10 min 52 s. The new steps
took 0 s
(patch application), 1 s (patched model tests, 42 passed), 55 s (the ECO's
lock, design and bench checks on the patched copy) and 4 s (lane clear proof
and its broken case).

Open
----

* How sign-off counts 199 rerouted nets against the DEF comparison's 22 real
  changes and 236 taper-only clock nets was not traced.
* The DRT-1231 cause is inferred from the wire, the router's window and the
  removal of the stop; the stop inside that window was not seen in the router
  (runs/drt-1231.rst).
