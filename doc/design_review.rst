=======================
Design review findings
=======================

The plan was reviewed before any design work by reviewers who had no part in
it, each working concrete cases through it. A second reading of the plan added
four more cases. Each row gives the failing case, its severity, the change that
answers it, and the test or run that covers it. Test names are the testbench's
runs (``+test=NAME``) as listed in *Kythnos-CSEQ testbench*. Other names, such
as ``idle_power2``, are rows of the project's run table. A row without a
passing cover is listed as an open item of the project.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - RD B5 then PRE B5 at tRTP. The read waits three cycles for its return
       slot and the row queue has no such stage, so PRE reaches the slot first
       and the read meets a closed bank.
     - Serious
     - The order between the two queues is kept per bank, and tRTP is a bank
       timer.
     - ``random`` and ``contention`` (core-die model checks per-bank order and
       tRTP on every slot)
   * - 2
     - Refresh stops in power-down: the ticks and the refresh debt sit behind
       the root gate, so an idle channel loses about 410 ticks per PC in
       100 us.
     - Serious
     - The timebase and ``chan_pd_ctrl`` are never gated. The partition opens
       its gate for each window.
     - ``powerdown`` (refreshes in every window of a long power-down)
   * - 3
     - A per-bank refresh blocks an in-order queue for tRP + tRFC, and eight
       entries fill in 16 cycles, so error-free traffic drops words.
     - Serious
     - A published per-bank schedule that the host keeps idle. Targeted
       refreshes wait for the bank's window.
     - ``workload`` and ``random`` (no drops with refresh running)
   * - 4
     - The stated load equals the bus capacity, so a lost return slot is never
       recovered and a random half-read mix has an unbounded backlog.
     - Serious
     - No capacity can be added. The scheduler is work-conserving and fair,
       and the specification states the envelope and why the workload settles.
     - ``workload`` (rate), ``random`` (inside the envelope, drop count 0)
   * - 5
     - With spacing "tCCD times the writes between", back-to-back reads got
       spacing 0, and R, W, R gave the second read the write's cycle.
     - Serious
     - ``space`` is tCCD for every column command from the previous read up to
       this one.
     - ``contention``, and ``make model`` (run ``model2``)
   * - 6
     - Absolute issue cycles drift: after 13 cycles in power-down a
       partition's reads issue 13 cycles late, into another PC's return slot.
     - Serious
     - Grants carry a delay relative to the grant register. One core reset
       synchronizer serves both levels.
     - ``idle`` (random reads on every bus after 4,000 cycles down),
       ``powerdown`` (first command exactly tXP after PDX), ``resets``
   * - 7
     - ``cfg_rst_n`` alone reloads RL and the timers under traffic.
     - Serious
     - Registers and their copies sit in core_clk and change only by AXI
       writes. ``cfg_rst_n`` resets the AXI slave alone.
     - ``resets`` (cfg reset mid-traffic, core-die model sees no change)
   * - 8
     - The tracker reads SRAM words that the sweep has not cleared, so an
       activate soon after reset reads X or a stale count.
     - Serious
     - An index at or past the sweep pointer reads as 0.
     - ``refresh`` (ACTs before and after the sweep), four-state check (run
       ``xcheck2``)
   * - 9
     - Words during core reset vanish without ``phy_alert``, and event pulses
       are lost across clocks.
     - Serious
     - The partition refuses and counts words while its core side is in reset.
       Events cross as Gray counts.
     - ``resets``, ``errors`` (counters exact)
   * - 10
     - Alternating 55 um bumps put each rail's bumps 78 um apart, so the top's
       2% share of the drop reads 2.4 to 5.1%.
     - Serious
     - Each rail on a 40 um grid, the two offset by 20 um, fed across each
       pad. A drop analysis runs at floorplan.
     - Floorplan drop estimate (``make top-ir`` at commit f449fac, not a row
       of the run table), sign-off ``ir`` in ``top_signoff2`` (0.77%)
   * - 11
     - Hold delay for cfg_clk to core_clk bits (about 106 ps each at FF) and
       672 SRAM inputs spend the top's 10% hold-buffer budget before its ports.
     - Moderate
     - Only the AXI slave is in cfg_clk. SRAM clock pins hang on the register
       tree. HB cells are allowed.
     - ``idle_power2`` (hold buffers 7.48% of the top's cell area, against
       10%)

