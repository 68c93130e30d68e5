Lichen build and checks
=======================

Lichen is built flat from the RTL in ``rtl/`` into ``build/lichen/``, from
synthesis to GDS, by make. One build serves both speed grades of the
specification. The flow closes the core clock at the 1.125 GHz grade, and
sign-off judges the same final database at each grade with its own
configuration. ``build/`` is a working folder and is not kept in the
repository.

Speed grades
------------

The grades differ only in the core clock. The lane, fabric and scan clocks,
the port budgets and every other limit are the same.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 34 22

   * - grade
     - core clock
     - period
     - configuration
     - sign-off name
   * - 1062
     - 1.0625 GHz
     - 941 ps
     - ``signoff/lichen.toml``
     - ``lichen``
   * - 1125
     - 1.125 GHz
     - 888 ps
     - ``signoff/lichen-1125.toml``
     - ``lichen-1125``

``constraints/func.sdc`` takes the core period in ps from the environment
variable ``CORE_PERIOD`` and stops with an error when it is not set. Sign-off
sets it from the ``func`` mode's vars of each configuration. The Makefile
exports ``CORE_PERIOD`` as 888 for the flow and for the reports, which
therefore time the design at the 1.125 GHz grade.

Flow
----

Each stage has its own target and writes its database into ``build/lichen/``:
``synth``, ``floorplan``, ``pdn``, ``global``, ``place``, ``cts``,
``groute``, ``route``, ``eco``, ``final`` and ``gds``. A stage keeps a hash of
its inputs and runs again only when their content changes, so a new date on
an unchanged file rebuilds nothing. The ``eco`` stage repairs the slew and
hold left after detailed routing. When you set ``ECO_HOLD_MARGIN`` (ps), it
also puts hold buffers in front of the register pins under that margin. The
flow runs on 8 threads, because a run repeats exactly only at a fixed thread
count.

Sign-off
--------

Run the whole sign-off from a clean checkout with::

    make signoff

It builds the flow to GDS and then runs these steps, each of them even when
an earlier one failed:

#. ``make signoff-1062``, which is ``signoff run signoff/lichen.toml -j 8``.
#. ``make signoff-1125``, which is ``signoff run signoff/lichen-1125.toml -j 8``.
#. ``make checks``, the project's own checks on the final database.
#. ``make views``, the hand-off views and their check.
#. ``make compare-model``, the timing models against flat timing.

The target fails when any step failed. Only ``signoff`` decides what is signed
off, and each of its runs must end with SIGNOFF PASS. Sign-off compares its
main figures with ``runs/signoff.csv``. After a change that moves them, such
as a new layout, run ``make signoff RECORD=1``, which passes ``--record`` to
both runs so that they write their figures there, and commit the file.

``make checks`` runs these checks on ``build/lichen/final.odb`` and its
netlist:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it checks
   * - ``check-floorplan``
     - the placed design against the floorplan and scan targets (utilization,
       keep-outs, pin sides, macro orientation, chains, routing layers)
   * - ``scan-shift``
     - a pattern flushed through all 16 chains of ``final.v``, with the chain
       list from ``build/lichen/reports/scan_chains_tree.txt``, the order in
       which the tree stage restitched them
   * - ``reset-sim``
     - no control output unknown after reset, in a four-state simulation in
       Icarus
   * - ``clock-report``
     - skew and insertion of every clock at SS and FF
   * - ``gray-report``
     - spread and launch-to-synchronizer delay of the eight Gray buses at SS
       and FF
   * - ``design-report``
     - utilization and SLVT share
   * - ``core-path``
     - latency from a buffer read to the bank write, at most 8 core cycles
   * - ``power-groups``
     - each grade's sign-off power by design class, checked against the
       report's figures, and the clock gates' enable activity, into
       ``build/checks/power_groups_*.txt`` and ``gating_*.txt``
   * - ``spare-census``
     - the spare pool against what global placement created, by kind, ties,
       clocks and scan, and the distance from every core and lane register
       to its nearest group and spare flop. It writes the spare list to
       ``build/lichen/spares.csv``, then must fail on a copy of the database
       without spare group 5
   * - ``sync-pairs``
     - the 74 synchronizer pairs at SS and FF, on the final database and the
       ECO stage's extraction: the two stages of each pair share an edge, no
       cell or other load sits between them, their masters are those that
       global placement listed, and the slack from one stage to the next is
       read. It then must fail on a copy of the database with one second stage
       moved away and a buffer between the stages of another pair

Continuous integration
----------------------

