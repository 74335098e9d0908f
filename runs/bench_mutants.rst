=======================
Testbench and mutants
=======================

The sign-off command's bench and mutant checks were run on ``cseq_top``,
whose bench also tests the eight partitions where they stand, and the mutant
check also on ``cseq_chan``. The top's draw covers the RTL of both levels, the
partition's draw its own RTL.

First bench run
===============

The first whole bench run (commit 44eb54a's parent, ``signoff run
signoff/cseq_top.toml --only lock,design,bench``) failed two of its runs::

    FAIL  bench        19 of 21 items passed, 160 s
        fail run/test=contention: BENCH FAIL: ch0: bench sent a row word to PC0 bank 0 inside its refresh idle window
        fail run/test=axi: %Error: chan_rsv_client.sv:305: Assertion failed in cseq_tb.dut.u_chan3.u_rsv0

The contention failure was the case files of the protocol model, which used
bank 0 in the first cycles after reset, inside its refresh window. They now
use banks 8 and up. The axi failure was a design fault: the column pipeline's
bound for the command after a write assumed the write could issue in its own
dispatch cycle, one cycle early. It only shows when writes are dispatched
faster than tCCD lets them issue (tCCD 3 or more), and then a granted read
landed two cycles after a write. Commit d1902cb counts the earliest issue from
the cycle after dispatch. The run also changed tCCD under traffic, which the
specification now forbids, like RL. After both fixes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        21 of 21 items passed, 167 s
    figures: bench_col_per_kcycle=8000 bench_col_latency_max=10

Mutants at the top
==================

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All (bar 85%)
     - Control (bar 70%)
   * - ``so_top_mut`` (d1902cb)
     - as above
     - 21 of 30, 70%
     - 15 of 20
   * - ``so_top_mut2`` (bench with NOP field bits, every channel reset, traffic
       after the idle window, a lone target on channel 0)
     - 21 of 21 items
     - 23 of 30, 76.7%
     - 15 of 20
   * - CI rehearsal on a clean clone (bench with the queued-read check)
     - 21 of 21 items
     - 24 of 30, 80%
     - 15 of 20
   * - ``cov_top_mut1`` (the ``order`` run, ``scan_clk`` running)
     - 22 of 22 items
     - 25 of 30, 83.3%
     - 16 of 20
   * - ``cov_top_mut2`` (the wrapped-queue read and the test-mode phase)
     - 22 of 22 items
     - 26 of 30, 86.7%
     - 18 of 20

``so_top_mut``, ``so_top_mut2`` and the CI rehearsal are record-only runs,
with no row in the run table.

The second run caught the illegal-NOP decoder survivor on ``u_chan4`` and the
reset-synchronizer survivor on ``u_chan6``. A check for a read that still waits
in its column queue when its bank's refresh window starts was added after it,
and the third run caught the ``u_chan3.u_seq1`` ``ref_clear`` survivor with
it.