The review also proposed letting a write pass a read that waits for its return
slot. It was not taken: the return selects name only the PC, and a write that
passed an older read to the same bank would change the data read.

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The host can't find the refresh windows. They are counted in core_clk,
       and at 50 ppm the host's count is off by a whole window after 4.4 ms,
       so it reads a bank that the sequencer has just precharged.
     - Serious
     - ``phy{i}_ref_mark`` marks every tREFI in ch_clk, and the host's idle
       window is widened by the crossing and queue delay.
     - ``refresh`` (ch_clk slower than core_clk, host follows the mark)
   * - 13
     - An ACT lost to a parity error deadlocks its PC: the RD behind it waits
       for an open row, and the resent ACT is younger than the RD and may not
       pass it.
     - Serious
     - A dropped word sets a loss flag carried in queue order. Banks become
       lost, and column commands to them are discarded and counted until PRE
       and ACT recover them.
     - ``errors`` (parity on an ACT, then recovery)
   * - 14
     - Clearing the activation table every tREFI caps any row at about 86
       counts, so a threshold of 1,000 is never reached.
     - Serious
     - The table is cleared every TRK_CLEAR tREFI (8,192 by default), and the
       threshold bound covers activates split across a clear.
     - ``refresh`` (counts accumulate across tREFI boundaries)
   * - 15
     - Refresh wake-ups either keep the partition clocked 82% of the time in
       power-down, or freeze the refreshed bank's timers so an ACT after exit
       waits another window.
     - Serious
     - The gate closes after REF. ``chan_pd_ctrl`` keeps an ungated copy of
       tRFC per PC and reloads the bank's ACT timer at each wake-up.
     - ``powerdown`` (exit right after a refresh, ACT at tRFC),
       ``idle_power2`` (partition 10.86%)

Review of the register-file gates
=================================

