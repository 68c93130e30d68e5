Model against flat timing
=========================

The SS and FF timing models were written from the final database of run
hold-budget (flow of commit 9b4e301) and timed against flat timing of the
same views. ``make views``, ``make check-views`` and ``make compare-model``
ran on 2 threads in a separate checkout at the model changes of this record,
with ``VIEWS_ODB`` and ``VIEWS_GDS`` naming the run's ``final.odb`` and
``final.gds`` in place. The comparison now covers every port with a boundary
register, 1,477 of the 1,495, at both corners. Before, it timed 26 sample
ports on a placed database.

Causes and fixes
----------------

``write_timing_model`` ignores false paths, port delays, loads and
``set_timing_derate``, and keeps one clock-to-output arc per output, from its
latest path. Four things followed from it.

``readout_valid`` and ``command_ready`` are gated with ``core_reset_n``, so
each model's arc for them was the reset synchronizer's path, more than 100 ps
longer than the register's. ``make reset-gate`` now proves in SymbiYosys that
``readout_valid``'s register is 0 after every edge at which ``core_reset_n``
was 0, and that ``core_reset_n`` falls in functional mode only with
``core_rst_n`` low. The release therefore never reaches that port, and the
synchronizer's arc to it is disabled at its gate while the model is written.
``command_ready``'s register resets to 1, and the proof's cover reaches the
release with that register at 1, so the release does raise ``command_ready``
and its arc stays. The proof fails, as it must, on a readout without the clear
of ``readout_valid`` and on a synchronizer whose second stage is a plain flop::

    reset-gate: proof PASS
    reset-gate: cover reached cover statement at line 42: cover (!past_test_mode && !test_mode && !past_core_reset_n && core_reset_n && command_ready_q);
    reset-gate: proof failed assertion at line 33: assert (!readout_valid_q);
    reset-gate: readout_no_valid_clear fails as it must
    reset-gate: proof failed assertion at line 38: assert (!core_rst_n);
    reset-gate: reset_sync_no_stage2_clear fails as it must

The models carried no derate, so input setup and hold read about 5% of the
data path and the insertion better than flat timing. The model script now
times every input check again in the writing session, checks that its
figures without the derates equal the tool's, and writes the derated figures
in their place::

    views: readout_valid arc from the synchronizer left out at _78270_/B, latest path 177.5 ps shorter
    views: 3016 input check values derated, up to 23.9 ps above the tool's; 14 kept

The 14 values kept are the reset ports' recovery, which flat timing replaces
with a 600 ps delay limit (FF: 89.0 ps shorter, 13.3 ps at most).

On the clock tree database of run hold-budget the mesh outputs read 35 ps
later in the model than in flat timing. The tool had kept the functional SDC's
5 fF output load inside the model, and the chip's load was added to it. The
model is now written without ``set_load``.

.. list-table::
   :header-rows: 1

   * - figure, model - flat at SS
     - before
     - after (final, run hold-budget)
   * - input setup and hold
     - about -20 ps on the core inputs (placed database, earlier run)
     - 0.0 ps at every input
   * - mesh clock-to-output, latest
     - +35.4 to +36.1 ps (tree database, 3 sample ports)
     - -0.5 to -0.2 ps (576 ports)
   * - scan clock-to-output, latest
     - up to 25 ps early (placed database, earlier run)
     - -0.4 to -0.2 ps
   * - ``readout_valid`` earliest change
     - up to 196 ps late (placed database, earlier run)
     - +11.0 ps at FF, within the readout's spread
   * - ``command_ready`` earliest change
     - up to 196 ps late (placed database, earlier run)
     - +158.5 ps at SS, +75.5 ps at FF

Results
-------

``make views`` and ``make check-views`` passed: 1,495 ports alike in the
abstract, both models, both netlists and the four SDC files, and the abstract
without ``readout_data[77]`` failed as it must. Each model has 723
clock-to-output, 768 setup, 754 hold and 12 clock tree arcs.

``make compare-model`` (model - flat, ps)::

    compare: ss   command    clock_to_output_max     1 ports    -0.4 to    -0.4
    compare: ss   command    clock_to_output_min     1 ports  +158.5 to  +158.5
    compare: ss   readout    clock_to_output_max   130 ports    -1.6 to    -0.2
    compare: ss   readout    clock_to_output_min   130 ports   +20.9 to   +22.8

.. list-table::
   :header-rows: 1

   * - interface
     - quantity
     - ports
     - SS
     - FF
   * - command, readout, lanes, mesh, scan
     - setup and hold
     - 754
     - 0.0
     - 0.0
   * - command (``command_ready``)
     - clock-to-output max, min
     - 1
     - -0.4, +158.5
     - -0.3, +75.5
   * - readout
     - clock-to-output max
     - 130
     - -1.6 to -0.2
     - -1.7 to -0.2
   * - readout
     - clock-to-output min
     - 130
     - +20.9 to +22.8
     - +9.1 to +11.0
   * - mesh
     - clock-to-output max
     - 576
     - -0.5 to -0.2
     - -0.5 to -0.2
   * - mesh
     - clock-to-output min
     - 576
     - +12.8 to +17.3
     - +6.7 to +9.9
   * - scan
     - clock-to-output max
     - 16
     - -0.4 to -0.2
     - -0.4 to -0.2
   * - scan
     - clock-to-output min
     - 16
     - +15.6 to +29.6
     - +8.0 to +13.6

A negative latest or a positive earliest clock-to-output is the model reading
better than flat timing. The latest ones are within 1.7 ps. The earliest ones
are the tool's limit of one arc per output: the clock tree and register reach
the port sooner on the early path than on the late one, even without a
derate (``readout_data[0]`` at SS without derates, on the clock tree
database: 358.8 ps in flat timing, 380.2 ps in the model). ``doc/integration.rst`` states a margin for each
interface and corner, and for ``command_ready``, and the comparison holds
every figure to it::

    compare: ss   command_ready  clock_to_output_min   +158.5 at command_ready      margin 165
    compare: ss   scan           clock_to_output_min    +29.6 at scan_out[12]       margin 32
    compare: ff   readout        clock_to_output_max     +1.7 at readout_valid      margin 2
    compare: PASS every figure within its margin
    compare: FAIL ss command_ready clock_to_output_min reads 158.5 ps better than flat timing, margin 0 ps
    compare-model: command_ready's hold margin at 0 fails as it must

The last two lines are the same figures held to a copy of the notes with
``command_ready``'s margin at SS set to 0. ``make compare-model`` took 8 min
47 s, the same figures as a first run.

The clock tree arcs of the model are written without a derate and compared
with derated flat insertion: at SS the earliest reads up to 16.4 ps later
(``fabric_clk``) and the latest up to 9.8 ps earlier (``core_clk``, an
estimate) than flat timing, until the chip's own derate is applied.

Not checked
-----------

The reset ports, clocks, ``scan_en`` and ``test_mode`` have no boundary
register and are not compared, and ``command_data[16]`` to
``command_data[19]`` are not read and have no path on either side. The
reset ports' recovery values are the tool's, without the derate. The margins
are this run's figures rounded up, with as little as 0.3 ps to spare, so they
hold for this layout only. Every figure through the macros or on the
``core_clk`` and lane clock trees rests on the macros' typical Liberty and is
an estimate. The clock tree databases used while the scripts were developed
were not compared again after the last change.