The six survivors of the third run were read again. The ``resume`` survivor
of ``u_chan3`` (``clocked`` inverted, so that the tRFC copy is loaded into the
last refreshed bank's counter in every cycle) does show: it also overwrites
that bank's tRC, so an ACT, PRE and ACT to the bank right after its window, with
tRC above tRAS + tRP, breaks tRC. The ``order`` run sends exactly that, on every
channel and both PCs, and ``cov_top_mut1`` caught it::

    BENCH FAIL: PC6: ACT after 50 cycles,  tRC needs 90

The root mux survivor of ``u_chan3`` (the inverter's ``test_mode`` stuck at 0)
lets ``ch_clk`` through in test mode as well as ``scan_clk``. The ``errors``
run now ends in test mode (``test_mode`` 1, ``scan_en`` 0, which the netlist
treats as the RTL does) with every ch_clk still running, and each
``phy{i}_alert`` must move only at ``scan_clk``'s rising edges::

    BENCH FAIL: ch3: phy_alert moved 7.704 ns after scan_clk rose in test mode

The four survivors of ``cov_top_mut2`` change no output under legal inputs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - ``u_sched3.wake`` inverted
     - The flag opens the bus clock for a request that arrives while both
       channels of the bus are in power-down. A read reaches the scheduler's
       input register at least 6 cycles after its channel's PDX (tXP, the
       ACT, the order check and two registers; both PCs take the PDX from one
       word), and the bus clock runs again from ``pd_state`` 4 cycles after
       the PDX, so the flag never decides.
   * - ``u_track14``, ``fifo_pop`` stuck at 0 in the FIFO's push
     - It differs only when the four-entry FIFO is full. Activates come at
       most one per tRRD (at least 2 cycles) and each takes two SRAM cycles, so
       at most one waits.
   * - ``u_chan4.u_clk_rst.shift_enable`` with ``scan_en`` stuck at 1
     - Every clock gate of the partition is forced open whenever
       ``test_mode`` is 1. An open gate changes no output, and in functional
       mode ``test_mode`` is 0.
   * - ``u_chan0.u_pd.trr_vld_next`` with ``~gate_enable`` inverted
     - It feeds only the root gate enable. A held target opens the gate in the
       cycle it arrives, so the term that the mutant removes never acts, and
       the one it adds keeps the gate open for one more cycle.

With 26 of 30 the top meets its bar, and its row in the pending list is gone.

Two survivors of the control draw (18 of 20, bar 14) were left unanswered by
that run. They are answered under *The two control survivors* below.

A mutant run of the top takes about 18 minutes, most of it the simulations of
the caught mutants and the equivalence proofs of the others. ``so_top_mut``
took 1,083 s and ``so_top_mut2`` 1,043 s, at a thread count that was not
recorded. At 4 threads on a busy machine ``cov_top_mut1`` took 26 minutes.

The two control survivors
=========================

Both survivors of the control draw of ``cov_top_mut2`` were read against the
specification.

Mutant 96 (``chan_bank_seq.sv:419``, ``other_bank == b`` stuck at 0 in
``ref_load`` of one bank of ``u_chan0.u_seq0``) leaves that bank's tRC and
tRFC count alone at its refresh. The host keeps a bank idle to the end of its
window, which is longer than tRFC, so only an ACT that breaks the window on
purpose can see it. The ``refresh`` run now ends at REF_INT 64, where tREFI
is 1,024 cycles and REF_WIN 48 (tRFC 24, tWR 6, tRP 6 and tRTP 4 cut to fit).
It sends an ACT 8 cycles into the window of every bank of every PC, and each
ACT must issue exactly tRFC after its bank's refresh. At this interval every
bank is covered in one tREFI of 1,024 cycles instead of 3,504. On a copy of
``chan_bank_seq`` in which bank 5 of every sequencer skips the load, the bench
before this phase passed ``refresh``, ``powerdown``, ``random`` and
``workload``, and the new ``refresh`` run fails on every PC::

    CHECK FAILED: PC0: ACT after 9 cycles, tRFC needs 24

``make bench-rfc-check`` keeps that failure repeatable.

Mutant 97 (``chan_bank_seq.sv:109``, bit 1 of a constant inverted in
``less_one``, in the logic of ``u_chan3.u_seq0.xp_wait``) changes the mux
input that is taken when the value is 0, so ``less_one(0)`` gives 2. In the
count's own decrement this would stop every command of the PC for two cycles
in three once the count reached 0, which every run sees, so the mutant is the
load of tXP at PDX and acts only when tXP is 0. The specification allows tXP
from 2 to 15, so no test from the specification reaches it. The
``powerdown`` run now checks that the first command after PDX issues exactly
tXP after it, at tXP 15 and 6 on every channel, so a change of the load at a
legal value fails::

    powerdown: every channel's ACT issued exactly tXP 15 after its PDX
    powerdown: every channel's ACT issued exactly tXP 6 after its PDX

Faults found by the new runs
============================

The runs written for these survivors found two design faults, both fixed in
the RTL.

A refresh window that started while a PDE waited at the head of the row queue
hung the PC. In the directed run, channel 0 sent an ACT to PC 1 bank 2 and a
PDE 12 words later. The PDE closed bank 2 (PRE at cycle 332) and waited for
tRP and tRC, and PC 1's window of bank 1 started in the same cycle. The
refresh waited for the PDE, which was visible at its start, and the PDE
waited for every pending refresh::

    CHECK FAILED: PC1: no refresh of bank 1 in its window

Commit 859fb01 lets a refresh go ahead of a PDE at the head of the row queue,
as the interface's conflict table already required. The case is now the first
phase of the ``powerdown`` run on every channel. It fails on every odd PC with
the sequencer from before the fix and passes on the fixed one.

A REF_INT written in the middle of a bank interval shifted PC 1's windows by
one bank until core reset, because the timebase took the new value at once
and skipped or repeated PC 1's tick of that interval. Written from 219 to 64
at position 70 of an interval, PC 1 refreshed bank 15 at cycle 37 of the next
tREFI, where bank 0's window starts at 32::

    refint: PC1 REF bank 15 at tREFI cycle 37
    CHECK FAILED: PC1: no refresh of bank 0 in its window

Commit dc86410 takes a new REF_INT at the start of a bank interval, and the
specification says so. The ``refresh`` run writes REF_INT 64 before its
window breaks. It fails on every odd PC with the old timebase, and the bench
now places the first mark after the write as the specification gives it.

Bench after the new checks
==========================

Run ``bench_top3`` (commit 1898c3c, ``signoff run signoff/cseq_top.toml
--only lock,design,bench``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        22 of 22 items passed, 240 s
    figures: bench_load_start_ns=1691 bench_load_end_ns=10801 bench_col_per_kcycle=8000 bench_col_latency_max=10 bench_idle_start_ns=185 bench_idle_end_ns=4633

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``cov_top_mut2`` bench, NOP phase)
     - After (``bench_top3``)
   * - Bench items
     - 22 of 22
     - 22 of 22
   * - ``rtl_simulation_s`` (limit 40)
     - 15.8
     - 17.1
   * - Longest run
     - not recorded
     - ``refresh``, 4.5 s, 22 us simulated
   * - Bench build
     - not recorded
     - 41 s to translate, 173 s to compile at 4 jobs

The generated code of the bench had grown to one function of 369,000 lines,
because every run was inlined into one initial block, and a build of it at
-O1 was stopped after 39 minutes. Each run is now a process of its own. The
largest function is 118,000 lines, and the build takes 3.5 to 5 minutes.

Mutants after the new checks
============================

The top's mutant check was run twice with the new bench (``signoff run
signoff/cseq_top.toml --only mutants -j 4``). The RTL had changed since
``cov_top_mut2`` (gated register file and copies, the two fixes above), so
the draw moved. ``mut_top3`` ran the bench of ``bench_top3`` on the RTL before
the bus port gates, ``mut_top4`` the bench with the REF_INT 600 phase on the
RTL with them (commit 0b00a0a)::

    mut_top3  FAIL  mutants  1 of 2 items passed, 1474 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
              note: survivor 10 (all): rtl/top/top_ref_timebase.sv:27: u_timebase.position[9] stuck at 0 in 'position == 12'd0', in the logic of u_timebase.tick_pc0
    mut_top4  PASS  mutants  2 of 2 items passed, 1462 s
              10,all,caught,test=refresh,"rtl/top/top_ref_timebase.sv:27: u_timebase.position[9] stuck at 0 ..."
              97,control,caught,test=refresh,"rtl/chan/chan_bank_seq.sv:421: 'other_bank == 4'(b)' stuck at 0, in the logic of u_chan0.u_seq0.ref_load"

