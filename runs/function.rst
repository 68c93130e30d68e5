Function checks
===============

``make function`` runs ``signoff run signoff/lichen.toml --only
lock,design,bench,coverage,mutants``. The last run, on the RTL of commit
d8b1b18 at ``SOURCES`` 36 with the twelve bench runs, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  bench        20 of 20 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 325 s
    figures: bench_record_interval_cycles=2.71
    SIGNOFF PARTIAL lichen (not signed off): 5 passed

Coverage is 99.0% of lines (1,224 of 1,236) and 98.4% of branches (635 of
645), against 90%. What is not reached lies in the allocator's refill and
patch corners, listed by the check in ``coverage/uncovered.txt``. No
exclusion is set. The twelve runs take 9.1 s in all.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - bench
     - general draw (26 of 30 needed)
     - control draw (14 of 20 needed)
   * - first bench, sources 0 to 23 only
     - 24
     - 15
   * - bench that finds ``SOURCES`` at the ports and checks an exact storage model
     - 28
     - 19
   * - the same with ``test=review``, on the RTL with the second review's fixes
     - 26
     - 20
   * - the same with the race parts of ``test=review`` and the longer skew run
     - 27
     - 20

The first bench used sources 0 to 23 only, because ``SOURCES`` (24 to 40) is
not known to it, so mutants in contexts 24 and up survived. The bench now asks
``SOURCE_STATUS`` of sources 24 to 40 to find ``SOURCES`` and spreads traffic
over every context, and ``test=readout_evict`` compares every record of an
ordered phase against the bench's own copy of the storage rules.

The survivors of the last run, with the reason that no short test reaches
them:

- ``lane_rx.sv`` overflow counter saturation constant. It needs 65,535
  overflows.
- The link memory model's held read data, bit 20 stuck at 1 in write cycles.
  The allocator uses link read data only in the cycle after a read, so no
  output can change, but the proof did not finish on a design of this size.
- ``allocator.sv`` ``start_turn`` in the walk's turn logic.
- ``allocator.sv``, the value loaded into ``patch_valid`` when a take claims
  an entry. The entry it sets is one whose patch is merged into every read
  until it is written, so the bench sees no difference unless a second take
  merges into that entry while it waits, which the ports did not bring about
  at the specified ingest rate.

The draw moved with the new allocator code, so the four survivors fall in the
general draw now, and the control draw catches all 20.

With the race parts of ``test=review`` and the 120-frame skew run,
``signoff run --only coverage,mutants`` on the same RTL gave 27 of 30 and 20
of 20, in 399 s. The ``patch_valid`` survivor is caught now, because
``take_patch`` makes takes merge into entries that wait for their write. The
other three survive as before. Coverage stayed at 99.0% of lines and 98.4% of
branches, and the twelve runs take 10.1 s in all.

Core path
---------

``make core-path`` measures buffer read to bank write on the whole design: 4
core cycles for the first record after idle (bound 8). Run with
``+max_latency=3`` it fails (``CORE PATH FAIL``), which shows the check
failing on a bad bound.
