Clock skew
==========

core_clk's routed skew at SS grew from 44.2 ps in run hold-margin to 64.8 ps
(74.8 ps with the SRAM macro clock pins) in run two-cycle-take, and
fabric_clk's from 22.5 to 39.0 ps. This record finds where that spread sits
and why it grew, and tries a fix in the tree stage. It reads the databases of
run hold-budget (flow of commit 9b4e301, RTL of the freeze), whose tree is the
one of run two-cycle-take (run mesh-hold had the same figures after the tree),
and it rebuilds the placement of run hold-margin.

All skews below come from ``make clock-report`` (late rising arrival, no
derates, macro clock pins included) unless marked as the stage report's, which
counts registers only, at the midpoint of early and late arrival with derates.
``make clock-paths`` (``flow/clock_paths.tcl``) splits them by branch and shows
the latest and earliest sinks cell by cell. Tree stage figures use the
placement estimate with clock wire on M5.

Where the spread sits
---------------------

The repair after the tree leaves the clock arrivals as they were: the tree
and the repaired tree of run hold-budget read the same. Routing narrows
core_clk by a few picoseconds and fabric_clk by a third, and keeps the same
latest and earliest core sinks.

.. list-table::
   :header-rows: 1

   * - run hold-budget, skew at SS
     - core_clk
     - fabric_clk
   * - tree builder's output alone, registers
     - 88.2 ps
     - 36.2 ps
   * - after ``flow/cts.tcl`` (gate buffers, macro clock buffers)
     - 76.9 ps (registers 62.3 ps)
     - 35.6 ps
   * - after the repair (``cts.odb``)
     - 76.9 ps
     - 35.6 ps
   * - global route
     - 76.7 ps
     - 24.0 ps
   * - routed, the route stage's SPEF
     - 71.1 ps (registers 64.7 ps)
     - 23.0 ps
   * - routed, stage report
     - 64.3 ps
     - 22.8 ps

On the routed database the latest core sink is a readout queue register
behind a copy of the queue's clock gate, and the earliest is the time
memory's clock pin::

    clock: ss   core_clk    6866 sinks  insertion  322.5 ps (limit 350)  mean  287.6  earliest  251.3  skew  71.1 ps (limit 80)  pass
    clock:      latest u_readout.queue_data[6]$_DFFE_PP_/CLK, earliest u_allocator.u_time_ram.u_memory/clk

Both come from the tree stage. The queue's gate copies (``_83079_``,
``_83080_``) sit behind the tree builder's delay buffers ``delaybuf_19`` to
``delaybuf_21`` and ``delaybuf_15``, ten cells from the port, and arrived
at 338.4 ps against an ungated mean of 297.3 ps. ``flow/cts.tcl`` balanced
gates only by adding buffers ahead of early ones, so a late gate stayed late.
The time memory's clock buffer was hung from ``clknet_4_14_0``, because the leaf
nearest its pin (``clkbuf_5_28__f``) is a level-5 buffer that clocks two
readout registers directly besides two leaf buffers. The macro was then clocked one
level short, at 261.5 ps, 14.6 ps before the earliest register::

    paths:     BUFx12f_ASAP7_75t_L clkbuf_4_14_0_core_clk_regs                  ( 119.8,   88.7) cell  24.7  wire   1.8 ps    3 loads  hpwl   16.8 um    6.8 +   3.1 fF  to    8.0 um away
    paths:     BUFx12f_ASAP7_75t_L clkbuf_macro_1_core_clk                      ( 119.5,   95.7) cell  29.0  wire   2.1 ps    1 loads  hpwl    1.8 um   25.0 +   0.3 fF  to    1.8 um away

The ungated registers spread over 38.6 ps on their own at the tree stage
(279.5 to 318.1 ps) and over 46.0 ps routed, mostly from the last level of the
tree builder's H-tree, whose nets run up to 85 um to their leaf buffers.

fabric_clk has no gates. Its latest and earliest registers both sit in the
east strip, on two level-2 nets of 115 um and 67 um. The long one reaches the
north end of the strip 112 um from its buffer, with 54.2 ps of wire delay in
the placement estimate and 39.2 ps routed::

    paths:     BUFx12f_ASAP7_75t_L clkbuf_2_3_0_fabric_clk                      ( 109.8,   80.3) cell  22.9  wire  54.2 ps    9 loads  hpwl  115.1 um   20.3 +  21.7 fF  to  112.1 um away

Cause
-----