The tRFC-load survivor is caught by the window breaks of the ``refresh`` run in
both runs. ``mut_top3`` fell one short of the bar on a new survivor in the
timebase. Its bit 9 of the position only matters once REF_INT exceeds 511,
and no run had used more than 230. The ``refresh`` run now ends with REF_INT
600 (legal range 64 to 4095), which ``mut_top4`` shows catching it.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All (bar 85%)
     - Control (bar 70%)
   * - ``cov_top_mut2`` (64a37a9)
     - 22 of 22 items
     - 26 of 30, 86.7%
     - 18 of 20
   * - ``mut_top3`` (1898c3c)
     - ``bench_top3``
     - 25 of 30, 83.3%
     - 19 of 20
   * - ``mut_top4`` (f7ccc3e, RTL of 0b00a0a)
     - ``bench_top4``
     - 26 of 30, 86.7%
     - 18 of 20

The four survivors of the whole draw in ``mut_top4`` are the four of
``cov_top_mut2`` that change no output under legal inputs (``u_sched3.wake``,
``u_track14`` FIFO push, ``u_chan4`` shift enable and ``u_chan0``
``trr_vld_next``), read above. The control draw's two survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - 93, ``u_clk_rst.port_enable`` stuck at 1
     - The bus port registers' gate stays open, as the registers' clock was
       before 0b00a0a. An open gate changes no output.
   * - 98, bit 1 of the zero result of ``less_one`` in ``u_chan3.u_seq0``'s
       ``xp_wait``
     - The tXP survivor above. It acts only at tXP 0, outside the legal 2 to
       15.

