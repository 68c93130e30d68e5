Synchronizer pairs
==================

Run sync-pairs is the first build with the synchronizer pairs placed
adjacent, made with ``make groute`` on 8 threads in a build folder of its own,
at commits 7ae27e1 (synthesis to placement) and 3a2bf1a (the tree stage). Its
RTL differs from release 2.2 in ``sync_2ff`` and ``reset_sync`` alone.

In the netlist of release 2.2 every one of the 74 pairs had an inverter
between its stages, because the kit's asynchronously cleared flop
(``DFFASRHQNx1``) has a QN output only. The first stage now holds the
inverted value, and synthesis connects its QN straight to the second stage's
D in all 74 pairs. A first trial that inverted the second stage instead failed
all 12 bench runs: the core reset synchronizer then read as released at time
0, and the allocator's assertion fired (``segments in chains and free map do
not add up``). With the first stage inverted the bench passes (``signoff run
signoff/lichen.toml --only design,bench``, 12 runs), and so do ``make
reset-gate`` and ``make reset-sim``.

Global placement put the pairs side by side and fixed them::

    sync: 74 pairs placed abutting and fixed, stages moved 0.04 to 29.30 um (median 0.48 um)

The stages kept their places, orientations, masters (``DFFASRHQNx1_ASAP7_75t_L``)
and FIRM status through placement repair and the tree stage.

On the first tree, 34 pairs had their two stages on different leaves. The
worst hold path at FF was one of them::

    Startpoint: u_lane_core_reset2.stage1_q_n$_DFF_PN1_
    Endpoint: u_lane_core_reset2.stage2_q$_DFF_PN0_
                                   1.1   slack (MET)

The two leaves part below ``clkbuf_2_2_0_core_clk_regs``, and the second
stage's clock arrived 23 ps after the first stage's on that path. With the
net dont_touch, no repair can add delay there. The tree stage now
moves each second stage to its first stage's leaf, and the pairs' hold at FF
rose to 8.8 ps at least. No other stage figure changed.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt-2 (release 2.2)
     - sync-pairs, first tree
     - sync-pairs
   * - core_clk WNS placed
     - +80.2 ps
     - +52.5 ps
     - +52.5 ps
   * - fabric_clk WNS placed
     - +106.3 ps
     - +90.9 ps
     - +90.9 ps
   * - core_clk WNS after the tree
     - -0.1 ps
     - -8.9 ps
     - -8.9 ps
   * - hold after the tree, SS and FF
     - +5.5 ps, +5.0 ps
     - +5.5 ps, +1.1 ps
     - +5.5 ps, +2.4 ps
   * - pair hold after the tree, FF
     - not measured
     - +1.1 to +11.6 ps
     - +8.8 to +12.1 ps
   * - pair setup after the tree, SS
     - not measured
     - +689 to +1,169 ps
     - +689 to +1,170 ps

The pair figures are ``make sync-pairs`` on ``cts.odb`` with placement
parasitics and propagated clocks. No run of the same RTL without the pair
step was made, so the comparison with attempt 2 mixes the step with a new
synthesis (46,173 cells). The worst paths at placement and after the tree are
allocator paths that pass through no synchronizer (``store_data[249]`` to
``u_allocator.walk_count[8]`` when placed), and the worst hold path after the
tree is ``u_command.status_counts[18]`` to ``u_readout.last_timestamp[14]``.

The global route stage of the run was stopped from outside the session during
its setup repair (``Terminated`` in its log), 19 minutes in, and was started
again. Global routing, detailed routing, the ECO stage and sign-off were not
reached in this record.
