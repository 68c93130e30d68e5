Release 1.1
===========

Release 1.1 changes one behaviour of release 1.0: a lane reset now clears the
lane's counts in ``LANE_STATUS`` (*Lichen interface*, section Lane counters).
The RTL change is commit 004ae94, and the layout change is a functional ECO on
release 1.0's routed database that moves no placed cell.

Run release-1.1 is ``make signoff RECORD=1`` from a clean clone of commit
37c2b19, on 8 threads, in a folder beside the specification's lock, which
built every stage from nothing in 2 h 32 min. Sign-off passed whole in that
pass, and so did every own check but the scan shift, which stopped because
``build/release/`` holds no chain report::

    scan: FAIL missing /work/run-1.1/build/release/reports/scan_chains.txt

Commit 67cc20b gives the scan shift release 1.0's chain list from the base
build, which the ECO leaves as it is, and changes nothing else. The same clone
was checked out at 67cc20b and ``make signoff RECORD=1`` ran again. Every
stage's inputs had the same content, so make rebuilt none, and sign-off, the
own checks and the views ran whole on the same databases. Release 1.1 is
commit 67cc20b. A later clean clone of 67cc20b, built from nothing, gave the
same results (Clean build of 67cc20b, below).

Base
----

``make base`` took the files of commit 46bb182 with ``git archive`` and ran that
commit's own Makefile on them in ``build/base/``, from synthesis to GDS, in
69 min. Its ECO stage figures equal run release-1.0's row in
``runs/runs.csv``, which ``flow/check_base.py`` checks::

    base: eco figures equal run release-1.0's (wns_core_ps 0.8, wns_fabric_ps 0.4,
    hold_ss_ps 2.4, hold_ff_ps 0.5, tns_ps 0, cells 129231, cell_area_um2 17314)

The check fails as it must when it is given the route stage's figures in place
of the ECO stage's (five figures named, exit status 1).

Patch
-----

``flow/eco_lane_status.tcl`` finds the 192 status registers by name and the
gate in front of each. All 192 are OA211 gates whose C input carries the core
reset, buffered from one inverter after the core reset synchronizer::

    eco: core reset net _22994_, 192 status registers in 4 lanes
    eco: 16 cells added

Each lane gets ``laneN_release_inverter`` on its synchronized lane reset
(``lane_clear[N]``), and each third of its registers, split by position, gets
``laneN_status_reset_gateG``, an AND of that and the core reset net that most
of the group's C inputs were on. The C inputs move to the gate's output. Every
new cell went into a run of fill nearest the centre of its loads, at most
1.89 um away, with a free site on each side. The fill under it was removed and
the gaps were filled again with filler cells only, since a decap in a new gap
took a scan input's pin access in the hold buffer trials.

The first routing session stopped after about 6 minutes, as every earlier ECO
on this database did (runs/eco-buffers.rst)::

    [ERROR DRT-1231] Pin u_allocator.context_next_age\[143\]$_DFFE_PP_/SI does not have access point

The Makefile listed the pin and patched again from the base, with that pin's
net rerouted as well. The second session routed clean in about 15 minutes in all::

    eco: rerouting the net of u_allocator.context_next_age\[143\]$_DFFE_PP_/SI, which lost its access before
    eco: 21 nets rerouted, 16 new nets
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing took 10.7 min. Its first pass over the die found 434
violations, which two more passes cleared, and on the way it rewired
neighbours of the 37 changed and new nets, so sign-off's frozen check counts
199 nets with changed wires. Where those violations lay was not recorded; in
the hold buffer trial of runs/eco-buffers.rst they were shorts at the pins of
a record bank, far from every edit. The ECO stage then found no setup, hold or slew miss and swapped no
cell. The same patch on 4 threads, in a trial on run hold-budget's database,
gave the same figures.

Sign-off
--------

Sign-off passed whole at 67cc20b, with the lock compared and the figures
recorded in ``runs/signoff.csv``::

    SIGNOFF PASS lichen: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

