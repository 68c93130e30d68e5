Floorplan check on a moved macro
================================

``tests/check_floorplan.py`` holds a placed database to the floorplan and scan
targets. To see it fail, ``tests/cases/moved_macro.py`` wrote a copy of the
placed database of the run at 52% utilization with the link memory moved 5 um
north, and the check ran on that copy::

    openroad -python -exit tests/cases/moved_macro.py build/lichen/place.odb build/lichen/moved_macro.odb
    openroad -python -exit tests/check_floorplan.py build/lichen/moved_macro.odb

It failed with exit status 1::

    check-floorplan: FAIL u_allocator.u_link_ram.u_memory pins are off the M4 tracks (y 7.160)
    check-floorplan: FAIL u_allocator.u_link_ram.u_memory is not at the south of the center column
    check-floorplan: FAIL 18 rows reach into a macro halo
    ...
    check-floorplan: 3 failed

On the unchanged database it passed. Its supply check failed on every one of
the 40 bump sources on the first placement's database, whose M8 and M9 straps
were laid before their offsets were set to the bump grid; that is the second
failing input it has seen.

.. list-table::
   :header-rows: 1

   * - database
     - result
   * - placement at 52%
     - passed
   * - same, link memory 5 um north
     - 3 failed (track grid, place, halo)
   * - first placement (old strap offsets)
     - 40 failed (supply sources off their straps)

Not tried: a wrong pin side, a broken chain or a chain across clocks, which
the check also covers.
