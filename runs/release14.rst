=====================================================
Release 1.4 repairs: the first layouts and sign-off
=====================================================

Release 1.4 mends the sequencer, reset and crossing faults of release 1.3
(*Design review findings*, section Faults found in release 1.3) and lays both
levels out again from the mended sources in one chain: the partition's stages
1 to ``10_eco`` and its spare stage, then the top's stages 2 to ``7_eco`` on
the new partition views, its core_clk balance, the mend and its spare stage.
These runs made the first layouts of that chain. Release 1.4 is not declared.

Partition
=========

The order by recorded write pointers takes 6% of the partition's synthesized
area away (3,120.1 um2 against 3,308.2). The core is frozen at release 1.0's,
so the floorplan's fill estimate fell to 56.6% and the stage stopped, 0.4
points under its band. The estimate now counts the spare stage's 58.3 um2,
which every layout gets, and reads 57.5% (run ``r14_layout``).

The routed partition passes sign-off's slack and electrical checks
(``try_chan14``): setup +105.5 ps, hold +7.3 ps at FF in shift mode, where the
event-count synchronizer's first stage is the worst endpoint (release 1.3:
+10.5 ps). Its first whole sign-off (``rel14_try``) passed 26 checks and
failed gatesim alone::

   BENCH FAIL: ch2: phy_ref_mark at cycle 1 while the core side is in reset

The channel reset now passes a register before it fans out, so from random
start states the PHY output registers keep their power-up contents up to the
second ch_clk edge. The bench judged them from the first. It now waits three
core cycles at power-up, and the interface states the rule. The RTL from a
random start state (seed 3) fails the old bench the same way and passes the
new one. No whole sign-off ran after that change.

Top
===

.. list-table:: Top, release 1.3 against the layouts of release 1.4
   :header-rows: 1

   * - Figure
     - ``release13``
     - ``r14_layout`` (``try_top14``)
     - ``r15_layout`` (section Top hold buffers)
   * - Setup at SS (sign-off)
     - +29.1 ps
     - +1.0 ps, a partition's ``scan_out`` into a lockup latch
     - 0.0 ps, lockup latches behind partitions' ``scan_out`` that borrow
   * - Own hold, SS / FF (``make top-own-hold``)
     - +35.1 / +5.8 ps
     - +32.2 / +4.3 ps
     - +35.4 / +15.3 ps
   * - PHY inputs' hold, SS / FF ("tool:" row)
     - -257.1 / -146.7 ps
     - -265.3 / -148.8 ps
     - -265.3 / -148.8 ps
   * - Hold-buffer area (``make figures-hold-area``, limit 10%)
     - 7.57%
     - 11.19%, failing
     - 7.09%

The hold buffers grow at the global route. There the tool took back its setup
repair (``RSZ-9930``: it ended at -293 ps timed in full) and then inserted
6,063 hold buffers. Run ``views10`` put release 1.0's partition views under
the same top RTL and flow: the setup repair held, and the top's hold-buffer
area at ``6_final`` was 8.93% against 10.57%, most of the difference on
paths inside the top (317.6 against 503.0 um2). The new partition's output
arrivals moved by up to 135 ps against release 1.0's, and the top's
placement, trees and repair follow them. The section below finds the cause in
the flow.

Top hold buffers
================

The same commit built on a new machine (``r14_layout`` again) gave the same
layout: 61,514 cells, 8,000.3 um2, hold-buffer area 11.19%. By source
(``make figures-hold-area``), "rest" held 520.3 um2, and half of it (257.5 um2)
sat between the slot output registers and the ``tsv_slot`` ports. In the
final layout ``tsv_slot0[0]`` has five hold buffers (92 ps) and +100.3 ps of
hold at FF. At the tree stage, on placement estimates, the slot output
registers stood at 352 ps at FF and the port budgets' reference register at
465.5 ps, so the repair there saw a 32 ps miss. The routed, balanced tree
has them at 237.9 and 282.2 ps. The tree stage, global route and the routed
repair added 3,695, 6,063 and 381 hold buffers, all before the core_clk
balance moves whole subtrees.

Three trials, each from the tree stage on, with release 1.4's partition and
everything else as in ``r14_layout``:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair at
     - Hold-buffer area
   * - ``hold_x1``
     - global route, routed repair, ECOs (none at the tree stage)
     - 11.82%
   * - ``hold_x2``
     - routed repair and ECOs
     - 8.48%
   * - ``hold_x3``
     - ``9_mend`` only
     - 4.05%