No flow script that reaches the tree changed between the two runs' commits
(d567f73 and 782fd7a). Only ``rtl/allocator.sv`` did, and synthesis of each
gives the same 35 clock gates with the same register count behind each. The
two-cycle take adds 63 ungated core registers (4,394 to 4,457), among them the
walk copy. What changed is the placement, which the tree builder and
``flow/cts.tcl`` follow closely.

``make place`` of commit d567f73 in a folder of its own, on 2 threads,
reproduced run hold-margin's placed figures exactly (core_clk +39.7 ps,
50,793 cells). ``flow/cts.tcl`` on 2 threads wrote the same balancing log as
run hold-budget's own tree stage on 8, so the two placements can be compared
through the same tree stage:

.. list-table::
   :header-rows: 1

   * - tree stage at SS
     - hold-margin placement
     - run hold-budget placement
   * - clock gate copies
     - 68
     - 87
   * - tree builder's output alone, core registers
     - 77.6 ps
     - 88.2 ps
   * - core_clk skew, insertion
     - 49.8 ps, 328.8 ps
     - 76.9 ps, 338.4 ps
   * - core registers
     - 279.0 to 328.8 ps
     - 276.1 to 338.4 ps
   * - macro clock pins
     - 303.4 to 325.8 ps
     - 261.5 to 331.7 ps
   * - ungated registers (10 cells from the port)
     - 33.2 ps
     - 38.6 ps
   * - fabric_clk skew, insertion
     - 25.2 ps, 222.8 ps
     - 35.6 ps, 262.1 ps
   * - fabric registers in the west strip
     - none
     - 30 (of 578)

Of the 27.1 ps that core_clk grew at the tree stage, 14.6 ps is the time
memory's clock hung one level short, 9.6 ps is later gate copies (the queue's
gates were split into 15 groups, three of them of 4 to 9 registers), and
2.9 ps is the earliest register. For fabric_clk, 30 feedthrough registers
were placed at the west edge, where none were before, so the tree's root moved
from x = 148.8 um to the die's middle (98.8 um) and its level-2 nets now cross
the east banks to the strip. The run's own routing of the same fabric tree
reads 22.8 ps (stage report), not the 39.0 ps of run two-cycle-take, whose
database is gone, so the routed part of that figure is not explained here.

Fix
---

The fix, commit b43c3af, made ``flow/cts.tcl`` balance every gate copy and
every macro clock buffer against the mean SS arrival of its clock's ungated registers, from both
sides, in up to four passes on fresh arrivals. An early head still gets a
chain of BUFx12f (one per 18 ps). A buffer that feeds only heads late by
13.5 ps or more is removed, and a late macro clock buffer is hung one level
higher. Three other ways were tried on the same placement and dropped, since
the net above a late gate is often long and shared:

.. list-table::
   :header-rows: 1

   * - variant
     - core_clk at SS after the tree
   * - late leaf buffers and gates moved up one level
     - diverged, branch means 234 to 336 ps
   * - late gates moved up one level, one a net in each pass
     - 104.0 ps of skew, gate copies up to 64 ps late
   * - a buffer removed once half its loads are late heads
     - 71.5 ps of skew, 350.9 ps insertion, 8 gate copies taken onto one net
       and up to 46.8 ps late

The fix was tried on a copy of run hold-budget's ``place.odb`` through the
tree stage only (``flow/cts.tcl``, ``flow/cts_repair.tcl`` and the stage
report, each at 2 threads). Its balancing wrote::

    cts: pass 1, removed delaybuf_16_core_clk ahead of 5 late heads
    cts: pass 1, removed delaybuf_4_core_clk ahead of 3 late heads
    cts: pass 1, removed delaybuf_15_core_clk ahead of 2 late heads
    cts: pass 1, clkbuf_macro_0_core_clk/A 20.7 ps late at SS, moved onto clknet_4_5_0_core_clk_regs
    cts: pass 1, clkbuf_macro_3_core_clk/A 18.6 ps late at SS, moved onto clknet_4_1_0_core_clk_regs
    cts: pass 1, clkbuf_macro_10_core_clk/A 30.7 ps late at SS, moved onto clknet_4_5_0_core_clk_regs
    cts: pass 1, clkbuf_macro_11_core_clk/A 34.8 ps late at SS, moved onto clknet_4_14_0_core_clk_regs
    cts: pass 1, clkbuf_macro_12_core_clk/A 29.8 ps late at SS, moved onto clknet_4_5_0_core_clk_regs
    cts: pass 1, clkbuf_macro_13_core_clk/A 35.5 ps late at SS, moved onto clknet_4_14_0_core_clk_regs
    cts: 90 balancing buffers added, 3 buffers removed
    cts: balanced core_clk    120 branches, means 281.6 to 317.8 ps at SS against 290.3

