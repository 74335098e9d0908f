==========================
Coverage at both levels
==========================

We ran the sign-off command's coverage check on both levels with the ten-run
bench of commit 16c3bcb (``signoff run signoff/cseq_top.toml --only coverage``
and the same on ``signoff/cseq_chan.toml``, whose bench instance is
``dut.u_chan0``). Both passed at once, well above the bar of 90%. A module's
instances count as one, so the top's figure covers the partition's RTL as
exercised on all eight channels.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Not reached
   * - ``cseq_top``
     - ten runs, 16c3bcb
     - 99.82% (1134 of 1136)
     - 99.12% (451 of 455)
     - 4 branches
   * - ``cseq_chan``
     - ten runs, 16c3bcb
     - 100% (640 of 640)
     - 99.26% (270 of 272)
     - 2 branches
   * - ``cseq_top``
     - eleven runs, with exclusions
     - 99.83% (1142 of 1144)
     - 99.78% (452 of 453)
     - 1 branch
   * - ``cseq_chan``
     - eleven runs, with exclusions
     - 100% (644 of 644)
     - 100% (270 of 270)
     - none

The uncovered list of the first run held four branches::

    rtl/chan/chan_pd_ctrl.sv:165     cond_then  rfc_left[p] <= (trfc < 8'd2) ? 8'd0 : trfc - 8'd2;
    rtl/chan/chan_rsv_client.sv:191  cond_then  chain <= chain_after_write[7] ? 7'd127 : chain_after_write[6:0];
    rtl/top/top_act_track.sv:154     cond_then  next_count = (count == 16'hffff) ? count : count + 16'd1;
    rtl/top/top_cfg_regs.sv:236      if         end else if (sum[16]) begin

No legal input reaches the first three, so each is excluded in both sign-off
configurations with its reason (the top's through
``scripts/top/signoff_config.py``):

* The tRFC copy of ``chan_pd_ctrl`` guards against a tRFC below 2, and the
  legal range of tRFC starts at 8.
* The column pipeline clamps its bound for the command after a write at 127.
  That bound is at most tRCD (63) plus tCCD (7) for each of the 8 pipeline
  entries, so the sum never reaches 128.
* The tracker holds a count of 65535 instead of incrementing it. The tracker
  compares with the threshold less one, which is at most 65535, so a count of
  65535 has always reached it and is either sent or held.

The fourth is the saturation of the top's 16-bit event counters. It is
reachable, but one counter needs 65,535 events, which is 65,535 ch_clk cycles
of parity errors on one channel (73 us of simulated time, about 20 s of the
bench). All runs together must stay under 40 s, and each mutant repeats them,
so we leave it unreached. Counter saturation stays in the test plan's list of
what is not checked.

The eleventh run (``order``) and the test-mode phase of the ``errors`` run
were written for surviving mutants (run record *Testbench and mutants*). They
reach no new line, since every line was already reached, but more of what was
reached is now checked. The counts of the first rows include no exclusions,
those of the last rows leave the excluded points out.

Coverage now runs in CI at the top, in the same sign-off call as the mutants,
so most of its time overlaps theirs. At 4 threads on a busy machine the top's
call (lock, design, bench, coverage, mutants) took 25 min 12 s, of which the
mutant check alone ran 1,508 s with the bench (378 s) and coverage (400 s)
beside it, and the partition's call (lock, design, bench) took 2 min 59 s. The partition's coverage is not in CI. Its
modules count once at the top, so the top's figure already judges them.
