=========================================================================
Clock balance on release 1.1's top: balance0, balance1, release12_try, balance2
=========================================================================

Release 1.1's top keeps release 1.0's trees, whose core_clk skew misses the
specification's 80 ps at the top and 100 ps across levels (106.0 ps in
``release11``). These runs built the balance stage ``9_balance`` and the mend
``10_mend`` on release 1.1's ``8_fix`` in the development build, with the
sign-off command's version 1.6d and the top's stages at 4 threads. Figures are
from ``make top-clock-trees`` (our extraction, each corner in a session of its
own) unless a line says otherwise. Sign-off's own figures come from the
release run.

Release 1.1's trees
===================

``make top-clock-trees CLOCK_STAGE=8_fix``, SS::

   registers                            8648   550.0   603.0   656.2  106.2
   SRAM clock pins                        16   504.1   566.0   624.6  120.5
   all sinks                            8664   504.1   602.9   656.2  152.1
   by tree (gate below the root, or the free tree)
   bus0                                 1195   584.8   608.0   626.2   41.3
   bus1                                 1195   583.9   608.3   640.0   56.1
   bus2                                 1195   604.7   618.0   642.2   37.5
   bus3                                 1195   637.0   647.1   656.2   19.2
   copy                                 1020   582.2   595.6   610.7   28.5
   free                                  331   550.0   563.8   582.8   32.8
   port0                                 164   565.1   567.2   569.5    4.4
   port1                                 164   590.5   592.3   594.7    4.2
   port2                                 164   581.2   584.5   593.7   12.5
   port3                                 164   569.7   572.4   578.2    8.5
   regs                                 1093   573.2   577.0   584.7   11.4
   slot gates                            768   559.8   578.8   585.4   25.6

The same figures by sign-off's extraction (``release11``) are 551.7 to
657.8 ps at the registers, so our extraction reads the clock sinks within
1.7 ps of it. At FF the registers spread over 75.5 ps and all sinks over
90.0 ps.

Bus gate 3's tree is late as a whole. The clock path to its latest register
(``u_track14/fifo_bank[2]``) shows the cause on its second and third levels::

   fanout  cap(fF)  slew  delay  time
        2    47.5   59.9   45.8  1541.4 ^ clkbuf_2_0_0__11096_/Y (BUFx12f_ASAP7_75t_L)
        8    86.8  108.9   85.0  1626.4 ^ clkbuf_3_0_0__11096_/Y (BUFx12f_ASAP7_75t_L)
        7    18.0   29.6   65.0  1691.4 ^ clkbuf_4_5__f__11096_/Y (BUFx12f_ASAP7_75t_L)

The free tree (no gate) and the small gated trees (port, register-file and
slot gates) are early. Only three SRAM clock pins missed the old rule of 80 ps
from their registers, but all but one stand ahead of them, by up to 132.3 ps.

Trials: balance0
================

Two forms of the stage were tried and not kept (development build, not
committed as such):

* The window's top edge at the latest register after the resizing, 66 ps wide.
  Routed and mended: registers 580.3 to 630.1 ps, all sinks 69.1 ps at SS,
  45.4 ps at FF. It met the limits but placed the window wherever the latest
  register fell, with no reference to the partitions.
* The target from the partitions' pins: each copy's ``core_clk`` pin arrival
  in the top's session plus the partition's pin-to-register latency (253.7 ps
  in its views). That read the partitions' registers at 629.2 to 645.4 ps,
  about 17 ps later than flat timing does (602.6 to 630.2 ps), so the window
  (603.9 to 669.9 ps) was too late: nothing was resized, and bus gate 3's tree
  stayed at 656.2 ps (registers 583.6 to 656.2 ps, 72.6 ps).

The stage therefore takes its target from flat timing, as a setting with its
derivation (implementation document, section One target): 616.4 ps, the mean
of the eight copies' registers in ``release11``. The stage checks each round
that the partitions' clock pins have not moved.

balance1
========