Sign-off's slack check on ``hold_x3`` (run ``so_x3``) found what the flow had
not: 54 own endpoints missing hold at FF in functional mode and 57 in shift
mode, worst -12.8 ps, from ``u_regs/event_in[61]`` to the scan input of
``u_dist/bus_trfc[20]``, and a setup miss of -5.0 ps at an SRAM input. Our
timer read that hold path at +19.2 ps. The ECO stage calls
``extract_parasitics`` and then times, but that command does not hand its
result to the timer (the tool says so in its log), so after ``read_db`` every
wire counted as zero. With the extraction written and read back the same path
reads -12.3 ps, and both extractions hold 3.6 kohm and 34 fF on the clock net
behind it.

Run ``r15`` mended both: hold repaired in ``9_mend`` only, and every count,
repair and summary from ``5_route`` on timed on the extraction. At an 8 ps
margin it gave 6.40%, sign-off open only on the "tool:" rows, and own hold of
+35.7 ps at SS and +3.4 ps at FF, under release 1.3's +5.8 ps. At 12 ps
(``r15_layout``) it gave 7.09% and +35.4 / +15.3 ps, and that margin is kept:

.. code-block:: text

   source                          buffers   area um2  % cells
   partition ports                     717      42.63     0.54
   SRAM inputs                         120       7.60     0.10
   cfg_clk to core_clk boundary        276      22.92     0.29
   scan links between trees           2610     170.41     2.16
   rest                               4864     316.93     4.01
   total                              8587     560.48     7.09

   mode   corner  all ends    PHY       PHY   PHY       own    own
                     worst  ports     worst  fail     worst   fail
   func   SS        -265.3    608    -265.3   592      42.7      0
   func   FF        -148.8    608    -148.8   592      15.3      0
   shift  SS          35.4    608         -     0      35.4      0
   shift  FF          15.3    608         -     0      15.3      0

In ``r15_layout`` sign-off's slack and electrical checks are open only on the
"tool:" rows (PHY inputs' hold -265.3 ps at SS, -193.3 ps at TT and
-148.8 ps at FF; 616 ports without a buffer). Its worst setup is 0.0 ps at
lockup latches behind the partitions' scan outputs, which borrow time from
their transparent phase; the flop-to-flop paths are not in its report.

Bench checks of the repairs
===========================

Every new step fails on release 1.3's RTL (commit d3dad10) and passes on the
mended RTL (commit b3d1230, simulator, ``make bench-rtl``: 12 of 12 runs).
The lines on release 1.3's RTL:

.. code-block:: text

   sequencer, slow_row:     PC14: column command to bank 11 passed an older row command (op 2) to its bank
   sequencer, long_stream:  PC13: no refresh of bank 0 in its window
   sequencer, late_refresh: sequencer: PC10: no ACT to bank 1 after its late refresh
   sequencer, among_writes: PC13: row op 1 bank 9 (command 441) still waits 16 cycles after its capture, bound 15, ...
   forced, pointer_skew:    PC8: column op 1 bank 2 (command 1) never reached the slot
   forced, target_at_ref:   PC5: REF of bank 1, but target row 12369 has been pending since cycle 3613
   bench-powerup (axi):     axi: 010 reads 00000000 (response 0) after core reset with a request in the AXI slave at power-up, reset value 2b1e0d0d
   resets:                  resets: ch0: no phy_ref_mark for the first tREFI after core reset (released at cycle 7727)
   resets:                  resets: EVT1 of channel 0 reads 00040005 (response 0) 40 cycles after core reset, expected 0
   reset-use-check:         reset-use: cseq_chan: FAIL: u_clk_rst.u_ch_rst_core.rst_out (ch_rst_core) drives logic ...

The mark position check compares every ``phy_ref_mark`` with the window start
of bank 0 of PC 0 in the core-die model, at equal periods (``resets``) and
with ch_clk 0.5% slower (``refresh``). ``make bench-mark-check`` on the mended
RTL, with copies whose mark synchronizer has one flop (one ch_clk cycle early)
and four (two cycles late):

.. code-block:: text

   early copy, resets: BENCH FAIL: ch0: phy_ref_mark 2.398 ns after the window start at cycle 13, expected 3.334 to 5.556 ns
   early copy, refresh: BENCH FAIL: ch0: phy_ref_mark 2.455 ns after the window start at cycle 13, expected 3.345 to 5.578 ns
   late copy, resets: BENCH FAIL: ch0: phy_ref_mark 5.734 ns after the window start at cycle 13, expected 3.334 to 5.556 ns
   late copy, refresh: BENCH FAIL: ch0: phy_ref_mark 5.803 ns after the window start at cycle 13, expected 3.345 to 5.578 ns
   RTL, resets: BENCH PASS
   RTL, refresh: BENCH PASS

