Two-cycle take
==============

Run two-cycle-take built the level from the RTL of the freeze (commit
782fd7a, the allocator's two-cycle take) with the flow of run hold-margin, in
a clean clone of that commit on 8 threads. ``make route`` ran there at commit
782fd7a. The clone then took commit 8a237ee, whose changes reach no stage up
to routing (the stage input hashes were unchanged, and make reran nothing
before the ECO stage), and ``make signoff`` ran from the routed database to
the GDS, sign-off whole, the project's own checks and the views.

A first ``make signoff`` at commit d76b497 was stopped after its first
results: its ECO stage extracted the routes again and wrote the database
after that, which drops the router's patch wires, and sign-off's LVS found 11
M2 wires of the database missing from the GDS. The ECO stage now reads the
route stage's SPEF. The same partial run showed a shift-mode hold miss of
-122.7 ps at SS from ``rx1_rst_n`` into ``u_lane_release_sync1.stage1_q``,
which the bypass makes the lane reset's data in the core clock. Its hold is now
cut, with its reason in ``constraints/shift.sdc``.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - hold-margin (one-cycle take)
     - two-cycle-take
   * - core_clk WNS placed
     - +39.7 ps
     - +50.1 ps
   * - core_clk WNS after the tree
     - -11.0 ps
     - +0.6 ps
   * - core_clk WNS at global route
     - -73.6 ps
     - -27.6 ps
   * - core_clk WNS routed
     - -90.3 ps (2,464 endpoints)
     - -58.6 ps (TNS -12.3 ns)
   * - fabric_clk WNS routed
     - +21.3 ps
     - -27.3 ps
   * - core_clk WNS after the ECO stage
     - (not run)
     - +2.4 ps
   * - worst hold routed, SS and FF
     - +8.9, -5.4 ps
     - -16.3, -20.9 ps (mesh inputs)
   * - hold buffers, tree and global route
     - 4,386 and 360
     - 4,638 and 368
   * - detailed route
     - 33 min 43 s, 0 violations
     - 27 min 4 s, 0 violations
   * - core_clk skew routed at SS
     - 44.2 ps
     - 64.8 ps
   * - fabric_clk skew routed at SS
     - 22.5 ps
     - 39.0 ps

The ECO stage swapped 2,559 cells on failing setup paths to SLVT (12.0% to
16.5% of cells) and took core_clk from -58.6 to +2.4 ps and fabric_clk from
-27.3 to +2.4 ps at SS in about 5 minutes. It swapped 81 cells on failing
hold paths to RVT and gave 27 back, because those put mesh output paths out
of setup::

    eco: before, worst setup -58.6 ps at SS, worst hold -20.9 ps, SLVT 12.0% of cells
    eco: setup pass 1, 2559 cells to SLVT, worst setup 2.3 ps at SS, worst hold -20.9 ps, SLVT 16.5% of cells
    eco: hold pass 1, 81 cells to RVT, 27 given back for setup, worst setup 2.4 ps at SS, worst hold -18.9 ps, SLVT 16.5% of cells
    eco: after, worst setup 2.4 ps at SS, worst hold -18.9 ps, SLVT 16.5% of cells

Mesh input hold
---------------

The hold misses left are on the mesh inputs, from ``mesh_in[k]`` to
``mesh_out[k]``. The repair constraints cut hold on the mesh inputs, so no
stage repairs them, and the stage reports showed them first after the tree
(-41.3 ps at SS). In run hold-margin they passed, with a fabric tree of 22.5 ps
of skew. In this run the fabric tree has 39.0 ps, and the registers that the
tree reaches late miss against a budget that counts from the mean arrival.
The fix, a hold budget for the mesh inputs in the repair constraints as for
the command and scan inputs, changes the tree stage's inputs, so it waits for
the next whole run. A threshold-voltage swap cannot add the 10 to 20 ps that
these paths need.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/lichen.toml -j 8 --record`` whole on
the final database and GDS in 21 minutes::

    SIGNOFF FAIL lichen (not signed off): 26 passed; failed: electrical; open:
    slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup passes in both modes at every corner: +2.4 ps at SS, +96.7 ps at
       TT, +130.8 ps at FF in func mode. Hold misses by 7.9 ps at FF and
       3.6 ps at TT on 30 and 15 mesh inputs (``mesh_in[5]`` to
       ``mesh_out[5]``), in both modes; it passes at SS (+1.6 ps).
   * - electrical
     - 7 pins over the 320 ps slew limit, 465 ps at SS: the ``test_mode``
       net, one buffer at the north edge driving bypass logic in the lane
       tiles. Placement's slew repair left it alone while case analysis held
       it at 0.
   * - ir
     - 2.64% on VDD (lane 1 register file), 2.78% on VSS (lane 0 register
       file), against 3%
   * - clocks
     - pass; clock pin slew 51.9 ps at TT against 60 ps
   * - lvs, drc, routing
     - pass; 0 DRC violations
   * - exceptions
     - pass, 21 exceptions
   * - bench, coverage, mutants
     - pass; record interval 2.71 cycles, 99.0% of lines and 98.5% of
       branches, 28 of 30 mutants (93.3%) and 20 of 20 control mutants
   * - power
     - 104.9 mW at TT, 80.4 mW of it in the macros

Both remaining misses have a fix in the flow of commit b98ef1d, which changes
the placement and repair stages and has not run yet.

Own checks
----------

All ran in ``make signoff`` on the final database and netlist, and all pass:

- ``make check-floorplan``: passed (die 194.83 x 140.40 um).
- ``make scan-shift``: SCAN SHIFT PASS, 16 chains, 8,310 flops.
- ``make reset-sim``: RESET SIM PASS.
- ``make clock-report``: pass at SS and FF. core_clk 326.2 ps insertion and
  74.8 ps skew at SS (macro clock pins included), fabric_clk 255.7 ps and
  41.5 ps, lane trees 158.7 to 163.6 ps at SS.
- ``make gray-report``: pass at SS and FF. Worst spread 61.3 ps (lane 1 read
  pointer, SS), worst delay 163.2 ps (lane 3 read pointer, SS).
- ``make design-report``: 56,466 logic cells, SLVT 16.5% of cells against 25%,
  logic and macros 59.5% of the core.
- ``make core-path``: CORE PATH PASS, 4 cycles (bound 8).
- ``make views``: every view built from the final database and read back,
  1,495 ports alike in the abstract, the SS and FF models, both netlists and
  the SDC of each mode and corner; the abstract with ``readout_data[77]``
  taken out fails the check, as it must.

``make signoff`` took 46 minutes from the routed database, sign-off whole
21 of them. The comparison of the timing models with flat timing
(``make compare-model``) was not run on this database.