Commit 8dafbf5, ``make top-balance top-mend``. Rounds of ``9_balance``
(its log)::

   balance: start: registers 550.0 to 656.2 ps (106.3), SRAM clock pins 504.1 to 624.6 ps, all sinks 152.1
   balance: round 1 window 583.4 to 649.4 ps
   balance: round 1 routed (61 cells, 98 nets): registers 576.0 to 630.2 ps (54.2), SRAM clock pins 569.3 to 637.2 ps, all sinks 67.9
   balance: round 2 routed (20 cells, 31 nets): registers 574.5 to 638.5 ps (64.1), SRAM clock pins 580.6 to 637.2 ps, all sinks 64.1
   balance: round 3 routed (11 cells, 14 nets): registers 583.7 to 638.5 ps (54.8), SRAM clock pins 580.6 to 637.2 ps, all sinks 57.9
   balance: round 4 changes nothing
   balance: 2 buffers resized, 90 delay buffers added

Each round: 0 routing violations, 0 wiring faults. The two resized buffers are
``clkbuf_3_0_0__11096_`` and ``clkbuf_4_2__f__11096_`` of bus gate 3's tree
(``BUFx12f`` to ``BUFx16f``). Routed again, the nets on the path above carry
23.9 and 37.6 fF, with stages of 43.9, 62.4 and 39.2 ps. Delay buffers: 69 in
the trees, at the first buffer below 20 gates (the register-file and copy
gates, three port gates and 15 slot gates) and at branch and leaf buffers of
the free tree and of bus gates 0 to 2, and 21 at SRAM clock pins
(``reports/9_balance_moves.tsv`` lists each).

``10_mend`` (its log)::

   eco: before: slew 0 capacitance 0 fanout 0 setup 0 hold 330 hold_apart 592
   eco: after: slew 0 capacitance 0 fanout 0 setup 0 hold 1 hold_apart 592
   eco: 0 routing violations, 0 antenna violations, 0 wiring faults
   eco: setup WNS 12.3 ps, TNS 0.0 ps, hold -35.4 ps, PHY feed-through hold -257.1 ps, 57290 cells, 7678.2 um2

The one hold miss left is ``cfg_clk_out`` in shift, as at ``7_eco`` and
``8_fix``, which sign-off times one corner at a time and finds met.

``make top-clock-trees CLOCK_STAGE=10_mend``::

   SS registers                            8648   583.6   602.7   638.6   55.0
   SS SRAM clock pins                        16   580.6   601.4   637.2   56.6
   SS all sinks                            8664   580.6   602.7   638.6   58.0
   FF registers                            8648   344.2   358.5   376.2   32.0
   FF SRAM clock pins                        16   336.6   355.5   384.0   47.4
   FF all sinks                            8664   336.6   358.5   384.0   47.4

By tree at SS: bus0 584.9 to 611.4, bus1 592.3 to 608.2, bus2 588.4 to 638.6,
bus3 597.8 to 618.5, copy 601.7 to 630.1, free 583.9 to 630.1, port gates
586.7 to 616.1, register file 594.1 to 605.5, slot gates 583.6 to 605.5. SRAM
clock pins stand 31.9 ps ahead to 36.0 ps behind their trackers' registers.

