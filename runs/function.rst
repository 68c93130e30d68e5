Function checks
===============

``make function`` runs ``signoff run signoff/lichen.toml --only
lock,design,bench,mutants``. The last run, on the RTL at ``SOURCES`` 36,
gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        19 of 19 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 271 s
    figures: bench_record_interval_cycles=2.71
    SIGNOFF PARTIAL lichen (not signed off): 4 passed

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
- ``allocator.sv`` ``patch_valid[1]`` in the age-list patch merge (control
  draw). It matters only when a new take merges into the second patch entry
  while that entry still waits to be written, which the ports cannot bring
  about within the specified ingest rate.

Core path
---------

``make core-path`` measures buffer read to bank write on the whole design: 4
core cycles for the first record after idle (bound 8). Run with
``+max_latency=3`` it fails (``CORE PATH FAIL``), which shows the check
failing on a bad bound.
