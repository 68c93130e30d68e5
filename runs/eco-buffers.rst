ECO hold buffers
================

The ECO stage repairs by threshold voltage only, because the reroute after
new or resized cells broke the connectivity of 8,155 nets in run
hold-margin. That run's resizing let the legalizer move every cell, so the
neighbours of each resized cell left their wires behind. This trial wrote a
hold-buffer pass for the ECO stage that holds every placed cell and reroutes
only the nets that change, and ran it on a copy of run hold-budget's routed
database on 4 threads (commit efeda2a, last variant). It did not route clean, so it
is not in the flow.

The pass runs after the swaps. It takes every register pin still under a hold
margin at SS or FF, and puts a delay cell (HB1xp67 to HB4xp67, larger for a
larger shortfall) in front of it when the pin has at least 30 ps of setup
slack. It clears the fill beside the register, locks every placed cell,
inserts the cells with ``insert_buffer``, legalizes, fills the gaps again,
takes the wires off each net that lost a pin and routes with
``global_route -start_incremental`` and ``-end_incremental`` and
``detailed_route``. Run hold-budget needed none of this, since its swaps
left hold at +0.5 ps, so the trials forced it with a 4 ps margin, which
selected 56 pins.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - as above, decap and filler refill
     - stopped at once: a cell found by its escaped name came back as NULL
   * - 2
     - cells and nets taken from the timer's objects
     - 56 cells, 648 fill cells cleared, 52 nets rerouted; the detailed
       router stopped 5 min in with
       ``DRT-1231 Pin u_allocator.context_next_age[143]$_DFFE_PP_/SI does
       not have access point``
   * - 3
     - signal nets of every cell next to a new one rerouted too (3,330 nets)
     - the same DRT-1231
   * - 4
     - filler cells only in the cleared gaps, no decap
     - the same DRT-1231
   * - 5
     - one free site kept either side of each new cell
     - the same DRT-1231
   * - 6
     - fill cleared only in the rows above and below each register
     - detailed placement failed on one delay cell (DPL-0036)
   * - 7
     - delay cells placed in the row above their register, fill cleared in
       three rows
     - the same DRT-1231

The legalizer moved no cell but the new ones in any trial, so the broken
connectivity of run hold-margin did not recur. The router's stop is on one
scan input, ``u_allocator.context_next_age[143]``, in every trial, whatever the
new cells' neighbours were. Its cause was not found. The next step is to
route that pin's net again by destroying its wire too, or to read the pin
access of that instance before and after the edits. Until then, a hold miss
that the swaps cannot close after routing has no scripted repair, and the
ECO stage stays as in run hold-budget.
