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

.. list-table:: Top, release 1.3 against the first layout of release 1.4
   :header-rows: 1

   * - Figure
     - ``release13``
     - ``r14_layout`` (``try_top14``)
   * - Setup at SS (sign-off)
     - +29.1 ps
     - +1.0 ps, a partition's ``scan_out`` into a lockup latch
   * - Own hold, SS / FF (``make top-own-hold``)
     - +35.1 / +5.8 ps
     - +32.2 / +4.3 ps
   * - PHY inputs' hold, SS / FF ("tool:" row)
     - -257.1 / -146.7 ps
     - -265.3 / -148.8 ps
   * - Hold-buffer area (``make figures-hold-area``, limit 10%)
     - 7.57%
     - 11.19%, failing

The hold buffers grow at the global route. There the tool took back its setup
repair (``RSZ-9930``: it ended at -293 ps timed in full) and then inserted
6,063 hold buffers. Run ``views10`` put release 1.0's partition views under
the same top RTL and flow: the setup repair held, and the top's hold-buffer
area at ``6_final`` was 8.93% against 10.57%, most of the difference on
paths inside the top (317.6 against 503.0 um2). The new partition's output
arrivals moved by up to 135 ps against release 1.0's, and the top's
placement, trees and repair follow them. No setting has yet been found that
brings the top under its limit, so the top is not signed off for release 1.4
and release 1.3 stays the current release.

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