In the table, before is the run's own tree stage on the same placement.

.. list-table::
   :header-rows: 1

   * - after the tree, run hold-budget's placement
     - before (run hold-budget)
     - after (this branch)
   * - core_clk skew at SS, macro clock pins included
     - 76.9 ps
     - 52.0 ps
   * - core registers at SS
     - 276.1 to 338.4 ps
     - 279.5 to 331.4 ps
   * - macro clock pins at SS
     - 261.5 to 331.7 ps
     - 291.4 to 306.2 ps
   * - core_clk insertion at SS, FF
     - 338.4 ps, 205.8 ps
     - 331.4 ps, 201.4 ps
   * - core_clk skew at FF
     - 53.7 ps
     - 39.4 ps
   * - core_clk skew, stage report, SS and FF
     - 60.6 ps, 37.4 ps
     - 48.7 ps, 38.3 ps
   * - fabric_clk skew at SS
     - 35.6 ps
     - 35.6 ps
   * - rx3_clk skew at SS
     - 20.1 ps
     - 14.5 ps
   * - core_clk WNS at SS
     - +0.6 ps
     - +1.5 ps
   * - worst hold at SS, FF
     - +5.0 ps, +4.4 ps
     - +5.0 ps, +1.2 ps
   * - endpoints under hold repair, hold buffers
     - 2,637, 4,768
     - 2,407, 4,290
   * - cells, area
     - 55,465, 8,082 um2
     - 54,990, 8,049 um2

The worst FF hold after the fix is one scan input
(``u_readout.queue_data[487]`` to ``u_readout.last_timestamp[30]/SI``,
+1.2 ps), within the 5 ps margin that the global route stage repairs again.
On the hold-margin placement the same script gave 45.2 ps at SS (was 49.8 ps)
and 38.4 ps at FF (was 36.8 ps).

Unchecked and open
------------------

- The fix was run to the tree stage only: no global route, routing, ECO or
  sign-off. The routed skew, hold at routing and the clock pin slew at TT
  with it are unknown.
- Balancing works on the placement estimate at SS. FF and TT are not
  balanced, and FF skew on the hold-margin placement grew by 1.6 ps.
- Gate copies up to 27.4 ps late remain (``_83091__split_6``, the ingest
  record's gate, and copies of the queue's gates), where the buffer ahead of
  them also feeds branches on time.
- The ungated registers' own spread (38.6 ps at the tree stage, 46.0 ps
  routed) and the fabric tree's long east branch are unchanged. The routed
  fabric skew of 39.0 ps in run two-cycle-take did not recur in run
  hold-budget's routing of the same tree, and its cause is unchecked.
- The 18 ps step and the 13.5 ps threshold were not varied.

Trial to global route
---------------------

The fix then ran on from the tree stage through global route, at 8 threads
from run hold-budget's ``place.odb``, so that its figures compare exactly with
that run's. It narrowed core_clk but lost setup, and the trial was stopped
before detailed routing.

.. list-table::
   :header-rows: 1

   * - at global route, SS
     - hold-budget
     - fix
   * - core_clk skew, registers (stage report)
     - 67.9 ps
     - 51.1 ps
   * - core_clk insertion, registers
     - 263.6 to 331.5 ps
     - 278.0 to 329.0 ps
   * - core_clk WNS
     - -21.8 ps
     - -51.1 ps
   * - fabric_clk WNS
     - -15.9 ps
     - -31.5 ps
   * - TNS
     - -831 ps
     - -4,955 ps
   * - worst hold, SS and FF
     - +7.4, +0.4 ps
     - +5.9, -2.5 ps

The fix pulls the early sinks later: the earliest insertion rose by 14.4 ps
while the latest stayed. The likely cause of the loss is that setup-critical
paths had used the early capture or launch times that the fix took away; the
failing paths were not traced one by one. Run hold-budget's ECO
stage took -55.0 ps routed to +0.8 ps with swaps alone, so a start 29 ps worse
at global route would not close. The fix is therefore not in the flow: the
tree stage of ``flow/cts.tcl`` is that of run hold-budget, and the skew of
71.1 ps at SS with the macro clock pins stands. A fix that balances only the
late side (gate copies late by 13.5 ps or more) and leaves the early macro
clock pins, whose paths have slack, was not tried.
