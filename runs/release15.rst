==================================================
Release 1.5: the thin figures of release 1.4
==================================================

Release 1.4 (run ``rel17``) met every limit, but some of its own figures came
out thinner than release 1.3's (``release13``): the core_clk spread over the
top's sinks and across levels, cfg_clk's skew, the partition's hold-buffer
area and the top's own cells' idle ratio. These runs found the causes in the
flow and settled the changes that release 1.5 makes (*Design review
findings*, section Figures of release 1.4 thinner than release 1.3's). Each
development run used the partition's stages at 8 threads and the top's at 4,
and was judged by sign-off's slack and electrical checks, ``make
figures-clocks``, ``make figures-hold-area`` and, where named,
``make figures-idle-power`` and the top's own hold on sign-off's extraction.

Partition hold cells
====================

rel17's partition spent 95.2 um2 on 1,105 hold buffers (502 ``BUFx4`` and 603
``BUFx2``), 900 of them at ports, 2.51% of its cell area. The rule against the
thinnest drives (``*xp*`` in the dont-use list) barred the kit's delay cells,
so the repair had only plain buffers. Run ``r18a`` lets every hold repair of
the partition use ``HB1xp67`` to ``HB4xp67`` and changes nothing else:

.. code-block:: text

   hold buffers: 838, of which 838 named hold* and 0 other delay cells
   source                          buffers   area um2  % cells
   ports                               612      43.33     1.16
   scan links                          167       9.84     0.26
   internal                             59       3.44     0.09
   total                               838      56.61     1.51

Sign-off's slack check reads setup +72.5 ps and hold +14.2 ps, as on rel17
(+72.4 and +14.3 ps). The cell area falls from 3,787.7 to 3,748.2 um2, and
the utilization with it from 58.12% to 57.52%, inside the band of 57 to 63%.

core_clk and cfg_clk at the top
===============================

rel17's balance aimed at 616.4 ps, the partitions' mean in release 1.1's
flat timing, within a 66 ps window. Its latest registers (651 to 655 ps, in
``u_track9``, ``u_track10`` and ``u_sched2``) sat behind three ``leaf_delay``
buffers that the tree builder had put in, with leaf stages of 26 ps, under the
45 ps at which the balance resizes. No step took a delay buffer out. cfg_clk
had no balance at all, and its seven leaves, all from one buffer, spread by
their wires and loads.

.. list-table:: Balance trials, figures of ``make figures-clocks`` (SS / FF, ps)
   :header-rows: 1

   * - Run
     - Change
     - Top's sinks
     - Across levels
     - cfg_clk
   * - ``rel17``
     - release 1.4
     - 70.6 / 51.3
     - 70.6 / 51.3
     - 9.3 / 9.0
   * - ``r18b``
     - delay buffers taken out, cfg_clk leaves sized one at a time, window 52
       ps; rel17's partition and placement
     - 52.3 / 48.0
     - 55.7 / 48.0
     - 4.6 / 6.2
   * - ``r18d``
     - window 44 ps, up to ten rounds; ``r18a``'s partition, top placed again
     - 51.2 / 45.7
     - 62.4 / 45.7
     - 2.9 / 3.5
   * - ``r18f``
     - target 627.2 ps
     - 51.0 / 43.2
     - 52.8 / 43.2
     - 4.2 / 4.7
   * - ``r18g``
     - target 629.2 ps, window 40 ps, cfg_clk leaves also in pairs
     - 48.8 / 41.2
     - 49.4 / 41.2
     - 3.3 / 3.9

In ``r18b`` the balance took 15 delay buffers out, and the latest register
came to 643.7 ps. The spread at FF fell only to 48.0 ps, above release 1.3's
43.4 ps, so the window had to narrow further. In the later runs the spread of the top's
sinks at FF stayed at 84 to 89% of that at SS.

