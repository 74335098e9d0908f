=================================================
Refresh fix laid out: fix_signoff1, fix_signoff2
=================================================

The refresh fix (commit d969e61, *Design review findings*, rows 21 and 22)
came after release 1.0's layouts. These two runs lay it out and judge it, each
as ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout with an empty
build folder, the partition's stages at 8 threads and the top's at 4, with the
sign-off command's version 1.6d. Neither layout is released: release 1.0 keeps
the layouts of run ``release1``.

fix_signoff1: the partition's port buffer on ch_rst_n
=====================================================

Commit 0c09b54 (the fix merged into the main line). The partition's RTL
synthesized to 23,596 cells (23,336 before the fix), and its layout closed in
the flow with setup +81.6 ps at SS and hold +14.3 ps at FF. Its sign-off
failed on one item::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ch_rst_n
   SIGNOFF FAIL cseq_chan (not signed off): 26 passed; failed: electrical

Cause: after placement, ch_rst_n drove one buffer that placement's repair had
put there (``rebuffer205``). The tree stage's port-buffer pass counts a port
whose loads are all buffers as buffered, so it added none, and the repair in
the same stage then removed ``rebuffer205`` and left the four reset
synchronizer flops on the port. In ``6_detail_place`` the net reads
``ch_rst_n ( PIN ch_rst_n ) ( rebuffer205 A )``, in ``7_cts`` the four RESETN
pins. The layout of release 1.0 had no such buffer, and the pass had put its
own there.

Fix (commit ee6b137): the pass now freezes the buffers that stand alone on an
input, as it already froze its own. The top's sign-off of this run was stopped
after its timing checks, to free the machine for the next run; its three
"tool:" rows read as in ``release1`` (section Tool rows below).

fix_signoff2: the whole run
===========================

Commit ee6b137. The tree stage kept ``rebuffer205`` (``cts: buffers kept at
input ch_rst_n: 1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release1`` (RTL before the fix)
     - ``fix_signoff2``
   * - Partition verdict
     - PASS, 27 checks
     - PASS, 27 checks
   * - Partition setup at SS / hold
     - +128.7 / +9.1 ps
     - +67.6 / +9.0 ps
   * - Partition die, aspect, utilization
     - 6,767.7 um2, 1.982, 60.38%
     - 6,761.5 um2, 1.984, 60.21%
   * - Partition mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Top verdict
     - OPEN: 26 pass, the three "tool:" rows open
     - FAIL: 22 pass; clocks, sdc, constrained, exceptions failed (time-out); the three "tool:" rows open
   * - Top setup at SS (sign-off)
     - +11.1 ps
     - +35.1 ps
   * - Top mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Top cells and standard-cell area after the ECO stage (flow's count)
     - 56,884, 7,645.0 um2
     - 61,044, 7,941.9 um2
   * - Flat timing, func setup; hold SS / FF
     - +3.6; +18.9 / +6.2 ps
     - +34.8; +38.0 / +13.2 ps
   * - Top's own hold, func SS / FF
     - +41.9 / +13.4 ps
     - +38.1 / +13.2 ps
   * - Hold-buffer area, partition / top (8% / 10%)
     - 2.10% / 7.48%
     - 2.20% / 11.59% (miss)
   * - core_clk skew at the top's registers (80 ps)
     - 106.0 ps
     - 141.9 ps (559.3 to 701.2 ps)
   * - SRAM clock pins more than 80 ps ahead
     - 3
     - 4 (up to 153.6 ps)
   * - Top die area (96,000 um2), static drop (2%)
     - 95,990 um2, 0.77%
     - 95,914 um2, 1.22%
   * - cfg_clk, ch_clk insertion (420, 350 ps)
     - 443.3, 355.1 ps
     - 447.9, 354.4 ps

``make signoff`` ended with ``failed: cseq_top figures-clocks
figures-area-power cseq_top-not-signed-off``. The scan shift checks, the
four-state check, flat timing and the top's own hold passed. The area and
power target stopped at the hold-buffer area, so its idle-power figures were
not made.

The top's sign-off timed out in one session: the audit of shift mode at SS
had not ended after 60 minutes, and the four checks that read it (clocks,
sdc, constrained, exceptions) failed. On the layout of ``release1`` the same
session ended after 58.8 minutes (run ``release1_bars``), and the functional
one after 48 there and 50 here. Its cause was not looked into. The top's
sign-off configuration now sets patience 4, which gives each session 80
minutes; no run has used it yet.

The top's RTL is the same in both columns; only the partition's abstract
differs. The top's tree stage came out differently. Its setup repair after
the tree ended at -80.9 ps on 36 endpoints (worst ``u_sched1/in_spaced[6]``),
where that of ``fix_signoff1`` ended at +29.6 ps; its hold repair then found
3,161 misses where ``fix_signoff1`` found 2,204, and added 5,276 hold buffers
where ``fix_signoff1`` added 2,514. The flow's own count at the end of routing was
10.50% of the standard-cell area (7.52% in ``fix_signoff1``, 5.72% in
``release1``). The leaf balance after the root delay put 188 buffers ahead of
173 of 382 leaves (403 ahead of 338 of 391 in ``fix_signoff1``).

Tool rows
=========

With the command's version 1.6d both fix layouts fail the same three items as
``release1``, and nothing else of those checks: 624 of 64,428 loaded nets
without parasitics at SS, TT and FF, all on the partitions' south edge; 616
ports with no buffer (ch_rst_n and the PHY inputs); and 592 PHY inputs that
miss hold into their partitions' pins, -257.5 ps at SS, -187.9 ps at TT and
-146.7 ps at FF in ``fix_signoff2``.

Next steps
==========

The fix stays on the main line with its bench steps and passes CI. Before it
can be released, the top's layout must meet the hold-buffer area and the clock
figures again with the new partition abstract: find why the tree stage's
repair misses setup at ``u_sched1`` and doubles the hold repair, balance the
gated trees and the SRAM clock pins on extracted parasitics, and find what
keeps the shift-mode audit over an hour.