The first layout left about 2,400 of the top's registers on the free core_clk
in power-down (the register file with its event counters, and the configuration
copies), and the top's own cells drew 33.8% of their full load there (run
``top_idle_groups1``). The register file and the copies were then put behind
two clock gates of ``top_clk_rst``. A reviewer who had no part in the change
got the specification and the change, and worked these cases through the RTL
cycle by cycle: refresh in power-down, wake-up after a write made while every
channel was down, each reset alone in power-down (a one-cycle ``core_rst``
pulse, a long one and the first reset from unknown state, ``cfg_rst_n`` alone,
one ``ch_rst_n`` alone with its counts jumping), event counts that move every
cycle or once, a clear in the cycle of a step, saturation, and scan. The
reviewer also ran the old and the new RTL side by side, cycle by cycle, under
every run of the testbench and under random stimulus at module level, with no
difference in any port or register. No fault was found. Those side-by-side
simulations ran outside the repository and are not rows of the run table. The
testbench ran on the new RTL in run ``bench_top4``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - With every channel down, the register file and the copies of the
       configuration are clocked every cycle though nothing changes them, and
       the top's own cells draw 33.8% of their full load against 15%.
     - Moderate
     - The configuration registers and the event counters run on a clock
       gated by reset, a write, a port count that differs from the last one
       taken, or a step not yet added. The copies run on a clock gated for the
       two edges after a write or a reset. Each register keeps the value it
       had on the free clock.
     - Every run of the testbench, unchanged (``bench_top4``).
       ``idle_power2`` (12.71%)
   * - 17
     - The register gate's enable is a 160-bit compare into a gate that sits
       early in the tree, so its setup at SS is shorter than a full cycle.
     - Minor
     - None needed in the RTL: the gate's setup is a timing check of sign-off
       at SS.
     - ``top_signoff2`` (slack check, clock-gating setup included)
   * - 18
     - With both channels of a pair in power-down, the scheduler's and the
       trackers' 660 port registers stay on the free core_clk, so that no
       request or activate is lost, and with the trunk that reaches them they
       keep the top's own cells far above 15%.
     - Moderate
     - Each bus's port registers run on a gate that stops only while both
       channels are down and no activate or request is at a port or in a
       port register. A second review ran the old and new RTL side by side
       under every bench run, pair exits one cycle apart, resets in
       power-down and random starts, with no difference at any port or read
       register (the scheduler's ``in_spaced`` may hold an unread stale sum).
     - Every run of the testbench, unchanged (``bench_top4``).
       ``idle_power2`` (12.71%)
   * - 19
     - The partitions' ``act*_vld`` and ``rsv_req*_vld`` now also end at the
       port gates' enables, clocked ahead of the tree, so the even 555 ps
       split of the partition's budget does not hold for them.
     - Moderate
     - The specification names the path. The top's sign-off times it whole
       as clock-gating setup at SS.
     - ``top_signoff2`` (slack check, clock-gating setup included)
   * - 20
     - No bench run opens a port gate by a raw valid: a copy of the RTL
       without the ``act_vld`` term in the enable passes the bench, while
       side-by-side simulation shows lost activates.
     - Minor
     - None needed in the RTL. The ``powerdown`` run now has one channel of
       each pair leave power-down while the other stays down, with one PC a
       cycle or two ahead of the other and an ACT right behind each PDX at
       tXP 2. At threshold 2 every such ACT must raise its target.
     - ``powerdown`` (exits at tXP 2, one PC exactly one cycle ahead in at
       least one exit of each channel). ``make bench-port-gate-check``
       requires the run to pass on the RTL and to fail on a copy without the
       ``act_vld`` term, where the ACT of the PC ahead is lost at 20 of the
       28 exits. The same holds for a read request: in the ``forced`` run a
       row pointer synchronizer held one cycle puts one PC's PDX 3 cycles
       behind the other's while that PC's read reaches its port, and
       ``make bench-read-gate-check`` requires that run to fail on a copy
       without the ``rsv_req_vld`` term, where the read never reaches its
       slot.

Review of the later changes
===========================

Four later changes got the same review, by a reviewer who had no part in them:
a refresh that goes ahead of a PDE at the head of the row queue, a new REF_INT
taken at the start of a bank interval, the chain order with its lockup latches
and the scan ports' functional false paths, and the early core_clk edge of the
divider and of the latches that leave cfg_clk's tree. The reviewer worked each
through the RTL, the flow and the runs, cycle by cycle where it is logic, and
ran the failing cases on the whole top RTL with the project's bench. No fault
was found in the early edge, whose cfg_clk to core_clk paths meet setup both
ways at SS with the clock figures of ``clocks2``. The REF_INT change passed
writes mid-interval, twice in an interval, in power-down and at reset, with
PC 0 and PC 1 kept one window each per interval.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A PDE waits at the head of a PC's row queue while it closes an open
       bank, and a column word to bank *k* follows it (a host error). When
       bank *k*'s window opens, the refresh waits for the column word, the
       column word waits behind the older PDE, and the PDE waits for the
       refresh. The PC never refreshes again and its channel never enters
       power-down.
     - Moderate
     - Open in release 1.0 and fixed in release 1.1 (the first patch in
       ``eco/``). The refresh waits only for column words to its bank that no
       older row word holds, and for one cycle after a row word is discarded.
       A column word behind a PDE is then discarded as a protocol error once
       the PDE has issued. Release 1.1 lays the fixed partition out again
       inside release 1.0's floorplan and keeps release 1.0's top (run
       ``release11``).
     - ``powerdown`` (a read behind its PDE on each channel), added with the
       fix and passing in CI (``ci_eco1``) and in the sign-off benches of
       ``release11``. It fails on the RTL of release 1.0 (no refresh of bank 3
       in its window, and no channel enters power-down).
   * - 22
     - Bank *k* is open when its refresh window starts, and the host breaks
       the window with ACT *k* and RD *k* in consecutive cycles. The ACT waits
       for the refresh, the RD waits behind the ACT, and the refresh waits for
       the RD. The PC hangs, with no refresh of any later bank. The fault is
       older than the change under review and has the same cause as row 21.
     - Moderate
     - As row 21. The ACT then issues tRFC after the refresh and the RD
       after the ACT, as the interface's conflict table states.
     - ``refresh`` (ACT and RD in the broken window of an open bank), added
       with the fix and passing in CI (``ci_eco1``) and in the sign-off
       benches of ``release11``. It fails on the RTL of release 1.0 (no
       refresh of bank 4 in its window).
   * - 23
     - REF_INT 64 and REF_WIN 48 are rewritten to 219 and 180 in one write
       early in a bank interval. REF_WIN reaches the partitions within a few
       cycles while REF_INT waits for the next window start of PC 0, so PC 1's
       lateness counter is reloaded before it runs out and a late refresh of
       that bank is not counted. The specification did not say how close to a
       window start a new REF_INT may be written.
     - Minor
     - The specification and the interface state the rule: a REF_INT held 3
       cycles before a window start of PC 0 takes effect there, and REF_WIN,
       applied at once, must also fit the running interval, so a host raises
       REF_INT first and REF_WIN after the next window start of PC 0. No RTL
       change.
     - ``refresh`` (a refresh held past its window at REF_WIN 180 and 48),
       added after release 1.0 and carried by release 1.1's first patch (``ci_eco1``). It fails on a copy that takes REF_WIN late or
       never counts a late refresh.
   * - 24
     - The floorplan document said each lockup latch behind a partition is
       clocked from that partition's core_clk pin, ahead of its registers. The
       tree builder balances these 64 latches as top registers (up to 685 ps
       against 607 to 627 ps at the partitions), and in shift the partitions
       take scan_clk through their own pins, so hold on these links rests on
       hold repair.
     - Minor
     - The floorplan document now says so. In release 1.2 the clock balance
       padded the free-tree leaves of these latches, and flat timing of the
       first balanced top failed shift hold at them (-23.6 ps at FF at
       ``scan_lockup_6_57``). The balance stage now hangs each latch that takes
       a partition's scan output on that partition's core_clk pin net, behind
       one buffer per partition (56 latches, 7 buffers), ahead of the
       partition's registers in both modes.
     - Flat timing of ``release1`` (shift hold at every latch +41.9 ps at SS
       and +13.4 ps at FF, functional hold +18.9 and +6.2 ps); of the balanced
       top before the fix (run ``release12_try``, -23.6 ps) and after it
       (run ``balance2``, our extraction: shift hold +36.3 / +6.1 ps, no latch
       behind a partition among the worst; release run ``release12_final``,
       sign-off's extraction: shift hold +35.1 / +5.7 ps)

Faults found in release 1.3
===========================

Release 1.3 was found to have the faults below, seen in simulation of the whole
top or of the partition alone, or, for rows 27, 28 and 33, read from the RTL
and the constraints. Each is mended in the RTL or the constraints, and both
levels are laid out again from the mended sources. Each row's cover fails on
release 1.3's RTL and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The order between the row and the column queue came from 9-bit stamps
       compared modulo 512, which is exact only while no word waits 256 stamp
       cycles. A row word can wait far longer (slow PRE and ACT at tRAS and
       tRP 63, or row words held by a column stream, row 29), so a read
       passed an older PRE and ACT of its bank, and a loss barrier and a row
       head each waited for the other and hung the PC.
     - Serious
     - Each word records the other queue's write pointer at the edge that
       writes it, and each entry keeps a flag for "every older word of the
       other queue has left", so the order is exact whatever the wait. The
       same relation serves the loss barrier and the refresh's bank mask.
     - ``sequencer`` steps ``slow_row`` (the read passes an older row
       command) and ``long_stream`` (no refresh in its window)
   * - 26
     - A host ACT that reaches the row head while its bank's late refresh is
       pending and the bank still open was discarded as a protocol error,
       and the read behind it with it.
     - Serious
     - A discard waits for what the matching issue waits for: the ACT to an
       open bank waits for the refresh's hold on the bank and for column
       commands of the bank in the pipeline.
     - ``sequencer`` step ``late_refresh``
   * - 27
     - At power-up the AXI slave's request flops keep their power-up values
       through core reset, since cfg_clk has no edge then, and the register
       file took that request at the first edge after core reset: a register
       write with no AXI transfer.
     - Serious
     - The register file ignores the slave's request at the first core edge
       after core reset, the edge at which the slave takes its own reset.
     - ``make bench-powerup`` (the ``axi`` run with the slave's request flops
       set at time 0; every register reads its reset value after core reset)
   * - 28
     - Reset synchronizer outputs, asserted asynchronously, fanned out as
       synchronous resets to many flops (the channel reset in both clocks,
       the configuration reset), so one core edge could reset some of them
       and not others.
     - Serious
     - Each such output is registered once in the receiving clock before it
       fans out. The configuration reset's register runs on core_clk, from
       which cfg_clk is divided, because cfg_clk stops during core reset.
     - ``make reset-use-check`` (every synchronizer output drives only
       asynchronous reset pins or one register)
   * - 29
     - Row words never issued while column words arrived one every two
       cycles: the row head was held in every cycle in which a column word
       arrived, and lost the slot to the column command in the others.
     - Moderate
     - With the exact order of row 25 the holds for a word arriving in the
       other queue are gone. A word waits only for older words that conflict
       with it.
     - ``sequencer`` step ``among_writes`` (every row word reaches the slot
       within its bound and none is dropped)
   * - 30
     - A targeted refresh request that reached the sequencer in the cycle in
       which its bank's REF issued was lost.
     - Moderate
     - The target is kept for the bank's next window.
     - ``forced`` step ``target_at_ref`` (``make bench-forced``)
   * - 31
     - No ``phy_ref_mark`` for the first tREFI after a core reset, because the
       mark's reset outlasted core reset and won over the first tick. A reset
       that ends with core reset still gave a mark of two ch_clk cycles after
       a ``core_rst_n`` pulse across one core_clk edge, since the toggle's
       fall then left its synchronizer at the edge at which the core reset's
       did.
     - Moderate
     - Core reset clears the mark's toggle in its first cycle, and the PHY
       side compares the toggle with 0 while it sees the core reset. The
       clearing is then no mark for any reset of two or more core cycles,
       which every pulse gives, with one cycle of late resolution on either
       synchronizer.
     - ``resets`` steps ``first_mark_after_core_reset`` and the short core
       resets (pulses that meet no edge and one to five edges)
   * - 32
     - After a core reset the event counters showed counts from before it:
       the baselines meant for a channel reset were zeroed in the hold after
       a core reset, and the next cycle added the whole ch_clk count.
     - Moderate
     - Only a channel reset and its hold zero the baselines. In a core reset
       and its hold they follow the counts.
     - ``resets`` step ``counters_after_core_reset``
   * - 33
     - The sequencer held a column word for one cycle of row-pointer arrival,
       while a row pointer bit on a long path and a metastable first stage
       can arrive two cycles after the column pointer of the same PC. The
       queue crossing's constraint gave a false reason for the data crossing.
     - Moderate
     - The order of row 25 waits until the other queue's synchronized pointer
       has reached the recorded one, so it does not depend on when each
       pointer crosses. The constraint's reason now says that an entry is
       read only through the pointer's two synchronizer stages.
     - ``forced`` step ``pointer_skew`` (a row pointer held one and two
       cycles in its synchronizer)

Faults found in the layout flow of release 1.4
==============================================

Laying release 1.4 out from the sources showed six faults of the top's flow
and one of the partition's. Each fix is in the flow's scripts, and each was
judged by sign-off and the own checks on the layouts it made (run record
*Release 1.4 repairs: the first layouts and sign-off*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The top's hold was repaired at the tree stage, at global route and
       on the routed layout, each time before the core_clk balance moves
       whole subtrees, and on estimates that put the trees up to twice
       their routed delay at FF. The hold-buffer area reached 11.19% of the
       cell area against the limit of 10%.
     - Serious
     - Hold is repaired once, in the ECO after the balance, at a 12 ps
       margin on extracted wires.
     - ``make figures-hold-area`` (6.38%), ``make top-own-hold``
   * - 35
     - The top's ECO, spare and finishing stages extracted the routed
       layout but the timer never took the result up, so they counted,
       repaired and reported with every wire at zero. A scan link that
       sign-off read at -12.8 ps of hold read +19.2 ps there.
     - Serious
     - Each extraction is written and read back before the timer is used
       (``flow/common/extract_timing.tcl``).
     - Sign-off's slack check and ``make top-own-hold`` on the layouts
   * - 36
     - The top's clock balance padded SRAM clock pins in the round in which
       it also moved the registers' trees, so pins came out up to 35 ps
       behind their registers once those trees were routed, and the
       clock check failed at 89.4 ps against 80 ps.
     - Moderate
     - SRAM pins are padded once the trees stop moving, and up to the
       window's floor.
     - ``make figures-clocks`` (76.2 ps)
   * - 37
     - The partition's ECO stage had the fault of row 35 and timed the
       functional mode only, in which the crossings between ch_clk and
       core_clk are untimed. Shift mode clocks both from scan_clk, and there
       the event-count synchronizer's first stage met hold by +7.3 ps at FF
       against release 1.3's +10.5 ps.
     - Moderate
     - The stage reads its extraction back, times both modes at SS and FF
       and repairs hold up to its 12 ps margin, and the spare stage counts
       its misses the same way.
     - Sign-off's slack check on the partition (+14.3 ps of hold, run ``rel17``)
   * - 38
     - The top's ECO stage repaired setup only where it missed before it
       started. Its slew and load repair put buffers on nets into and over
       the partitions that cost a path in ``u_sched1`` 5.3 ps of setup once
       routed, and the stage stopped on its new misses. With no margin, the
       slew repair and the clock balance also spent what the routed repair
       had gained (+17.9 ps between flops in sign-off).
     - Minor
     - Both ECO stages repair setup to 25 ps wherever the worst path is
       under it, and once more after routing where a path misses.
     - The stage's check on grown misses, sign-off's slack check
       (+40.2 ps between flops, run ``rel17``)
   * - 39
     - The top's clock balance could pad the SRAM clock pins in its last
       round. A pad takes the pin's wire off its leaf net, so the registers
       on that net moved once routed and no round was left to balance them:
       registers up to 696.3 ps against a window ending at 649.4 ps. A pin
       padded toward registers beyond the window was left 49 ps behind them
       once they came in (``u_track3``, 77.7 ps over the top's sinks).
     - Moderate
     - The balance runs up to six rounds and stops at the first that
       changes nothing, and pads an SRAM pin no further than the window's
       centre.
     - ``make figures-clocks`` (70.6 ps, run ``rel17``)
   * - 40
     - The top's placement, routing and first ECO read the partition's views
       but did not list them among their inputs. A new partition whose views
       changed while the top's floorplan database came out equal left the
       top's old placement in use in a working build folder, so development
       builds differed from a clean checkout.
     - Minor
     - Every stage of the top from placement on lists the partition's LEF,
       Liberty views and clock latency.
     - A clean checkout (run ``rel16``) and the development build after the
       fix (``r17``) placed alike.

Figures of release 1.4 thinner than release 1.3's
=================================================

Release 1.4 met every limit, but four of its own figures came out thinner than
release 1.3's. Each had a cause in the flow, and each fix is in the flow's
scripts (run record *Release 1.5: the thin figures of release 1.4*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - The top's clock balance aimed at 616.4 ps, the partitions' mean in
       release 1.1's flat timing, with a 66 ps window. The tree that release
       1.4's top built put the partitions' registers up to 30 ps later, and
       the top's registers at the window's floor then set the spread across
       levels. Its latest registers sat behind the tree builder's delay
       buffers, 5 ps beyond the window, where no resize reached them. The
       top's sinks spread over 70.6 ps at SS and 51.3 ps at FF, against
       release 1.3's 58.0 and 43.4 ps.
     - Minor
     - The window is 40 ps wide and placed against the partitions' registers
       in the current tree (target 629.2 ps). A delay buffer ahead of a late
       subtree is taken out where the subtree stays above the floor without
       it, and the balance runs up to ten rounds.
     - ``make figures-clocks`` (49.4 ps at SS and 41.2 ps at FF over both
       levels' sinks, run ``rel18``)
   * - 42
     - No stage balanced cfg_clk after the tree builder, whose seven leaves
       differ by their wires and loads. cfg_clk's skew was 9.3 ps against
       release 1.3's 3.8 ps.
     - Minor
     - The balance sizes cfg_clk's leaf buffers, alone or in pairs, to
       narrow the spread over all its registers.
     - ``make figures-clocks`` (3.3 ps, run ``rel18``)
   * - 43
     - The partition's hold repair could use only ``BUFx2`` and ``BUFx4``,
       since the rule against the thinnest drives barred the kit's delay
       cells, and the ECO's repair in shift mode added to it. Hold buffers
       took 2.51% of the cell area against release 1.3's 2.16%.
     - Minor
     - Hold repair in every stage of the partition may use ``HB1xp67`` to
       ``HB4xp67``, as the top's already may.
     - ``make figures-hold-area`` (1.51%, run ``rel18``), sign-off's slack
       check on the partition (+14.2 ps of hold)

Gaps in the bench after release 1.5
===================================

A one-line fault in the queue's pointer decode passed every test in CI,
because every run placed the partitions at their default queue depth.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - ``chan_cmd_queue`` decoding its Gray pointers with ``gray |
       GRAY_ZERO`` instead of ``gray ^ GRAY_ZERO``, seen at the ports of
       ``cseq_chan`` at ``QUEUE_DEPTH`` 12. At depth 8 the offset's code is
       0, so the fault equals the RTL there, and the bench ran only that
       depth. At 12 it reads pointers 2 and 3 as 1 and 0, hides queued words
       from the sequencer and drops words at a queue that is not full.
     - Major
     - A check of the bench runs every run with all eight partitions at depth
       12, set by a second top with ``defparam``, since sign-off's bench may
       not override a parameter. No RTL changed.
     - ``make bench-depth-check``, part of ``make bench-checks`` in CI (run
       ``depth12``: every run passes on the RTL, ``workload`` fails on the
       fault)
