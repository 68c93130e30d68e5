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

Priority proof and overflow clear
---------------------------------

The meeting of a lane reset and a header read in one core cycle is now proven
on ``rtl/deskew.sv`` alone with SymbiYosys (``make lane-clear``, in CI). Every
input of the deskew is free, ``lane_clear`` and ``read_data`` included, and
the assertions read only its ports. For each lane, k-induction proves that
the copy of the CRC, overflow and lock-loss counts is 0 at the edge after
every cycle in which ``lane_clear`` is asserted, whatever the header path does
in that cycle, and that it stays 0 while the clear is held. Two covers per
lane read the header load inside the deskew (``state_q`` at ``HEADER_DATA``,
``round_q`` and ``lost``) and are reached on all four lanes: a clear in the
cycle of a header load whose counts are nonzero (step 3 from reset) and a
clear held for a second cycle after a nonzero copy (step 5). The target then
writes a copy of the deskew in which the header load wins over the clear
(``tests/cases/deskew_header_first.py``), and the proof must fail there with
a counterexample on the first assertion. It fails in the base case at step 4::

    lane-clear: proof FAIL
    lane-clear: proof failed assertion at line 51: assert (copy_zero[lane]);
    lane-clear: proof failed assertion at line 56: assert (past_copy_zero[lane] && copy_zero[lane]);
    lane-clear: deskew_header_first fails as it must

Each proof, with its covers, took 1.7 s, and the whole target 4.0 s.

The overflow field is now seen to clear in the ``crc_lock`` run, where the
overflow burst already drives lane 1's count to 65535. After LANE_STATUS has
shown that count, with 2 CRC errors and 1 lock loss, the run reads the other
three lanes, resets lane 1 while lane 0 is still in its own reset, and four
core cycles later expects lane 1's lock and counts at 0 with its discard count
kept, and lanes 0, 2 and 3 as read before. On 004ae94 it reads::

    [2858162.766 ns] crc_lock: lane 1 in its reset shows lock 0, CRC errors 0, overflows 0, lock losses 0, discards 8

Built with the deskew and top of release 1.0 in place of ``rtl/deskew.sv``
and ``rtl/lichen.sv``, the run fails with 3 errors::

    [2858162.766 ns] crc_lock: lane 1 in its reset shows lock 0, CRC errors 2, overflows 65535, lock losses 1, discards 8
    [2858162.766 ns] ERROR lane 1 CRC errors 4 core cycles into its reset is 2, expected 0
    [2858162.766 ns] ERROR lane 1 overflows 4 core cycles into its reset is 65535, expected 0
    [2858162.766 ns] ERROR lane 1 lock losses 4 core cycles into its reset is 1, expected 0

The check adds 32 ns to the run's 2,858.8 us of simulated time. With the old
and the new bench run side by side on each of the twelve runs (Verilator,
built with ``-j 4``, one run each at a time, load average 12 to 13), the
twelve runs took 49.6 s before the change and 49.9 s after it, and
``crc_lock`` 28.8 s and 27.7 s.

``signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants
--out build/so-function -j 4`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        20 of 20 items passed, 171 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 542 s
            note: survivor 15 (all): macros/fakeram7_256x32.sv:18: u_allocator.u_link_ram.u_memory.rd_out[20] stuck at 1 ...
    SIGNOFF PARTIAL lichen (not signed off): 5 passed

``make test-model`` (42 passed), ``make check-vectors``, ``make reset-gate``
and ``make lane-clear`` passed. ``make core-path`` and ``make reset-sim`` were
not run again, since neither the RTL nor their tests changed.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-status
     - with the proof and overflow check
   * - same-cycle reset and header read
     - not reached
     - proven on the deskew, fails with the header load first
   * - overflow field seen to clear
     - no
     - yes, lane 1 from 65535 in ``crc_lock``
   * - ``crc_lock`` on the release 1.0 deskew and top
     - pass
     - fail, 3 errors
   * - twelve runs in sign-off's bench check
     - 36.4 s (six jobs)
     - 46 s (four jobs, heavier load)
   * - ``crc_lock`` and ``review`` in that check
     - 19.5 s, 8.3 s
     - 25.9 s, 11.9 s
   * - coverage, lines and branches
     - 99.0%, 98.5%
     - 99.0% (1,250 of 1,262), 98.5% (644 of 654)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The twelve runs went over the 40 s that they may take together in the bench
check of this run. The paired timings above show the same figure with and
without the new check, so the excess comes from other work on the machine,
but the margin under the bound is gone at this load.

Not reached and open
--------------------

Closed since the first version of this record:

- The meeting of a lane reset and a header read in the same core cycle is
  proven on the deskew, as above. The bench still cannot see it at the ports.
- The overflow field is seen to clear, on lane 1 in ``crc_lock``.

Still open:

- The proof covers the deskew alone. That ``lane_clear`` is asserted while
  the core sees the lane's reset, as the synchronizer in the top drives it,
  is checked only by the bench (``reset_lane``, ``crc_lock``).
- The covers take the header load from the deskew's own condition
  (``state_q``, ``round_q`` and ``lost``). Should that condition change, the
  covers must follow it by hand. The assertions do not depend on it.
- Sign-off's mutant draw still has no mutant in the new clear, since the RTL
  is unchanged. The proof's own case swaps the priority. A clear that is
  lost altogether was not tried as a case.
- The bench checks the copy from four core cycles after the reset's
  assertion on. The proof gives the edge after ``lane_clear``, but the edge
  after ``rxN_rst_n`` falls that the specification allows is not checked at
  the ports.
- In ``reset_lane`` the overflow count is still 0 before each reset.
- The core reset check passes on the old RTL too. A core reset now clears the
  copies both through the deskew's reset and through the lane clear, so a
  lost reset on the copy registers would not show at the ports.
- Gate simulation was not run. ``reset_lane`` took 8.8 s on the final netlist
  in release 1.0 for 7 us, so about 12 s is expected for 10 us.
- The twelve runs took 46 s in this run's bench check against the 40 s that
  they may take together, under the load described above.
