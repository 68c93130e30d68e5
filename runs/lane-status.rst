Lane status cleared by a lane reset
===================================

Run lane-status checks the change of commit 004ae94, in which the deskew
clears its copy of a lane's CRC, overflow and lock-loss counts while the core
sees that lane's reset. The outcomes checked are those of *Lichen interface*,
sections Lane counters and Resets. The RTL and macros are those of 004ae94,
the reference model and its cases are from commit 3402c34, and the bench is
from commit 30f84e5. Nothing was synthesized, placed or routed, and gate
simulation was not run.

Model
-----

``Lichen.reset_lane`` now sets the lane's entry of ``Deskew.lane_status`` to
0 before the deskew sees the lane down. Four hand-worked cases were added to
``tests/test_model.py``: a lane reset with the other lanes' copies and discard
counts unchanged and the next headers' counts taken again, a header left
unread in the buffer by the reset, a lane that sends nothing after its reset
(as with its clock stopped), and a core reset that clears all four copies. On
the previous model the first and third fail::

    E       assert (0, 1, 0, 1) == (0, 0, 0, 0)
    FAILED tests/test_model.py::test_lane_reset_clears_its_status_copy
    FAILED tests/test_model.py::test_lane_reset_without_words_keeps_the_copy_at_zero

The model has no cycles, so a reset meeting a header read appears in it only
as a reset while the lane's buffer holds an unread header. The vectors in
``tb/vectors`` do not use a lane reset and did not change.

Bench
-----

The ``reset_lane`` run ends with a new phase on lane 2, with every lane idle
around each reset. A CRC error and a lost marker give lane 2 the counts 1, 0
and 1. LANE_STATUS must then read lock and counts at 0 four core cycles into
the reset, 200 cycles later, after the release, and once the lane has relocked
but before its next header is read. The header that follows a further CRC
error must bring the CRC count back to 1. The same is done with ``rx2_clk``
stopped before ``rx2_rst_n`` falls, with reads while the clock is stopped,
after it restarts with the reset still low, and after the release. The other
three lanes' counts, lock flags and discard counts must read as before each
reset. The ``reset_core`` run now gives all four lanes a CRC error and expects
all four copies at 0 after the core reset.

Built with the deskew and top of release 1.0 (commit 46bb182) in place of
``rtl/deskew.sv`` and ``rtl/lichen.sv``, the ``reset_lane`` run fails with 8
errors and stops. The first and the last lines are::

    [5527.738 ns] ERROR lane 2 status 4 core cycles into its reset, LANE_STATUS accepted in core cycle 5870 (5 after rx2_rst_n fell): lock 0, CRC errors 1, overflows 0, lock losses 1, discards 4; expected 0, 0, 0, 0, 4
    [6767.976 ns] ERROR lane 2 status with its clock running again and its reset still held, LANE_STATUS accepted in core cycle 7189 (351 after rx2_rst_n fell): lock 0, CRC errors 1, overflows 0, lock losses 0, discards 5; expected 0, 0, 0, 0, 5

The ``reset_core`` run passes on the release 1.0 RTL as well, because a core
reset cleared the copies there too.

Function checks
---------------

``signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants
--out build/so-function -j 6`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        20 of 20 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 375 s
            note: survivor 15 (all): macros/fakeram7_256x32.sv:18: u_allocator.u_link_ram.u_memory.rd_out[20] stuck at 1 ...
    SIGNOFF PARTIAL lichen (not signed off): 5 passed

``make core-path``, ``make reset-sim``, ``make reset-gate``, ``make
test-model`` (42 passed) and ``make check-vectors`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0 (46bb182)
     - lane-status
   * - ``reset_lane`` on the release 1.0 deskew and top
     - pass
     - fail, 8 errors
   * - ``reset_lane``, simulated time and wall time
     - 7 us, 0.37 s
     - 10 us, 0.83 s
   * - twelve runs on RTL, wall time
     - 26.6 s
     - 36.4 s
   * - coverage, lines and branches
     - 99.0%, 98.5%
     - 99.0% (1,250 of 1,262), 98.5% (644 of 654)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The wall times were taken on a shared machine with six runs at a time. The
longest runs were ``crc_lock`` at 19.5 s and ``review`` at 8.3 s, against
14.4 s and 6.2 s in release 1.0, with the same simulated time, so most of the
growth is load and not the bench.

Not reached and open
--------------------

- A lane reset that meets a read of one of the lane's headers in the same core
  cycle is not reached by the bench and is left to the RTL's priority. The
  clear lasts at least two core cycles (the synchronizers stretch the
  reset), so a header kept in the first cycle is cleared in the next, and the
  ports show the difference only to a LANE_STATUS executed in that one cycle.
  The bench cannot see when the deskew reads a header. A deskew with the
  header read ahead of the clear passed ``reset_lane``, ``reset_core``,
  ``retrain`` and ``review`` with ``+part=lane_resets``.
- The draw has no mutant in the new clear. Its effect was shown only by the
  release 1.0 RTL above.
- The bench checks the copy from four core cycles after the reset's
  assertion on (the command was accepted five cycles after it), not at the
  first edge that the specification allows.
- The overflow count is 0 before each reset, so only the CRC and lock-loss
  fields are seen to clear.
- The core reset check passes on the old RTL too. A core reset now clears the
  copies both through the deskew's reset and through the lane clear, so a
  lost reset on the copy registers would not show at the ports.
- Gate simulation was not run. ``reset_lane`` took 8.8 s on the final netlist
  in release 1.0 for 7 us, so about 12 s is expected for 10 us.
- The twelve runs took 36.4 s of the 40 s that they may take together under
  this load.
