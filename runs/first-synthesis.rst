First full synthesis
====================

The first synthesis of the whole RTL ran with ``SOURCES`` at 32, the flat
Yosys flow of ``flow/synth.tcl`` (no adder map, ``-noabc`` ahead of mapping,
ABC's speed script at 941 ps), LVT, RVT and SLVT slow-corner libraries, and
``DFFHQx4`` barred so that flops map to ``DFFHQN``. The cell count is the one
that sets ``SOURCES``.

The RTL was still landing, so the count was taken five times on the same
day, the last two from the file list in ``design.json``.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - without ties and buffers
     - flops
     - clock gates
     - cell area (um2)
     - SLVT
   * - first full RTL
     - 46,615
     - 42,528
     - 7,959
     - 38
     - 6,162
     - 21.7%
   * - RTL update
     - 46,375
     - 42,316
     - 7,963
     - 38
     - 6,134
     - 21.0%
   * - RTL update, registers named before flattening
     - 48,352
     - 44,024
     - 8,059
     - 37
     - 6,313
     - 22.2%
   * - RTL update, file list of ``design.json``
     - 47,438
     - 43,396
     - 8,059
     - 37
     - 6,242
     - 20.7%
   * - RTL update
     - 44,113
     - 40,515
     - 8,057
     - 37
     - 5,914
     - 20.1%

The tool's lines for the last run::

    synth: 44113 cells (40515 without ties and buffers), 10 macros
    synth: 8057 flops, 37 clock gates
    synth: LVT 8690 cells, 19.7%
    synth: RVT 26559 cells, 60.2%
    synth: SLVT 8864 cells, 20.1%

At ``SOURCES`` = 32 the count lay between 44,113 and 48,352 as the RTL
changed, against the planned 48,000. The last count is 8% under the plan, so
``SOURCES`` may rise once the RTL settles; what one source context costs was
not measured.

The 248 asynchronously reset flops (reset synchronizers, Gray pointers, their
synchronizer pairs and the lane lock level) map to ``DFFASRHQNx1`` and stay out
of the scan chains. Only 37 or 38
enables feed 16 or more flops, so only that many ICGs are inserted.

The SLVT share is about 4 points under its 25% limit before placement. Timing
repair can swap cells to SLVT, so the placed share is checked again by
``tests/check_floorplan.py``.

Cell area is 12% to 19% above the plan's 5,300 um2, so the core derived at
52% utilization is 187.5 x 133.9 um (52.5% with the macros, on the last
netlist) and not 184 x 131 um.

Not run: a synthesis at another ``SOURCES`` value.