With ``r18a``'s partition the top is placed and its tree built again. The tree
put the partitions' registers at 625.7 to 657.2 ps at SS (``r18d``), 9 to 41
ps above the old target, so the top's registers at the window's floor set the
spread across levels (62.4 ps). A target placed against those registers
narrows it: the window's floor at 609.2 ps lies 48 ps below the partitions'
latest register, and its top at 649.2 ps holds the top's latest leaves (about
646 ps, in ``u_track0``).

Two trials failed. A balance that resizes every late stage over 33 ps
(``r18c``) resized 109 buffers and had not converged after six rounds
(registers up to 650.6 ps). One that tried each late buffer's next size and
kept it where the estimate gained 1 ps (``r18e``) ended worse: the resized
buffers were legalized and routed again, and a subtree came out at 682.8 ps,
against 647.0 ps without the step. Neither is in the flow.

.. list-table:: Own figures of ``r18f`` and ``r18g`` against the releases
   :header-rows: 1

   * - Figure
     - ``release13``
     - ``rel17``
     - ``r18f``
     - ``r18g``
   * - Hold-buffer area, partition / top
     - 2.16 / 7.57%
     - 2.51 / 5.34%
     - 1.51 / 6.74%
     - 1.51 / 6.59%
   * - Idle ratio: partition, top's cells, block (TT)
     - 10.84, 12.86, 11.24%
     - 10.63, 12.90, 11.11%
     - 10.65, 12.45, 11.04%
     - 10.65, 12.44, 11.04%
   * - Top's own hold, func SS / FF; shift SS / FF
     - +35.1 / +5.8 ps
     - +42.2 / +15.5; +42.2 / +15.5 ps
     - +40.4 / +14.6; +28.3 / +14.6 ps
     - +37.1 / +12.4; +27.1 / +12.4 ps
   * - Sign-off's setup figure at the top
     -
     - +37.3 ps
     - +35.5 ps
     - +30.9 ps

The top's own hold at SS in shift mode is ``cfg_clk_out``'s output hold,
whose budget counts from the mean scan_clk arrival at the top's registers.
The higher floor moves that mean later, and the forwarded clock, which leaves
the divider on the early core_clk branch, does not follow (+27.1 ps in
``r18g`` against +42.2 ps in ``rel17``). At FF, the corner that binds hold,
every own hold figure is better than release 1.3's.

``r18g`` is committed as 2357956 (partition) and 9da3cf1 (top). Built again in
the development folder after those commits, whose changes against the run are
comments alone, the top's ``10_spares`` came out equal by DEF checksum.

Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 9da3cf1 with an
empty build folder (run ``rel18``, 56 minutes, sign-off 1.6d) built both
levels equal to ``r18a`` and ``r18g`` by DEF checksum. The partition passes
its sign-off (SIGNOFF PASS, 27 checks), and the top is open on its three
"tool:" rows alone:

.. code-block:: text

   SIGNOFF PASS cseq_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cseq_top (not signed off): 26 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passes, and its figures are those of ``r18g``: core_clk over
both levels' sinks 49.4 ps at SS and 41.2 ps at FF, cfg_clk 3.3 ps,
hold-buffer area 1.51 and 6.59%, idle ratios 10.65, 12.44 and 11.04%, flat
timing func setup +27.3 ps, hold +37.1 / +12.3 ps, shift hold +37.1 /
+12.4 ps. The partition's mutant check on the bench with ``precharge_wait``
and ``row_past_read`` catches 29 of 30 and 19 of 20 (survivors: the reset
value of ``u_rsv1.ccd_wait`` and the tRRD load at 0); the top's catches 26 of
30 and 18 of 20, with the survivors of ``ci17``.

``make release`` on the same checkout (run ``rel18_bars``, 37 minutes, nothing
else running) passes the partition and fails the top on its "tool:" rows
alone:

.. code-block:: text

   SIGNOFF PASS cseq_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cseq_top (not signed off): 27 passed; failed: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults
