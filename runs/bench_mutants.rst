================================
Testbench and mutants at the top
================================

The sign-off command's bench and mutant checks were run on ``cseq_top``,
whose bench also tests the eight partitions where they stand. The mutant draw
covers the RTL of both levels.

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

Mutants
=======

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

The second run caught the illegal-NOP decoder survivor on ``u_chan4`` and the
reset-synchronizer survivor on ``u_chan6``. A check for a read that still waits
in its column queue when its bank's refresh window starts was added after it,
and the third run caught the ``u_chan3.u_seq1`` ``ref_clear`` survivor with
it.

The six survivors of the third run were read one by one. Two act only in test mode, which the
bench never enters because sign-off holds the scan inputs at 0. One keeps a
bus clock gate open longer than needed. One needs the tracker's four-entry
FIFO to be full, which activates spaced by the legal tRRD and tFAW never
cause. One reloads the tRFC copy of ``chan_pd_ctrl`` into a timer that already
holds the same count. One holds a targeted-refresh request valid after the
sequencer has taken it, which the sequencer ignores; a copy of the RTL with
that mutation passes the refresh run in the simulator. The score stands as an
open item of the sign-off configuration with these reasons.

Each mutant run takes about 18 minutes at 10 threads, most of it the
simulations of the caught mutants and the equivalence proofs of the others.
