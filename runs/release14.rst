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