The read-ahead exits of release 1.3's ``powerdown`` run needed one PC's PDX
three cycles behind the other's, which only the removed hold of a row head
behind an arriving column word gave. With the exact order no legal traffic
does it, so the step moved to the forced run and holds the other PC's row
pointer one cycle in its synchronizer. ``make bench-read-gate-check`` still
fails the copy without the read request in the port gates' enable
(``PC0: column op 1 bank 5 (command 6) never reached the slot``).

First whole sign-off and the SRAM clock pins
============================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of d504996 (run
``rel15``, 76 minutes) rebuilt ``r15_layout`` byte for byte. The partition
passed sign-off (SIGNOFF PASS, 27 checks) and the top was open on its three
"tool:" rows alone (26 passed; open: parasitics, slack, electrical). Every
own check passed but one:

.. code-block:: text

   core_clk, top registers and SRAM clock pins    8666   575.6   615.0   665.1   89.4  FAIL skew over 80
     u_track11/u_sram/u_macro   575.6 against 206 registers 598.0 to 635.9 (mean 603.3), -27.7 ps, early
     u_track14/u_sram/u_macro   656.9 against 206 registers 613.2 to 635.8 (mean 628.1), +28.8 ps, late
     u_track15/u_sram/u_macro   665.1 against 206 registers 613.2 to 633.0 (mean 630.1), +34.9 ps, late

The balance had padded those pins in its first round, in which it also
resized and padded the registers' trees, against register arrivals taken
before those trees were routed again. Routed, the registers came in earlier
(``u_track15``'s from 686.0 to about 630 ps), and a pad is never taken back.
``u_track11`` stood 8.8 ps under the window's floor, within the half step
that the padding rule allowed. The balance now pads SRAM pins only in a
round in which the registers' trees did not change (and in its last round
in any case), and pads a pin under the floor until it reaches it. Run
``r15_balance`` (commit 4713997) padded them in round 3:

.. code-block:: text

   balance: round 3 routed (20 cells, 29 nets): registers 584.6 to 649.5 ps (64.9), SRAM clock pins 585.7 to 658.1 ps, all sinks 73.5

``make figures-clocks`` on it, with sign-off's extraction of the top
(``so_bal``) and ``rel15``'s of the partition, passes at 76.2 ps (release
1.3: 58.0 ps). Its hold-buffer area is 6.38%, its own hold +41.1 ps at SS
and +14.7 ps at FF, and sign-off's slack and electrical checks are open on
the "tool:" rows alone. Its worst setup between flops is +17.9 ps, from
``u_sched1/in_early[2]`` to ``u_sched1/head_spaced[6]`` (release 1.3:
+29.1 ps); sign-off's setup figure of 0.0 ps is at lockup latches behind the
partitions' scan outputs, which borrow time while transparent.

Sign-off of release 1.4's layouts
=================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 4713997 (run
``rel15b``, 75 minutes, sign-off 1.6d) rebuilt ``r15_balance`` (58,951 cells
and 7,841.5 um2 at the top) and ended failing only on the top's verdict,
which is open on its three "tool:" rows, as in release 1.3:

.. code-block:: text

   SIGNOFF PASS cseq_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cseq_top (not signed off): 26 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCKS PASS
   OWN HOLD PASS
   make signoff: failed: cseq_top-not-signed-off

The "tool:" rows were run again and read as before: 624 abutted nets without
parasitics, 616 ports without a buffer at the top, and hold on 592 PHY inputs
at -265.3 ps (SS), -193.3 ps (TT) and -148.8 ps (FF).

.. list-table:: Own checks and figures, release 1.3 against ``rel15b``
   :header-rows: 1

   * - Figure
     - ``release13``
     - ``rel15b``
   * - Partition setup / hold (sign-off)
     - +107.4 / +10.5 ps
     - +105.5 / +7.3 ps (hold at the event-count synchronizer, shift FF)
   * - Top's worst setup between flops, SS
     - +29.1 ps
     - +17.9 ps (``u_sched1``); 0.0 ps at lockup latches that borrow
   * - Top's own hold, SS / FF, func and shift (``make top-own-hold``)
     - +35.1 / +5.8 ps
     - +41.1 / +14.7 ps
   * - Flat timing: func hold SS / FF; shift hold SS / FF
     - +32.5 / +5.7; +35.1 / +5.7 ps
     - +24.3 / +3.2; +40.6 / +14.5 ps
   * - Flat timing: func setup at SS
     - +24.7 ps
     - 0.0 ps at a lockup latch that borrows
   * - core_clk, top registers and SRAM clock pins, SS (``make figures-clocks``)
     - 58.0 ps
     - 76.2 ps (limit 80 ps)
   * - Hold-buffer area, partition / top
     - 2.16% / 7.57%
     - 2.18% / 6.38%
   * - Idle power ratio: partition, top's cells, block (TT)
     - 10.84%, 12.86%, 11.24%
     - 10.94%, 12.03%, 11.17%
   * - Partition utilization
     - 61.04%
     - 58.18%