``make ci`` runs ``tests/run_ci.sh``, which CI calls through ``.ci/run`` on a
clean checkout. The steps run in two lanes side by side and must finish
within 20 minutes. The script ends with the line ``N passed, N failed`` and
fails when any step failed.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - lane
     - step
     - what it runs
   * - flow
     - ``flow``
     - ``make ci-flow``, the flow through global placement with both modes'
       constraints read as sign-off reads them (no unconstrained endpoint, no
       constraint that matches nothing) and the floorplan check
   * - flow
     - ``scan-shift``
     - ``make scan-shift`` on ``global.odb``
   * - flow
     - ``spare-census``
     - ``make spare-census`` on ``global.odb``, with its broken case
   * - flow
     - ``early-1062``, ``early-1125``
     - ``signoff run --early`` on ``global.odb`` for each grade
   * - function
     - ``model-tests``
     - ``make test-model``
   * - function
     - ``vectors``
     - ``make check-vectors``
   * - function
     - ``core-path``
     - ``make core-path``
   * - function
     - ``function``
     - ``signoff run signoff/lichen.toml --only
       lock,design,bench,coverage,mutants``
   * - function
     - ``lock-1125``
     - ``signoff run signoff/lichen-1125.toml --only lock,design``, into its
       own folder, since a run empties its folder first. The design check is
       in, because where no lock is found beside the checkout the lock check
       is not applicable, and a run that judges nothing fails
   * - function
     - ``reset-sim``, ``reset-gate``, ``eco-procs``, ``lane-clear``
     - the make targets of the same names

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``make signoff-1062``, ``signoff-1125``
     - ``signoff run`` whole on one grade's configuration, after building the
       flow to GDS (``RECORD=1`` adds ``--record``)
   * - ``make function``
     - sign-off's lock, design, bench, coverage and mutant checks of
       ``signoff/lichen.toml``, into ``build/signoff/function``
   * - ``make early``, ``early-1062``, ``early-1125``
     - ``signoff run --early`` on the placed database (``EARLY_ODB``) for both
       grades or one, into ``build/signoff/early-GRADE``
   * - ``make ci-flow``
     - the flow through global placement with its constraint and floorplan
       checks
   * - ``make views``
     - the hand-off views of ``build/lichen/final.odb`` in
       ``build/lichen/views/``, then ``make check-views`` (``VIEWS_ODB`` and
       ``VIEWS_GDS`` name other sources)
   * - ``make check-views``
     - reads every view back and compares their ports, then checks an
       abstract without the pin ``readout_data[77]``, which must fail
   * - ``make compare-model``
     - timing of every registered port through the late and early models of
       SS and FF against flat timing of the same views, held to the margins
       in *Lichen integration notes*, section Timing models, then the same
       flat figures against an SS early model whose ``command_ready`` arc is
       the late one, which must fail
   * - ``make compare-boundary``
     - die area and pins of the final DEF against ``BOUNDARY_DEF``, a DEF of
       release 1.2's build, then the same comparison with ``command_ready``
       moved one track, which must fail
   * - ``make test-model``
     - the reference model against hand-worked cases (pytest)
   * - ``make check-vectors``
     - checks that the committed vectors equal the generator's output
   * - ``make scan-shift``
     - shifts a pattern through all 16 chains (``SCAN_DESIGN`` names the
       database or netlist, ``SCAN_CHAINS`` the chain list)
   * - ``make reset-gate``
     - SymbiYosys proof that ``readout_valid``'s register is 0 in the cycle
       the core reset releases, and that the synchronized core reset falls
       only with ``core_rst_n`` low, then the same proof on two broken copies
       of the RTL, which must fail
   * - ``make lane-clear``
     - SymbiYosys proof on the deskew alone that a lane's copy of its CRC,
       overflow and lock-loss counts is 0 after each cycle of its lane clear,
       a header load in the same cycle included, then the same proof on a
       deskew whose header load wins, which must fail
   * - ``make eco-procs``
     - the ECO stage's procedures on a router log that names a pin without
       access point, on moved cells and on the router's window arithmetic
       (``tclsh``)
   * - ``make clock-report``, ``gray-report``
     - skew and insertion of every clock, and the eight Gray buses, at SS and
       FF (``REPORT_ODB``, ``REPORT_SPEF``)
   * - ``make sync-pairs``
     - the synchronizer pairs of another database (``SYNC_ODB``), with
       ``SYNC_SPEF`` empty to estimate parasitics before routing
   * - ``make clock-paths``
     - each clock's branches at SS and the cells on its latest and earliest
       clock paths
   * - ``make hold-census``
     - endpoints under a hold margin, by clocks and pin, as the tree stage's
       repair times them (``CENSUS_DB``, ``CENSUS_MARGIN``)
   * - ``make design-report``
     - utilization and SLVT share (``DESIGN_ODB``)
   * - ``make repair-census``
     - the cells that each stage inserted, resized and swapped, and the
       endpoint and cause of every hold cell of the final database at FF
       (``CENSUS_BUILD``, a build folder with every stage and the final
       parasitics)
   * - ``make power-cases``
     - the power grouping on small tables, each broken one failing
   * - ``make congestion``
     - global route of the placed design, for its congestion only
   * - ``make correlate``
     - splits the setup slack of the worst 100 ``core_clk`` endpoints by
       stage and compares the placement estimate's wire RC with the latest
       stage's parasitics, into ``build/lichen/correlate/`` (4 threads)
   * - ``make take-probe``
     - the bench's ``review`` run with a probe in the allocator that counts
       the take races reached (outside CI)
   * - ``make model``
     - the two Murphi models (outside CI)
   * - ``make image``, ``image-route``
     - the placed and routed layout pictures in ``runs/``
   * - ``make record``
     - adds a row for the placed design to ``runs/runs.csv``
       (``RUN=name``)
   * - ``make clean-flow``
     - removes ``build/lichen/``