``mut_top3`` had two other survivors on clock-gate enables from the gated
register file (``track_idle`` of ``u_track`` and ``pd_state[6]`` in
``bus_on``), which moved out of the draw with 0b00a0a and were not read
further. The partition's check was run after these, below.

Mutants at the partition
========================

The partition's own draw (``signoff run signoff/cseq_chan.toml --only
mutants``) takes its 30 and 20 mutants from the partition's RTL alone. The
first draw fell short of the bar. The bench had no column command right behind
the ACT of its bank, no row command that waits for tRC, no column command to
every open bank after a loss and no read waiting in a wrapped column queue
while a PRE to its bank arrives. The ``order`` run now sends all of these on
every channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All (bar 85%)
     - Control (bar 70%)
   * - ``cov_chan_mut1`` (16c3bcb)
     - ten runs
     - 23 of 30, 76.7%
     - 18 of 20
   * - ``cov_chan_mut2``
     - ``order`` run, ``scan_clk`` running
     - 27 of 30, 90%
     - 19 of 20
   * - ``cov_chan_mut3``
     - plus the wrapped-queue read and the test-mode phase
     - 28 of 30, 93.3%
     - 19 of 20
   * - ``mut_chan4`` (efb93cb)
     - the checks of ``bench_top4``
     - 28 of 30, 93.3%
     - 19 of 20

The seven survivors of the first draw and what became of them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Now
   * - ``u_clk_rst.u_ch_mux``, ``test_mode`` inverted at the AO22's test input
     - The channel's root takes ``scan_clk`` in functional mode too
     - Caught, since ``scan_clk`` runs in every run
   * - ``u_seq1``, bit 1 of column entry 1's stamp stuck at 0 in the order
       compare
     - A column command written with the ACT of its bank passes it and finds
       the bank closed
     - Caught by the ACT and column pairs of the ``order`` run
   * - ``u_seq0``, bit 4 of bank 15's tRC and tRFC counter stuck at 0
     - tRC ends 16 cycles early
     - Caught by ACT, PRE, ACT with tRC 90
   * - ``u_seq0``, bank 8 never marked lost
     - A column command after a parity error reaches an open bank 8
     - Caught by the loss phase of the ``order`` run
   * - ``u_col_queue0``, slot 4 hidden from the order check while the queue
       has wrapped
     - A PRE passes an older read to its bank that waits in slot 4
     - Caught by the PRE behind a read in each slot of a wrapped queue
   * - ``u_rsv1``, ``ccd_wait`` reset to 2 instead of 0
     - tCCD is held for two cycles after core reset
     - Survives: the queues' read sides stay empty for 4 cycles after a
       reset, so no column command can issue while the count runs down
   * - ``u_clk_rst.shift_enable`` with ``scan_en`` inverted
     - Every clock gate of the partition is forced open when ``test_mode`` is
       1 and ``scan_en`` 0, and left to its enable in shift
     - Survives: an open gate changes no output of the RTL, which has no
       chains to show a gate left closed in shift, and in functional mode
       ``test_mode`` is 0

Of the control draw (19 of 20, bar 14), the tRAS counter survivor of
``u_seq1`` is caught by the same row timers. The tRRD counter of ``u_seq1``
with a constant of its count-down inverted survives; every run passes with
it, and it was not read further.

With the new checks the partition's bench check (``bench_chan3``, ``signoff run
signoff/cseq_chan.toml --only lock,design,bench``) passed 15 of 15 items with
``rtl_simulation_s`` 21.1, and ``mut_chan4`` took 493 s at 4 threads. Its
three survivors are the ones above: ``ccd_wait`` of ``u_rsv1`` reset to 2,
the shift enable with ``scan_en`` inverted, and the tRRD count-down constant
of ``u_seq1``::

    PASS  mutants      2 of 2 items passed, 493 s
            note: survivor 0 (all): rtl/chan/chan_rsv_client.sv:214: bit 1 of a constant inverted in 'if (rst) begin', in the logic of u_rsv1.ccd_wait
            note: survivor 11 (all): rtl/chan/chan_clk_rst.sv:22: u_clk_rst.scan_en inverted in 'test_mode & scan_en', in the logic of u_clk_rst.shift_enable
            note: survivor 93 (control): rtl/chan/chan_bank_seq.sv:109: bit 3 of a constant inverted in '(value == 8'd0) ? 8'd0 : value - 8'd1', in the logic of u_seq1.rrd_wait