``signoff run signoff/lichen.toml --release`` ran on the same build in 36 min,
beside the second pass, and compared the recorded figures::

    SIGNOFF PASS lichen: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of the first pass at 37c2b19 were the same.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0 (46bb182)
     - release-1.1 (37c2b19)
   * - frozen: cells added, removed, resized, moved
     - (no start)
     - 16, 0, 0, 0
   * - frozen: nets rerouted
     - (no start)
     - 199
   * - setup, func, SS / TT / FF
     - +0.8 / +98.4 / +145.2 ps
     - +0.7 / +98.2 / +145.2 ps
   * - hold, func, SS / TT / FF
     - +2.4 / +4.7 / +0.5 ps
     - +2.4 / +4.7 / +0.6 ps
   * - worst slew at SS
     - 305.2 ps
     - 305.2 ps
   * - static IR drop, VDD / VSS
     - 2.64% / 2.78%
     - 2.64% / 2.78%
   * - power at TT
     - 104.9 mW
     - 104.9 mW
   * - cells of the synthesis that equiv compares
     - 47,320
     - 46,799 (new RTL; the layout keeps release 1.0's netlist and the ECO)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (fresh draw)
   * - coverage, lines and branches
     - 99.0%, 98.5%
     - 99.0%, 98.5%
   * - gate simulation
     - 24 of 24
     - 24 of 24, 1,145 s

``equiv`` compared the final netlist with the new RTL's synthesis and ``rtl``
with the new RTL, both with ``scan_en`` at 0, and both passed. No ``except``
entry was needed under ``[frozen]``: the fill cells that the ECO removed are
not counted as placed cells, and the new cells are combinational, so the clock
tree is unchanged.

Own checks
----------

The own checks of ``make signoff`` at 67cc20b on the release's final database
all passed::

    check-floorplan: passed
    SCAN SHIFT PASS: 16 chains, 8310 flops
    RESET SIM PASS
    CLOCK REPORT PASS at ss     (core_clk 71.2 ps skew, 322.5 ps insertion)
    CLOCK REPORT PASS at ff
    GRAY REPORT PASS at ss      (worst spread 59.7 ps, worst delay 151.1 ps)
    GRAY REPORT PASS at ff
    DESIGN REPORT PASS          (SLVT 14.8% of cells, 59.6% utilization)
    CORE PATH PASS              (first latency 4 core cycles)
    views: PASS every view read back, 1495 ports alike in the abstract, models, netlists and constraints
    compare: PASS every figure within its margin

and the bad inputs of ``check-views`` and ``compare-model`` failed as they
must. Sign-off's ``bench``, ``coverage`` and ``mutants`` ran the bench of run
lane-status, whose ``reset_lane`` run checks the new clear. The RTL bench took
30.6 s for all twelve runs, against 40 s, with the machine loaded.

Clean build of 67cc20b
----------------------

``make signoff RECORD=1`` then ran from a new clone of 67cc20b, with an empty
build folder, on 8 threads, in a folder beside the specification's lock. It
rebuilt the base from the files of 46bb182, applied the ECO and ran sign-off,
the own checks, the views, ``check-views`` and ``compare-model``. It took
2 h 49 min with a peak of 13.3 GB, longer than pass 1 because ECO trials on
8 more threads shared the machine for most of it. Every step passed::

    base: eco figures equal run release-1.0's (wns_core_ps 0.8, wns_fabric_ps 0.4,
    hold_ss_ps 2.4, hold_ff_ps 0.5, tns_ps 0, cells 129231, cell_area_um2 17314)
    make: patch try 1 stopped with DRT-1231 on u_allocator.context_next_age\[143\]$_DFFE_PP_/SI
    eco: 16 cells added
    SIGNOFF PASS lichen: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check-floorplan: passed
    SCAN SHIFT PASS: 16 chains, 8310 flops
    RESET SIM PASS
    CLOCK REPORT PASS at ss     (core_clk 71.2 ps skew, 322.5 ps insertion)
    GRAY REPORT PASS at ss      (worst spread 59.7 ps, worst delay 151.1 ps)
    DESIGN REPORT PASS          (SLVT 14.8% of cells)
    CORE PATH PASS              (first latency 4 core cycles)
    views: PASS every view read back, 1495 ports alike in the abstract, models, netlists and constraints
    compare: PASS every figure within its margin

The figures that sign-off wrote into ``runs/signoff.csv`` equal those
recorded from run release-1.1, file for file. ``signoff run signoff/lichen.toml
--release`` on the same build, alone on the machine, took 31 min and compared
them::

    SIGNOFF PASS lichen: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the extra load, sign-off's bench check measured the twelve RTL runs at
43 s, over the 40 s that the plan gives them together, and noted it; the
check itself passed. Pass 2 measured 30.6 s on the same bench.

What was not done
-----------------

* The reset gate proof and the lane clear proof were not part of ``make
  signoff``. Both pass on the new RTL and run in CI.
* A lane reset and a header read in the same core cycle are proven on the
  deskew alone; the bench does not reach them at the ports
  (runs/lane-status.rst).