Hand-off views
--------------

``make views`` writes these files into ``build/lichen/views/``. Each timing
view is written in a session that loads one corner only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``lichen.gds``
     - the routed layout, a copy of ``final.gds``
   * - ``lichen.lef``
     - the abstract
   * - ``lichen.v``, ``lichen_power.v``
     - the netlist, and the netlist with every cell and supply pin
   * - ``lichen_ss.spef``, ``lichen_ff.spef``
     - extracted parasitics
   * - ``lichen_ss.lib``, ``lichen_ff.lib``
     - late timing models, written from the 1.125 GHz grade's ``func`` SDC,
       whose clock-to-output arcs are each output's latest path
   * - ``lichen_ss_early.lib``, ``lichen_ff_early.lib``
     - early timing models, the same but for clock-to-output arcs from each
       output's earliest path
   * - ``lichen_func_1062_CORNER.sdc``
     - ``func`` constraints of the 1.0625 GHz grade (``core_clk`` at 941 ps)
   * - ``lichen_func_1125_CORNER.sdc``
     - ``func`` constraints of the 1.125 GHz grade (``core_clk`` at 888 ps)
   * - ``lichen_shift_CORNER.sdc``
     - ``shift`` constraints, one file a corner for both grades, since every
       clock runs at 10 ns in that mode

How each view is made and checked is given in *Lichen integration notes*,
section Hand-off views.

Gray bus report
---------------

``make gray-report`` times each Gray bus from its launch to the first
synchronizer stage at SS and FF. On the ECO's final database of run
release-1.2 pass 2 (release 1.2) it gave these figures, against 120 ps of
spread and 600 ps of delay.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - bus
     - spread SS
     - delay SS
     - spread FF
     - delay FF
   * - lane 0 write pointer
     - 22.3 ps
     - 104.1 ps
     - 12.4 ps
     - 51.9 ps
   * - lane 0 read pointer
     - 42.1 ps
     - 126.4 ps
     - 26.8 ps
     - 62.2 ps
   * - lane 1 write pointer
     - 19.8 ps
     - 102.7 ps
     - 10.2 ps
     - 51.2 ps
   * - lane 1 read pointer
     - 59.7 ps
     - 144.0 ps
     - 29.9 ps
     - 69.4 ps
   * - lane 2 write pointer
     - 19.4 ps
     - 103.9 ps
     - 10.1 ps
     - 52.2 ps
   * - lane 2 read pointer
     - 20.2 ps
     - 124.2 ps
     - 11.0 ps
     - 61.1 ps
   * - lane 3 write pointer
     - 23.9 ps
     - 103.2 ps
     - 12.7 ps
     - 51.9 ps
   * - lane 3 read pointer
     - 41.3 ps
     - 151.1 ps
     - 21.4 ps
     - 74.8 ps

Releases
--------

A release is known by its commit, and the repository carries no tags. Each
of releases 1.0 to 2.1 is rebuilt from its own commit. Make a shallow clone
of that commit (``git clone --depth 1``) and place it beside the
specification's lock of its day, which for releases 1.0 to 1.2 held only the
1.0625 GHz limits file, and for releases 2.0 and 2.1 holds both grades'.
Then run ``make signoff`` in the clone. Release 2.1 (commit d28a1f1) is
release 2.0's function and boundary with the power and area recovery of
*Lichen integration notes*, section What release 2.1 keeps and changes.

Releases 1.1 and 1.2 carried the lane status change as an ECO on release
1.0's routed database, which added 16 cells and moved none (run record
*Release 1.1*). In release 1.2 the tree held release 1.0's design as it was
signed off, and the change's RTL, model, testbench and proof edits were
patches that make applied to a copy of the tree. Make rebuilt release 1.0's
database, a script made the layout change on it, and a second sign-off
configuration held the result to release 1.0's ports, pins, outline,
placement and clock tree. Release 2.0 has the change in the tree's RTL and a
layout of its own, so the patches, the ECO script and its configuration were
removed. The flow's own ECO stage stays.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``doc/``
     - the plan (specification, floorplan, clocking), the interface,
       integration notes, timing closure, the design review table and this
       guide
   * - ``rtl/``
     - the SystemVerilog of every unit
   * - ``macros/``
     - simulation models of the four SRAM macro types
   * - ``model/``
     - Python reference model, vector generator and Murphi models
   * - ``tb/``
     - the top-level testbench and its vectors
   * - ``tests/``
     - the core path test, scan shift and reset simulations, the proofs, the
       floorplan and hand-off view checks, bad inputs for the checks and the
       CI steps
   * - ``constraints/``
     - SDC for the ``func`` and ``shift`` modes
   * - ``flow/``
     - synthesis and OpenROAD scripts, one per stage, the ECO stage's
       procedures, the views and the reports
   * - ``signoff/``
     - the sign-off configuration of each grade, the part that both include,
       and the specification's limits of each grade
   * - ``runs/``
     - the run table, run records, sign-off figures and the layout pictures