NOP words at a full queue of PC 0
=================================

Random-start runs of the netlists found a fault that the bench had missed. A
NOP word decodes to PC 0, and the full-queue term of both drop conditions in
``chan_phy_in`` did not exclude it. While PC 0's row or column queue was full,
a NOP raised ``phy_alert``, was counted as a drop and set PC 0's loss flag,
after which PC 0 discarded its next commands. Commit 861d5c2 added the NOP
term. The bench had filled only PC 1's queues in its overflow checks, so no
NOP ever met a full queue of PC 0.

The ``errors`` run now fills PC 0's queues on every channel, with tRAS 63 and
tRC 127 and the queue depth learned from PC 1's overflow. The row queue holds
a PRE that waits out tRAS behind PREs to a closed bank. About twenty all-zero
words follow, and four with a NOP row and a read or write to an open bank of
PC 0. The column queue holds a read that waits for its bank's ACT, itself
held by tRC, behind writes to the same bank, followed by all-zero words and
two with a NOP column and an ACT or PRE of PC 0. Each phase ends with one
real word into the full queue, which must be the only drop of the phase on
its channel, and this shows the queue was still full. Last, an ACT, a read, a
write and a PRE to a fresh bank of PC 0 must issue in host order. The event
counters of every channel are read after each phase.

The run was built in Verilator on a copy of the RTL with commit 861d5c2
reverted::

    [1465789] CHECK FAILED: ch0: phy_alert 1, expected 0 (row 0000000000 par 0 reason 0, col 00000000 par 0 reason 0)
    errors: 1240 checks failed
    BENCH FAIL: ch0: phy_alert 1, expected 0 (row 0000000000 par 0 reason 0, col 00000000 par 0 reason 0)

``make bench-nop-check`` repeats this in the four-state simulator and
requires the failure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL with 861d5c2 reverted
     - RTL
   * - ``errors``, Verilator
     - fail, 1,240 checks, every channel
     - pass, 0.6 s (0.5 s before)
   * - ``errors``, without the row term only (four-state simulator)
     - fail, 424 checks
     - pass
   * - ``errors``, without the column term only (four-state simulator)
     - fail, 832 checks
     - pass
   * - Top bench check (``--only bench``)
     - not run
     - 22 of 22 items, ``rtl_simulation_s`` 15.8 (15.5 before)
   * - Partition bench check (``--only bench``)
     - not run
     - 15 of 15 items, ``rtl_simulation_s`` 16.2

The netlist runs, coverage and the mutant draw were not repeated with the
new phase. Both queues of PC 0 full at once is not sent.

Final bench on the sign-off netlists
====================================

Run ``top_bench_final`` (commit d07193e) repeated the command's bench,
coverage and gate-level checks with the final bench, the one of
``bench_top4``, on the RTL and the sign-off netlists of ``top_signoff2``. The
whole sign-off of ``top_signoff2`` had run its mutant check on the bench
before the REF_INT 600 phase (25 of 30)::

    PASS  coverage     6 of 6 items passed, 472 s
    PASS  bench        22 of 22 items passed, 478 s
    PASS  gatesim      22 of 22 items passed, 514 s
    figures: bench_load_start_ns=1691 bench_load_end_ns=10801 bench_col_per_kcycle=8000 bench_col_latency_max=10 bench_idle_start_ns=185 bench_idle_end_ns=4633

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_bench_final``
   * - Bench
     - 22 of 22 items, ``rtl_simulation_s`` 20.7
   * - Coverage
     - lines 99.83%, branches 99.78%
   * - Gate-level simulation
     - 22 of 22 items
   * - Mutants
     - not run again. The final bench's mutant run is ``mut_top4``, 26 of 30
       (bar 85%) and 18 of 20 control, on the same bench and RTL
