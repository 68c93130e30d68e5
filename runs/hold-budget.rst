Hold budget
===========

Run hold-budget is the first ``make signoff`` from a clean clone of one
commit, synthesis to GDS, sign-off whole, the project's own checks and the
views in one go, on 8 threads. It ran at commit 9b4e301, whose flow carries the
two fixes of commit b98ef1d: a hold budget for the mesh inputs in the repair
constraints, and ``test_mode`` freed from case analysis while placement repairs
slew. The RTL is that of the freeze (commit 782fd7a). The run started at 22:24
and sign-off ended at 00:00, about 1 h 36 min; detailed routing took 32 min 30 s.

Its stage figures up to global route equal those of run mesh-hold, which ran
the same flow to global route, so the flow repeats exactly at 8 threads.

Sign-off passed::

    SIGNOFF PASS lichen: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The clone lay in a folder without the specification's lock beside it, so
sign-off reported the lock comparison as not applicable. ``signoff run
signoff/lichen.toml --only lock`` in the project's checkout, whose limits file
is the same as at commit 9b4e301, compares it with the lock and passes. The
release run is made from a clone beside the lock.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - two-cycle-take
     - hold-budget
   * - core_clk WNS placed
     - +50.1 ps
     - +50.1 ps
   * - core_clk WNS after the tree
     - +0.6 ps
     - +0.6 ps
   * - core_clk WNS at global route
     - -27.6 ps
     - -21.8 ps
   * - core_clk WNS routed, before the ECO stage
     - -58.6 ps
     - -55.0 ps
   * - fabric_clk WNS routed, before the ECO stage
     - -27.3 ps
     - -17.4 ps
   * - worst hold routed, SS and FF
     - -16.3, -20.9 ps (mesh inputs)
     - +11.6, -10.2 ps
   * - ECO stage swaps
     - 2,559 to SLVT, 81 to RVT
     - 1,638 to SLVT, 31 to RVT, 2 slew drivers to SLVT
   * - SLVT share, final
     - 16.5%
     - 14.8%
   * - global route overflow
     - 0
     - 0 (28.2% usage)
   * - detailed route violations
     - 0
     - 0

The ECO stage's own lines::

    eco: before, worst setup -55.0 ps at SS, worst hold -10.2 ps, SLVT 12.0% of cells
    eco: setup pass 1, 1638 cells to SLVT, worst setup 0.4 ps at SS, worst hold -10.2 ps, SLVT 14.9% of cells
    eco: hold pass 1, 31 cells to RVT, 2 given back for setup, worst setup 0.4 ps at SS, worst hold 0.5 ps, SLVT 14.8% of cells
    eco: after, worst setup 0.4 ps at SS, worst hold 0.5 ps, SLVT 14.8% of cells

The ECO stage needed no new cell, so its reroute did not run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - two-cycle-take
     - hold-budget
   * - setup, func, SS / TT / FF
     - +2.4 / +96.7 / +130.8 ps
     - +0.8 / +98.4 / +145.2 ps
   * - hold, func, SS / TT / FF
     - +1.6 / -3.6 / -7.9 ps (mesh inputs)
     - +2.4 / +4.7 / +0.5 ps
   * - worst hold path at FF
     - ``mesh_in[5]`` to ``mesh_out[5]``
     - ``u_allocator.patch_word[53]`` to the scan input of
       ``u_allocator.patch_segment[14]``
   * - worst slew, SS
     - 465 ps on the ``test_mode`` net (7 pins over 320)
     - 305.2 ps (``_53795_/A2``), none over 320
   * - clock pin slew, TT
     - 51.9 ps
     - 54.7 ps (limit 60)
   * - static IR drop, VDD / VSS
     - 2.64% / 2.78%
     - 2.64% / 2.78%
   * - power at TT
     - 104.9 mW
     - 104.9 mW, 80.4 mW of it in the macros
   * - DRC, LVS
     - pass
     - pass, 0 violations
   * - bench, gate simulation
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
   * - coverage, lines and branches
     - 99.0%, 98.5%
     - 99.0%, 98.5%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Setup at SS passes by 0.8 ps, on the allocator's walk select
(``u_allocator.ingest_select[5]`` to ``u_allocator.walk_fresh``), and hold at
FF by 0.5 ps on a scan path. Both margins are thin. The mesh inputs, the miss
of run two-cycle-take, now pass: the repair constraints gave them a hold
budget, and the fabric tree came out at 23.0 ps of skew instead of 39.0 ps.
The ``test_mode`` net, buffered in placement, no longer sets the worst slew.

Own checks
----------

All ran inside ``make signoff`` on the final database and netlist, and all
passed:

- ``make check-floorplan``: die 194.83 x 140.40 um, 16 chains over 8,310 scan
  flops.
- ``make scan-shift``: SCAN SHIFT PASS, 16 chains, 8,310 flops.
- ``make reset-sim``: RESET SIM PASS.
- ``make clock-report``: core_clk 322.5 ps insertion and 71.1 ps skew at SS
  with the macro clock pins (64.7 ps over the registers alone), fabric_clk
  236.0 ps and 23.0 ps, lane trees 147.1 to 163.6 ps; at FF core_clk 192.5 ps
  and 45.3 ps.
- ``make gray-report``: pass at SS and FF; worst spread 59.7 ps (lane 1 read
  pointer, SS), worst delay 151.1 ps (lane 3 read pointer, SS).
- ``make design-report``: 56,631 logic cells, SLVT 14.8% of cells, logic and
  macros 59.6% of the core.
- ``make core-path``: CORE PATH PASS, 4 cycles (bound 8).
- ``make views``: every view built from the final database and read back,
  1,495 ports alike in the abstract, the SS and FF models, both netlists and
  the SDC of each mode and corner; the abstract without ``readout_data[77]``
  fails the check, as it must. The models were written by the flow of this
  commit, before the model changes that followed.

Not checked
-----------

Sign-off's DRC ran the deck on 60 of the die's 300 windows, as it does by
default. The SRAM views are typical only, so figures near the macros are
estimates. The hold-buffer path of the ECO stage did not run, because nothing
needed it.