Every own check of ``make signoff`` passes. The top's own hold, the shift
hold in flat timing and the hold-buffer area are better than release 1.3's;
the top's setup between flops, the functional hold at FF in flat timing
(+3.2 ps at ``tsv_slot1[41]``), the core_clk spread and the partition's hold
are thinner. ``make release`` did not run on this checkout.

A trial for the next layout (run ``setup25``, not committed) gave the routed
repair a setup margin of 25 ps. Its top reached +31.1 ps between flops, with
own hold +41.1 / +14.7 ps and 6.32% of hold-buffer area, and sign-off's slack
check was open on the PHY-hold "tool:" row alone. Its clock check did not run.

Final layouts: the mark toggle, the partition's ECO and the top's margins
=========================================================================

The RTL change for the mark after a short core reset (*Design review
findings*, row 31) touches ``chan_pd_ctrl`` and ``chan_phy_in``, so both levels
were laid out again. Three changes of the flow went in with it, and two faults
that the new layouts showed were mended on the way.

The partition's ``10_eco`` now reads its extraction back into the timer, times
both modes at SS and FF, and repairs hold up to its 12 ps margin (row 37). On
the partition of run ``r16`` it found 9 endpoints under the margin, most of
them the event-count synchronizer that only shift mode times, and added 148
hold buffers. A quick sign-off of slack and electrical (``so_r16c``) read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 60 s
   figures: period_ns=1.111 setup_slack_ns=0.072369 hold_slack_ns=0.014266

The routed repair at the top now keeps a 25 ps setup margin (the trial
``setup25`` of the section above). In ``r16`` that gave +24.1 ps after
routing, and then ``7_eco`` stopped:

.. code-block:: text

   eco: before: slew 0 capacitance 0 fanout 0 setup 0 hold 3030 hold_apart 592
   eco: after: slew 0 capacitance 0 fanout 0 setup 2 hold 3030 hold_apart 592
   Error: eco.tcl, 108 eco: new misses: setup 0 -> 2

The slew and load repair had put buffers on nets into and over the
partitions, two of them on the path from ``u_sched1/head_spaced[3]`` to
``u_sched1/in_spaced[22]`` (-5.3 ps after routing), and the stage repaired
setup only where it missed before it started. A second round of setup repair
on the routed and extracted layout mended both (run ``r16b``, +3.1 ps after
``7_eco``). The top then ended at +14.1 ps in our timer, and sign-off's slack
check (``so_r16t``) read +23.9 ps between flops and +42.2 / +15.4 ps of own
hold, with only the "tool:" rows open. The routed repair's margin had been
spent by the slew repair and the clock balance.

The ECO stages now repair setup to 25 ps whenever the worst path is under it
(``ECO_SETUP_MARGIN``). In that layout (``r16d``) the balance padded the SRAM
clock pins in its fourth and last round. A pad takes the SRAM pin's wire off
its leaf net, so the registers of ``u_track13`` to ``u_track15`` on those
nets moved, and no round was left to bring them into the window:

.. code-block:: text

   balance: round 4 routed (13 cells, 20 nets): registers 584.2 to 696.3 ps (112.1), SRAM clock pins 574.5 to 648.4 ps, all sinks 121.8

With up to six rounds (``r16e``) the fifth brings them in and the sixth
changes nothing:

.. code-block:: text

   balance: round 5 routed (5 cells, 8 nets): registers 584.2 to 642.1 ps (57.9), SRAM clock pins 584.2 to 648.4 ps, all sinks 64.3
   balance: round 6 changes nothing

These development builds reused a top placement made against the
partition's earlier views, because the top's placement listed the floorplan
database but not the partition's views among its inputs, and the floorplan
database came out equal. A clean checkout places against the new views, so
their figures are not those of the release (section Sign-off of the final
layouts).

