==============================
Partition clock tree trial
==============================

Before the back end is written, we built a clock tree on the placed partition
of run ``chan_place4`` to see where the insertion and hold budgets stand. The
trial used the tree builder with its defaults, BUFx4, BUFx8 and BUFx12 buffers,
clock wires estimated on M5, and then repaired hold with a 10 ps margin, at the
SS corner with placement parasitics. Nothing of it is part of the flow yet.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency (ps)
     - Skew (ps)
     - Target latency (ps)
   * - ch_clk
     - 1,367
     - 76
     - 237 to 260
     - 23
     - 350
   * - core_clk
     - 3,569
     - 140
     - 266 to 288
     - 22
     - 245 inside the partition

Setup after the tree is +14.2 ps and hold −60.0 ps before repair, with 283
endpoints failing, most of them at the column pipelines' grant inputs and the
scan links. Hold repair inserted 488 buffers, 1.0% of the cell area against the
8% budget, and left hold at +5.9 ps.

What this decides for the back end: ch_clk needs about 100 ps of added
insertion to reach its 350 ps, and core_clk inside the partition comes out
about 30 ps longer than its 245 ps share, so the top's trunk must be built to
the measured partition latency, as the specification plans. The gate enables
of the root clock gates see about 210 ps of skew against their launching
flops, which the gating checks will have to show are met.