Other figures of this build: hold-buffer area 7.72% of the top's standard-cell
area (7.49% at ``8_fix``, ``make figures-hold-area`` on the stage's DEF);
``make top-clock-check`` passes its seven items; ``make figures-cells``: 57,290
placed cells at the top, 266,954 in the block.

What it decided: the balance as committed, with the target from flat timing;
the release run judges it.

release12_try
=============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 8dafbf5 (the
later commits up to 5e3ed9a, pulled before the sign-off, change a flow check,
figure scripts and documents, no input of a layout stage). The layouts came
out equal byte for byte to balance1's (``10_mend.def``), and the partition's
to release11's.

* ``cseq_chan``: SIGNOFF PASS, 28 checks (frozen 3 of 3), setup +107.4 ps,
  hold +10.5 ps, as in ``release11``.
* ``cseq_top``: SIGNOFF OPEN, 27 passed, open only on the three "tool:" rows
  (PHY hold -257.1 ps SS, -188.1 ps TT, -146.7 ps FF); frozen 4 of 4 against
  ``8_fix`` (398 cells added, 0 removed, 1,788 resized, 65 moved); goals 5 of 5;
  setup +23.0 ps (+11.1 ps in ``release11``).
* ``make figures-clocks``: CLOCKS PASS. The top's registers and SRAM clock
  pins 581.4 to 639.6 ps (58.1 ps) at SS and 338.6 to 386.6 ps (48.0 ps) at
  FF; every sink of both levels within 58.1 ps at SS.
* ``make figures-flat-timing``: FLAT TIMING FAIL, one miss::

     shift FF: hold slack -23.6 ps, u_chan6/u_pd/running[0]$_SDFFE_PP0P_/QN to scan_lockup_6_57/D

  Seven latches that take a partition's scan output missed or nearly missed
  hold in shift at FF (-23.6, -20.7 and +1.2 ps among them). In ``release11``
  the worst was +9.1 ps at the same latch. They hang on leaves of the free tree,
  which the balance padded, and the top's views of the partition are written
  in functional mode, so neither the mend nor the top's sign-off sees these
  shift paths; only flat timing does (*Design review findings*, row 24).
* Hold-buffer area 2.19% and 7.72%; scan shift, four-state check, SLVT and
  utilization pass.

What it decided: the balance hangs those latches on their partitions' pins
(commit 33968d1). The release run is to be made again on that commit.

balance2
========

Commit 33968d1, ``make top-balance top-mend`` in the development build. The
first round moves 56 latches behind 7 buffers (one per partition that feeds
them), onto the nets on the partitions' ``core_clk`` pins; the rerouted pin
nets moved those pins by up to 4.4 ps. Rounds (SS, routed): 575.6 to 629.7 ps
(67.8 ps over all sinks), 574.1 to 638.1 ps (64.0), 583.9 to 638.1 ps (57.9),
then nothing to change; 2 buffers resized, 91 delay buffers. ``10_mend``
mended 324 hold misses and left the one of ``cfg_clk_out`` in shift; setup
WNS +15.5 ps by our timer, 57,278 cells.

``make top-clock-trees CLOCK_STAGE=10_mend``: all sinks 580.2 to 638.1 ps
(58.0 ps) at SS and 341.0 to 383.8 ps (42.7 ps) at FF; registers 54.3 and
31.4 ps; SRAM pins 30.8 ps ahead to 36.0 ps behind their registers.

Flat timing on the stage's own netlist and extraction, with the partition of
``release11`` (``figures-flat-timing``'s sessions with the ``TIMING_*``
inputs pointed at ``10_mend``)::

   func   SS    setup 14.0   hold 36.3
   func   FF    setup 280.0  hold 6.1
   shift  SS    setup 886.4  hold 36.3
   shift  FF    setup 999.2  hold 6.1
   FLAT TIMING PASS

No latch behind a partition is among the worst holds. These figures rest on
our extraction, not sign-off's; the release run gives sign-off's.

release12
=========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of e32040e (the
latch step and the documents after it), started at the session's end. The
layouts came out equal byte for byte to balance2's (``10_mend.def``).

* ``cseq_chan``: SIGNOFF PASS, 28 checks.
* ``cseq_top``: SIGNOFF OPEN, 27 passed, open only on the three "tool:" rows;
  frozen 4 of 4 against ``8_fix`` (386 cells added, 0 removed, 2,009 resized,
  124 moved); goals 5 of 5; setup +29.1 ps at SS; 57,278 placed cells.
* Own checks that finished before the session ended: scan shift through
  every chain at both levels, four-state check, ``make figures-flat-timing``
  FLAT TIMING PASS (func setup +24.7 ps SS, hold +32.8 / +5.7 ps; shift hold
  +35.1 / +5.7 ps) and ``make figures-clocks`` CLOCKS PASS (top registers and
  SRAM clock pins 58.0 ps at SS and 43.4 ps at FF, all sinks of both levels
  58.0 / 43.4 ps). The area and power figures and the top's own hold were
  still running when the session ended and are not recorded from this run
  (release12_try gave 7.72%, 10.84 / 12.80 / 11.23% and +37.4 / +5.8 ps).
* ``make release`` was not run. Release 1.2 is not declared.

release12_rebuild
=================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 5adc4bc, on a
new machine with an empty build folder. Its layouts give the same figures as
release12, and ``runs/signoff.csv`` is the record that this run wrote.

* ``cseq_chan``: SIGNOFF PASS, 28 checks (setup +107.4 ps, hold +10.5 ps).
* ``cseq_top``: SIGNOFF OPEN, 27 passed, open only on the three "tool:" rows,
  which were tried again and fail with the same figures (PHY hold
  -257.1 ps at SS, -146.7 ps at FF); frozen against ``8_fix`` with 386 cells
  added, 0 removed, 2,009 resized and 124 moved; setup +29.1 ps at SS; shift
  hold +35.1 / +5.8 ps.
* Own checks that ended: scan shift at both levels, four-state check, FLAT
  TIMING PASS, CLOCKS PASS, top hold-buffer area 7.69%, partition 2.19%, Vt
  shares. The run was stopped in the area checks to land within the session;
  idle power and the top's own hold were not run.
* ``make release`` was not run. Release 1.2 is not declared.

release12_final and release12_bars
==================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 1e595c9, on a
new machine with an empty build folder (THREADS 8, TOP_THREADS 4, sign-off
version 1.6d), then ``make release`` on the same checkout. This is release
1.2's run. It took 4,081 s for ``make signoff`` and 2,174 s for ``make
release``, which started after both sign-off runs had ended, while the last
two own checks (idle power and the top's own hold) were ending.

* ``cseq_chan``: SIGNOFF PASS, 28 checks (setup +107.4 ps, hold +10.5 ps),
  equal to ``release11``'s.
* ``cseq_top``: SIGNOFF OPEN, 27 passed, open only on the three "tool:" rows,
  which were tried again and fail with the same figures (PHY hold −257.1 ps
  at SS, −188.1 ps at TT, −146.7 ps at FF); frozen against ``8_fix`` with 386
  cells added, 0 removed, 2,009 resized, 124 moved and 3,228 nets rerouted;
  goals 5 of 5; setup +29.1 ps at SS; shift hold +35.1 / +5.8 ps; mutants 26
  of 30 and 18 of 20.
* ``runs/signoff.csv`` was written equal to the committed file.
* Own checks, all passing: scan shift through every chain at both levels, the
  four-state check, FLAT TIMING PASS (func setup +24.7 ps, hold +32.8 /
  +5.7 ps; shift hold +35.1 / +5.7 ps), CLOCKS PASS (top registers and SRAM
  clock pins 581.7 to 639.7 ps, 58.0 ps, at SS and 343.2 to 386.6 ps,
  43.4 ps, at FF; registers alone 53.0 and 31.5 ps; all sinks of both levels
  58.0 / 43.4 ps; SRAM pins 29.8 ps ahead to 33.5 ps behind their trackers'
  registers at SS), hold-buffer area 7.69% (top) and 2.19% (partition), SLVT
  share 0%, utilization 60.15%, channels 9.828 um, idle power 10.84%
  (partition), 12.86% (top's cells) and 11.24% (block), and the top's own
  hold +35.1 ps at SS and +5.8 ps at FF in both modes. Each own check but
  the four-state check also failed its spoiled input in this run; the
  four-state check has no spoiled run in ``make signoff``. ``make signoff`` failed only because the top is
  not signed off.
* ``make release`` (``release12_bars``): ``cseq_chan`` SIGNOFF PASS, 29
  checks, record check passing; ``cseq_top`` SIGNOFF FAIL on the three "tool:"
  rows alone (28 passed; frozen 4 of 4, goals 5 of 5, record 21 of 21).
* The hand-off set is that checkout's ``build/handoff`` (30 files in its
  ``MANIFEST.sha256``, which names commit 1e595c9); its two GDS files carry
  the checksums that the sign-off runs recorded for their inputs. The routed
  top's picture was drawn again from that checkout's ``10_mend.def`` (``make
  doc/images/cseq_top_routed_small.png``).

Release 1.2 is declared on these two runs.
