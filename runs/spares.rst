=======================================================================================================
Spare cells on release 1.2's layouts: spares_chan1, spares_top1 to spares_top3, spares_trial, release13
=======================================================================================================

These runs built the spare stage ``11_spares`` on release 1.2's routed
partition (``build/cseq_chan_eco/10_eco``) and top (``10_mend``), in the
development build rebuilt from commit fb92b8c on an empty folder. The
partition's stage ran at 8 threads and the top's at 4. The plan behind the
clusters is in *Kythnos-CSEQ implementation*, section Release 1.3: spare cells
for metal-only ECOs.

The stages
==========

``spares_chan1`` placed 28 clusters on the partition's 4 by 7 grid in one go.
Two earlier starts stopped on script faults before any placement (a setting
read from the wrong file, and a tie connection made after the cell was marked
dont_touch, which the database refuses with ODB-0369). From the log::

   spares: before: slew 0 capacitance 0 fanout 0 setup 0 hold 0 hold_apart 0
   spares: 28 clusters on a 4 by 7 grid, 476 cells, 661 fillers and decaps removed, farthest logic cell 15.9 um (_25638_)
   [INFO DRT-0199]   Number of violations = 111.
   [INFO DRT-0199]   Number of violations = 0.
   spares: 0 routing violations, 0 antenna violations, 0 wiring faults
   spares: after: slew 0 capacitance 0 fanout 0 setup 0 hold 0 hold_apart 0

The router cleared the 111 violations of its first pass in three rounds. The
partition's views written from the new database match release 1.2's: the LEF
is equal byte for byte, and the Liberty tables differ in their breakpoints and
by fractions of a ps (229.59 against 229.42 ps on one arc at FF). The flow's
reports give the same slack: setup +97.5 ps at SS, hold +37.8 ps (SS) and
+14.2 ps (FF) in func, against +97.5, +37.9 and +14.2 ps on ``10_eco``.

``spares_top1`` stopped with ``no cell of u_regs``: the database names the
top's cells ``u_regs\/ack...``, with an escaped divider, and the stage matched
the unit's name without taking the backslash out. ``spares_top2``, with that
mended, placed 54 grid clusters and three configuration clusters of six flops
and six AND-OR gates (972 cells). Working out release 1.4's register showed
that the kit's scan flop has only QN, so a load-enabled bit takes one
OR-AND-inverter, not an AND-OR. ``spares_top3`` gives the configuration
clusters six OR-AND-inverters and two AND-ORs::

   spares: cluster cfg_u_regs at 370.7 135.4 for 1348 cells of u_regs
   spares: cluster cfg_u_dist at 258.9 122.5 for 1020 cells of u_dist
   spares: cluster cfg_u_timebase at 359.6 132.0 for 61 cells of u_timebase
   spares: 54 clusters on a 18 by 7 grid and 3 for the configuration, 978 cells, 4480 fillers removed, farthest logic cell 28.7 um (_65899_)
   spares: 0 routing violations, 0 antenna violations, 0 wiring faults
   spares: after: slew 0 capacitance 0 fanout 0 setup 0 hold 92 hold_apart 592

The stage's own count (scan constants held by case analysis) reads 92 hold
misses and the 592 PHY inputs on release 1.2's top before and after, so
nothing grew. Sign-off's own hold, which judges the same layout, is met
(section The trial).

Nets that the router moved
--------------------------

Comparing each level's DEF with release 1.2's shows that the router also
rerouted existing nets next to the new tie wires, some clock leaves among
them. The frozen check's ``nets_rerouted`` counts them together with the new
tie nets.

.. list-table::
   :header-rows: 1

   * - Level
     - New tie nets
     - Existing nets rerouted
     - Clock nets among them
   * - ``cseq_chan``
     - 56
     - 60
     - 2 (``clknet_leaf_17__04908_``, ``clknet_leaf_37__04907_``)
   * - ``cseq_top`` (``spares_top3``)
     - 114
     - 351
     - 5 (four core_clk leaves and ``lockup_clock26989``)

The clock figures of the trial equal release 1.2's to 0.1 ps, so the rerouted
leaves moved no sink measurably.

The trial
=========

``spares_trial`` was ``make signoff`` in the development build on commit
c910659, before the release run.

- ``cseq_chan``: SIGNOFF PASS, 29 checks, the frozen check among them (with
  ``frozen.except`` for the spare flops, which the logic and clock tree items
  count as added registers) and the goals (476 added, none removed, moved or
  resized).
- ``cseq_top``: the sign-off run was killed by the machine's out-of-memory
  handler after 296 s, while a sign-off run of the bench's new step ran in
  another build. Lock, size, structure, crossings, placement, design, equiv
  and frozen had passed by then. The top's sign-off ran again only in the
  release run.
- The scan shift check failed at both levels: ``56 scan flops are on no
  chain``. The clock figures failed on 2,520 misses, ``no clock reaches
  u_chan7/spare_c12_flop2/CLK`` and the like. Both checks took every scan flop
  for a chained, clocked register. They now set the spare flops apart (commits
  e8bcb71 and bc6b7be), and passed on the same netlists.
