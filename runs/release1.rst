==========================================
Release run: release1
==========================================

Run ``release1`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit b312adb, with an empty build folder, the partition's stages
at 8 threads and the top's at 4. It started at 09:11 and ended at 11:22 (2 h 10 min),
including both levels' layouts, hand-off views, both sign-off runs and the own
checks. ``make release`` followed on the same checkout (section Release bars).

The layout stages repeated those of ``chan_route6`` and ``top_route10``
exactly. The routed DEFs of both levels are equal byte for byte
(``10_eco.def`` b7de3619..., ``7_eco.def`` dcbf7eb1...), and so every figure
of the layouts is unchanged. The GDS files differ only in their time stamps.
The figures that the sign-off command recorded equal those already in
``runs/signoff.csv``, so the file did not change.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS cseq_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cseq_top (not signed off): 26 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's open items are its three "tool:" rows. Its mutant check passed with
the final bench (26 of 30, control 18 of 20). ``top_signoff2`` had drawn the
same mutants but ran the bench before its REF_INT 600 phase (its
``tb/cseq_tb.sv`` differs), and there the mutant on bit 9 of the timebase's
position survived, which that phase now catches. The catch rate of 86.7% sits
one mutant above the bar of 85%.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``chan_route6`` / ``top_signoff2``
     - ``release1``
   * - Partition verdict
     - PASS, 27 checks
     - PASS, 27 checks
   * - Top verdict
     - FAIL: 25 pass, mutants 25 of 30
     - OPEN: 26 pass, only the "tool:" rows open
   * - Setup at SS, partition and top
     - +128.7 / +11.1 ps
     - +128.7 / +11.1 ps
   * - Hold, partition; top's own ends SS / FF
     - +9.1; +41.9 / +13.4 ps
     - +9.1; +41.9 / +13.4 ps
   * - Flat timing, func setup and hold SS / FF
     - +3.6; +18.9 / +6.2 ps
     - +3.6; +18.9 / +6.2 ps
   * - core_clk skew, top's registers
     - 106.0 ps
     - 106.0 ps
   * - Idle power, partition / top's own / block
     - 10.86 / 12.71 / 11.22%
     - 10.86 / 12.71 / 11.22%
   * - Drop, partition / top
     - 0.20 / 0.77%
     - 0.20 / 0.77%

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim-chan``, ``scan-sim-top``
     - pass: all 8 chains of each level shift their traced length and
       polarity; a copy with chain 3 cut fails on chain 3 alone
   * - ``figures-flat-timing``
     - pass: func setup +3.6 ps SS, hold +18.9 ps SS and +6.2 ps FF; shift
       hold +41.9 ps SS and +13.4 ps FF; 624 abutted nets bridged; five
       spoiled inputs fail
   * - ``figures-clocks``
     - FAIL: core_clk skew 106.0 ps at the top's registers and across levels;
       three SRAM clock pins 88.7 to 135.1 ps ahead of their registers
   * - ``figures-area-power``
     - pass: hold-buffer area 2.10% and 7.48%, SLVT 0%, utilization 60.38%,
       channels 9.828 um, idle power 10.86%, 12.71% and 11.22%
   * - ``top-own-hold``
     - pass: +41.9 / +13.4 ps func and +40.5 / +13.4 ps shift at SS / FF,
       with the 592 PHY inputs apart

``make signoff`` ended with ``make signoff: failed: figures-clocks
cseq_top-not-signed-off``, the two open items above.

The four-state check was added to ``make signoff``'s own checks after b312adb,
so it is not part of this run. It passed on the same RTL as run ``xcheck2``.

core_clk skew by unit
=====================

The skew miss is spread over every unit of the top, not held by a few
registers. Mean arrival of core_clk at SS at the top's registers by unit, from
the flat sinks of the clock figures:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Earliest
     - Mean
     - Latest
   * - ``u_timebase``
     - 61
     - 552.4
     - 565.5
     - 582.0
   * - ``u_regs``
     - 1,348
     - 551.7
     - 574.2
     - 583.6
   * - ``u_slot_out``
     - 780
     - 561.5
     - 580.8
     - 656.8
   * - ``u_dist``
     - 1,020
     - 580.9
     - 593.8
     - 608.8
   * - ``u_sched0`` to ``u_sched3``
     - 2,144
     - 568.0
     - 599.4 to 638.3
     - 657.2
   * - ``u_track0`` to ``u_track15``
     - 3,280
     - 568.0
     - 617.3
     - 657.8

The free-clock units (timebase, register file) sit early, and the gated
trackers and schedulers late and wide. The tree builder balances each gated
tree on its own below its gate at the root, so no stage of the flow sees the
spread between trees until the clock figures. A balance of the gated trees
against one target in the ECO stage, on extracted parasitics, is the next
attempt.

Release bars
============

``make release`` was started on the same checkout after ``make signoff``, and
the partition's run passed (``SIGNOFF PASS cseq_chan: 28 passed``). The
session's machine stopped during the top's run, so that checkout and its
build folder were lost.

Run ``release1_bars`` applied the release bars again, on a new machine with
the sign-off command's version 1.6d, to a clean checkout of the release's
layout commit af21d7c (``make handoff`` into an empty build folder, the
partition at 8 threads and the top at 4). Both routed DEFs came out equal byte
for byte to those above (``10_eco.def`` b7de3619..., ``7_eco.def``
dcbf7eb1...), and ``build/handoff/MANIFEST.sha256`` names commit af21d7c. The
partition's run went to ``build/signoff/cseq_chan``, where the top's levels
check reads it, and the top's to ``build/signoff/release_cseq_top``, the
commands that ``make release`` gives:

.. code-block:: text

   signoff run signoff/cseq_chan.toml --release --out build/signoff/cseq_chan
   SIGNOFF PASS cseq_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/cseq_top.toml --release --out build/signoff/release_cseq_top
   SIGNOFF FAIL cseq_top (not signed off): 27 passed; failed: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The partition passes the release bars, its record check included: every
figure that it records equals ``runs/signoff.csv``. The top fails the release bars on its three "tool:" rows alone, with the
figures of ``release1`` (PHY hold -262.2 ps at SS, -190.3 ps at TT and -146.3
ps at FF), and its record check finds every figure equal to
``runs/signoff.csv``. Its other 27 checks pass, the mutant check among them
(26 of 30, 18 of 20). The two sessions that audit the constraints at SS took
48 minutes (func) and 58.8 minutes (shift) of the 60 that the command allows
a session at its default patience of 3, so the shift session ended with
little to spare.

Not run in this record: the bench of the refresh fix that followed (run
``ci_refresh_fix1`` ran CI's checks on it), and a layout of that RTL (run
record *Refresh fix laid out: fix_signoff1, fix_signoff2*).