.. list-table:: The top's development builds (our timer, SS; cells and area at 10_spares)
   :header-rows: 1

   * - Run
     - Change
     - Setup after 7_eco
     - Balance, all sinks
     - Setup at the end
     - Cells, um2
   * - ``r16``
     - routed repair at 25 ps
     - stopped on 2 new misses
     -
     -
     -
   * - ``r16b``
     - second setup round in the ECO stages
     - +3.1 ps
     - 65.8 ps
     - +14.1 ps
     - 55,983, 7,615.3
   * - ``r16c``
     - 25 ps in the rounds that run on misses
     - +23.9 ps
     - 65.2 ps
     - +13.3 ps
     - 55,957, 7,613.5
   * - ``r16d``
     - 25 ps wherever the worst path is under it
     - +22.1 ps
     - 121.8 ps
     - +27.4 ps
     - 57,669, 7,727.9
   * - ``r16e``
     - up to six balance rounds
     - +22.1 ps
     - 64.3 ps
     - +27.0 ps
     - 56,060, 7,619.7

Sign-off of the final layouts
=============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 317b4d2 (run
``rel16``, 58 minutes) passed the partition (SIGNOFF PASS, 27 checks) and left
the top open on its three "tool:" rows alone (26 passed). Every own check
passed. Its top was placed against the new partition views, unlike the
development builds: setup read -138.0 ps after the tree against -61.4 ps
there. That exposed the stamp fault above, which is mended. Its balance
padded ``u_track3``'s SRAM clock pin to 656.7 ps while that tracker's
registers stood at 686.0 ps, late because of the pin's own wire on their leaf
net. Once the pad took that wire off, they came in to 609.8 ps and left the
pin 49 ps behind them:

.. code-block:: text

   core_clk, top registers and SRAM clock pins    8666   583.0   606.7   660.7   77.7  skew ok

The balance now pads an SRAM pin no further than the window's centre. On the
same placement (development build ``r17``) sign-off's extraction spreads the
top's registers and SRAM pins over 70.6 ps, with +40.2 ps of setup between
flops and +42.2 / +15.5 ps of own hold.

Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 4313a13 (run
``rel17``, 62 minutes, sign-off 1.6d) laid both levels out equal by DEF
checksum to the development build ``r17`` and ended failing only on the
top's verdict:

.. code-block:: text

   SIGNOFF PASS cseq_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cseq_top (not signed off): 26 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCKS PASS
   OWN HOLD PASS
   make signoff: failed: cseq_top-not-signed-off

.. list-table:: Own checks and figures, release 1.3 against ``rel17``
   :header-rows: 1

   * - Figure
     - ``release13``
     - ``rel17``
   * - Partition setup / hold (sign-off)
     - +107.4 / +10.5 ps
     - +72.4 / +14.3 ps
   * - Top's worst setup between flops, SS
     - +29.1 ps
     - +40.2 ps (``u_sched3``); sign-off's figure +37.3 ps
   * - Top's own hold, SS / FF, func and shift
     - +35.1 / +5.8 ps
     - +42.2 / +15.5 ps
   * - Flat timing: func setup; func hold SS / FF; shift hold SS / FF
     - +24.7; +32.5 / +5.7; +35.1 / +5.7 ps
     - +30.8; +32.6 / +6.8; +39.3 / +14.3 ps
   * - core_clk, top registers and SRAM clock pins, SS / FF
     - 58.0 / 43.4 ps
     - 70.6 / 51.3 ps
   * - Hold-buffer area, partition / top
     - 2.16% / 7.57%
     - 2.51% / 5.34%
   * - Idle power ratio: partition, top's cells, block (TT)
     - 10.84%, 12.86%, 11.24%
     - 10.63%, 12.90%, 11.11%
   * - Partition utilization
     - 61.04%
     - 58.12%
   * - Mutants, partition all / control; top all / control
     - 28 of 30 / 19 of 20; 27 of 30 / 18 of 20
     - 26 of 30 / 18 of 20; 26 of 30 / 16 of 20

``make release`` on the same checkout (run ``rel17_bars``) passed the
partition:

.. code-block:: text

   SIGNOFF PASS cseq_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off inside it was killed by the kernel for want of memory
after its placement check, while bench simulations of other work were being
compiled beside it, and make reported ``not released: cseq_top``. The same
command (``signoff run signoff/cseq_top.toml --release``) was run again on
that checkout. Its second attempt lost its coverage and gate-level builds to
the memory limit while bench simulations ran beside it (SIGNOFF FAIL with
those two checks in error); the third ran alone:

.. code-block:: text

   SIGNOFF FAIL cseq_top (not signed off): 27 passed; failed: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

That is release 1.3's verdict: the top fails its release bars on the three
"tool:" rows alone, its goals check among the 27 that pass.