- Flat timing, the top's own hold, hold-buffer area, SLVT share, utilization,
  channels, idle power and the four-state check passed with release 1.2's
  figures, but for those in the table. The top's figures among them read the
  netlist, parasitics and timing reports that the killed run had written, so
  they count only as a preview of the release run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``release12_final``)
     - ``spares_trial``
   * - Flat timing, func hold at SS
     - +32.8 ps
     - +32.5 ps
   * - Hold-buffer area, partition / top
     - 2.19% / 7.69%
     - 2.16% / 7.57%
   * - Partition utilization (cells and taps)
     - 60.15%
     - 61.04%

The spares add area to the denominator of the hold-buffer share and to the
partition's utilization. The 0.3 ps of func hold at SS is on
``u_slot_out/g_slot[12].slot[18]`` to ``tsv_slot12[18]``, next to rerouted
nets. The binding hold figure, +5.7 ps at FF, is unchanged.

The release run
===============

``release13`` was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 5fa6292 with an empty build folder, the partition at 8 threads and
the top at 4, and nothing else running. It took 70 minutes, because the
layout tool's result cache held most stages of release 1.2's layouts.

- ``cseq_chan``: SIGNOFF PASS, 28 checks. Frozen 7 of 7 against release
  1.2's ``10_eco`` and goals 8 of 8: 476 cells added, none removed, resized or
  moved, 116 nets rerouted (the 56 new tie nets among them).
- ``cseq_top``: SIGNOFF OPEN, 27 checks pass, open only on the three "tool:"
  rows, which were tried again and fail with release 1.2's figures::

     fail hold/func/SS: -0.25708 ns (at least 0), phy0_col[30] to u_chan0/phy_col[30]; 592 of 20089 endpoints miss
     fail SS: 624 of 60704 loaded nets have no or partial parasitics (unrouted or open?): ch_clk0, ch_clk1, ...
     fail port_buffers: 616 ports meet logic with no buffer or pad between: ch_rst_n0, ch_rst_n1, ...

  Frozen 7 of 7 against ``10_mend`` and goals 8 of 8: 978 cells added, none
  removed, resized or moved, 464 nets rerouted (114 new tie nets among them).
- Every own check passes: scan shift through all 8 chains of each level, the
  four-state check, flat timing, the clock figures, hold-buffer area, SLVT
  share, utilization and channels, idle power, the cell count with the spares
  and the top's own hold.
- The recorded figures differ from release 1.2's in ``runs/signoff.csv`` by
  the spares' area and wire, and by less than 0.1 ps of slack.
- ``release13_bars``, ``make release`` on the same checkout afterwards, gave
  the partition SIGNOFF PASS (29 checks, record 22 of 22) and the top SIGNOFF
  FAIL on the three "tool:" rows alone (28 passed, frozen, goals and record
  21 of 21 among them).
- The top's mutant check caught 27 of 30 and 18 of 20 control mutants. The
  survivors: ``u_track14.fifo_pop`` stuck at 0 in the push condition of
  ``top_act_track``, ``u_chan0.u_clk_rst.scan_en`` stuck at 1 in
  ``chan_clk_rst``'s shift enable, ``~gate_enable[p]`` inverted in
  ``chan_pd_ctrl``'s TRR valid, and, among the control mutants, the port gate
  enable stuck at 1 and a constant bit of the tXP load.
- The layouts came out equal byte for byte to the development build's
  (``spares_chan1``, ``spares_top3``): the DEFs of both ``11_spares`` stages
  have the same SHA-256.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``release12_final``)
     - Release 1.3 (``release13``)
   * - Setup at SS, partition / top
     - +107.4 / +29.1 ps
     - +107.4 / +29.1 ps
   * - Partition hold, SS / FF
     - +36.9 / +10.5 ps
     - +36.8 / +10.5 ps
   * - Top's own hold, SS / FF, func and shift
     - +35.1 / +5.8 ps
     - +35.1 / +5.8 ps
   * - Flat timing: func setup; func hold SS / FF; shift hold SS / FF
     - +24.7; +32.8 / +5.7; +35.1 / +5.7 ps
     - +24.7; +32.5 / +5.7; +35.1 / +5.7 ps
   * - core_clk skew, top sinks, SS / FF
     - 58.0 / 43.4 ps
     - 58.0 / 43.4 ps
   * - Insertion: core_clk top registers, cfg_clk, ch_clk (SS)
     - 603.2, 443.4, 356.4 ps
     - 603.2, 443.6, 356.4 ps
   * - Hold-buffer area, partition / top
     - 2.19% / 7.69%
     - 2.16% / 7.57%
   * - Idle power: partition, top's cells, block (TT)
     - 10.84%, 12.86%, 11.24%
     - 10.84%, 12.86%, 11.24%
   * - Partition utilization (cells and taps)
     - 60.15%
     - 61.04%
   * - Placed cells, partition / top
     - 26,208 / 57,278
     - 26,684 / 58,256
   * - Mutants caught at the top, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The func hold at SS in flat timing is 0.3 ps lower, on the TSV output path
named in section The trial, and the partition's alone 0.1 ps lower.
cfg_clk's mean insertion is 0.2 ps later. None of these is a binding figure,
and no limit comes near them.
