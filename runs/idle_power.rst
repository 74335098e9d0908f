=========================================
Top idle power by group: top_idle_groups1
=========================================

The idle-power check (``make figures-idle-power``) on the netlists of run
``top_signoff1`` (layout of ``top_route8``, partition of ``chan_route4``) fails
at the top. At TT with the sign-off's extracted parasitics, the top's own
standard cells draw 6.4695 mW in power-down against 19.1641 mW at full load
(33.76%), and the whole block 14.3970 mW against 91.4825 mW (15.74%). The
partition passes at 10.95%. The limit is 15% at each level.

To see where the top's 6.47 mW goes, we split its cells into groups with
``make figures-idle-breakdown`` (run ``top_idle_groups1``). It reads the same
netlists and parasitics and the check's own activity dumps: 3,504 cycles in
power-down on every channel (one whole tREFI) and 876 cycles of the sustained
workload. Its groups add up to the check's totals:

.. code-block:: text

   pass idle: groups add up to 6.4695 mW, the check's top cells 6.4695 mW (within 0.0001)
   pass full load: groups add up to 19.1641 mW, the check's top cells 19.1641 mW (within 0.0001)
   pass every top cell in a group (0 without: )
   pass core_clk pins of the partitions reached by the core_clk tree: 8 of 8

The layout predates commit ``0321413``, which gates the register file and the
configuration copies in the RTL. Nothing in this record measures that change.

How cells are grouped
=====================

A clock-tree cell is any cell that a clock of the functional constraints
passes through (buffers, inverters, root muxes, clock gates). The divided
clock is traced from its flop, so the buffers ahead of ``cfg_clk_out`` count
too. Each core_clk tree cell goes by the sinks that its fanout cone reaches,
found through the netlist and not by name. A cell that reaches only partition
``core_clk`` pins is the trunk to the partitions, one that reaches only the
four bus gates (``u_clk_rst/u_gate_bus0`` to ``3``) is the trunk to the gates,
and one that reaches the registers, SRAMs or gates of a single group belongs to
that group's tree. A cell that reaches several groups is the shared trunk. The
cfg_clk tree counts with the configuration path, and the scan clock's own
buffers with test and other. The bus gates themselves count with the trunk to
them, since their clock pins toggle on every edge. The other clock gates go
with the registers that they clock, and the tree behind every gate with its
gate.

Registers and SRAMs that stand behind bus gate *b* make up bus *b*. The rest
go by their RTL instance: ``u_timebase``, the register file ``u_regs``, the
copies ``u_dist``, the AXI slave and divider, the reset synchronizers and
``core_rst`` registers, the bus units' port registers on the ungated root
(``act_in_*`` of the trackers, ``in_*`` of the schedulers, and ``bus_on``),
and the slot output registers with their 16 own gates. Logic goes with the
registers that it feeds, or where those are in several groups, with the
registers that feed it, and otherwise to test and other. The SRAMs are counted
apart, as in the check (3.21 mW idle, 40.76 mW at full load, typical-only
model).

Breakdown
=========

Idle power of the top's own cells by group, in mW at TT (run
``top_idle_groups1``). Every register of the top gets at least one clock edge
in the idle window, so the last column gives the edges that its registers see
counted as registers clocked on every core_clk cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Sequential
     - Clock tree
     - Logic
     - Leakage
     - Idle
     - Share
     - Full load
     - Registers
     - At full rate in idle
   * - core_clk trunk to the partitions
     - 0
     - 0.0569
     - 0
     - 0.0000
     - 0.0570
     - 0.9%
     - 0.0569
     - 0
     -
   * - core_clk trunk to the bus gates
     - 0
     - 0.0164
     - 0
     - 0.0000
     - 0.0164
     - 0.3%
     - 0.0239
     - 0
     -
   * - core_clk trunk shared by groups
     - 0
     - 1.6107
     - 0
     - 0.0005
     - 1.6111
     - 24.9%
     - 1.6107
     - 0
     -
   * - Refresh timebase
     - 0.0575
     - 0
     - 0.0092
     - 0.0002
     - 0.0668
     - 1.0%
     - 0.0670
     - 49
     - 49.0
   * - Register file (``top_cfg_regs``)
     - 1.5273
     - 0.3415
     - 0.0001
     - 0.0045
     - 1.8734
     - 29.0%
     - 1.8822
     - 1,346
     - 1,344.8
   * - Copies (``top_cfg_dist``)
     - 1.1575
     - 0.0367
     - 0.0001
     - 0.0015
     - 1.1958
     - 18.5%
     - 1.2052
     - 1,020
     - 1,019.1
   * - Divider, cfg_clk tree, AXI slave
     - 0.0910
     - 0.0654
     - 0.0006
     - 0.0008
     - 0.1579
     - 2.4%
     - 0.1578
     - 157
     - 78.9
   * - Tree shared inside the configuration path
     - 0
     - 0.1567
     - 0
     - 0.0000
     - 0.1567
     - 2.4%
     - 0.1567
     - 0
     -
   * - Bus 0 behind its gate
     - 0.0409
     - 0.0191
     - 0.0012
     - 0.0030
     - 0.0643
     - 1.0%
     - 2.3884
     - 1,201
     - 35.6
   * - Bus 1 behind its gate
     - 0.0408
     - 0.0195
     - 0.0013
     - 0.0029
     - 0.0645
     - 1.0%
     - 2.3921
     - 1,195
     - 35.5
   * - Bus 2 behind its gate
     - 0.0408
     - 0.0192
     - 0.0014
     - 0.0028
     - 0.0641
     - 1.0%
     - 2.3930
     - 1,195
     - 35.5
   * - Bus 3 behind its gate
     - 0.0408
     - 0.0195
     - 0.0012
     - 0.0030
     - 0.0645
     - 1.0%
     - 2.4105
     - 1,195
     - 35.5
   * - Bus units' ungated port registers
     - 0.7486
     - 0.0135
     - 0.0000
     - 0.0016
     - 0.7637
     - 11.8%
     - 1.1276
     - 660
     - 659.4
   * - Slot output registers and their gates
     - 0.0092
     - 0.1376
     - 0.0036
     - 0.0011
     - 0.1515
     - 2.3%
     - 2.7055
     - 768
     - 7.0
   * - Reset synchronizers and tree
     - 0.0137
     - 0
     - 0.0000
     - 0.0005
     - 0.0142
     - 0.2%
     - 0.0142
     - 13
     - 12.0
   * - Test and other
     - 0.0502
     - 0.0908
     - 0.0001
     - 0.0064
     - 0.1476
     - 2.3%
     - 0.5724
     - 66
     - 61.0
   * - Top's own cells
     -
     -
     -
     -
     - 6.4695
     - 100%
     - 19.1641
     - 8,865
     -

The shared trunk is 121 cells. Each of them reaches several groups, and all
but five reach both the configuration path and the bus units' port registers.
By the groups that each cell reaches, the largest parts are:

.. code-block:: text

   groups                                      cells       mW
   bus_ports config                               54   0.7445
   bus_ports config reset timebase                12   0.1498
   bus_ports config other reset timebase           8   0.1267
   bus_ports config timebase                       8   0.1254
   all groups, partitions and bus gates too        8   0.1127
   (eight smaller combinations)                   31   0.3521

Shared out over the groups by the number of clock sinks below each cell, an
estimate because a far sink costs more trunk than a near one, the trunk falls
0.99 mW to the register file and copies (0.41 and 0.58), 0.48 mW to the bus
units' port registers, 0.09 mW to the slot gates and 0.05 mW to the rest. The
partitions and the bus gates get 0.0002 mW each.

Why the top idles at 33.8%
==========================

The per-pair gates work. Behind each bus gate the trackers, scheduler and
return selects see about 3% of the clock edges in power-down (35.5 of 1,195
registers at full rate), and the four regions draw 0.26 mW together, 4% of the
idle total. The trunk to the partitions (0.057 mW) and to the bus gates
(0.016 mW) is small as well.

What stays on is everything that the architecture leaves on the free
core_clk. That is 2,366 registers of the configuration path (1,346 in the
register file, of which 1,120 are the event counters and their inputs, and
1,020 copies) and the 660 port registers of the trackers and schedulers. Each
register on the free clock costs about 1.13 uW of clock-pin power at TT, so
these 3,026 registers draw 3.43 mW of sequential power alone. Their leaf
buffers and the tree shared inside the configuration path add 0.55 mW, and the
trunk that carries core_clk out to them across the band above the partitions
adds most of the shared 1.61 mW. The busiest idle cells in the check's report
(``clkbuf_*`` of ``_11081_``) are this trunk, not the trunk to the gates. At full load the same registers and trunk
draw about the same, while the gated regions and the slot registers add 12.3
mW, so the ratio ends at 33.8%.

What would bring it under 15%
=============================

With full load unchanged, the top's idle power must drop by 3.60 mW and the
whole block's by 0.68 mW. A gate that also stays closed under load (the
configuration path is written only by AXI) lowers full load too, and then the
drop must be 4.23 mW at the top and 0.79 mW for the block.

The savings below come from the breakdown. The lower figure counts the
registers that stop and their own leaf buffers, which a gate in the RTL always
takes along because the tree builder puts them behind it. The upper figure
adds the tree shared inside the configuration path and the trunk's estimated
share, which stop only if the new gate stands near the root and nothing that
stays on hangs on that part of the trunk.

.. list-table::
   :header-rows: 1

   * - Change
     - Kind
     - Idle saving (mW)
     - Top's own cells
     - Whole block
   * - A. Gate the register file and the copies on writes and moving event
       counts (in the RTL since ``0321413``), 2,113 registers stop
     - RTL
     - 2.71 to 3.78, at full load too
     - 22.8% to 17.5%
     - 13.2% to 12.1%
   * - B. Gate the bus units' port registers per pair while both channels
       are in power-down, 656 registers stop
     - RTL
     - 0.76 to 1.24, in idle only
     - with A, 18.2% to 9.4%
     - with A, 12.3% to 10.7%
   * - C. Place the gates of A and B next to the core_clk root and build the
       trees behind them
     - Placement and clock tree
     - the upper end of A and B, up to 1.55 more
     - (included above)
     - (included above)
   * - D. Move each bus gate to the core_clk root
     - Placement and clock tree
     - at most 0.02
     - 33.7%
     - 15.7%
   * - E. Gate the trunk to the partitions at the top, opened for each
       refresh window
     - RTL
     - at most 0.06
     - 33.6%
     - 15.7%

Change A alone brings the whole block under 15% at either end. For the top's
own cells it is not enough, because 253 registers of the register file stay on
the free clock (the event inputs, the transfer and response registers and
``pd_state``) and the port registers and the trunk remain. A and B together,
with their gates placed as in C, reach the target if the shared trunk loses a
further 0.53 mW beyond the lower figures (0.63 mW where the part lost also
stops at full load), about a third of it. Without C they end at 18.2%.

B needs a review of power-down exit before it is written. A partition in
power-down sends no activate and no reservation request, but the gate must be
open again before the first one after exit. The partition drops ``pd_state``
when both PCs have issued PDX and waits tXP before any activate (Kythnos-CSEQ
design specification, Power-down), so tXP must cover the path from
``pd_state`` through its register to the gate's enable.

D and E buy almost nothing on this layout. The trees behind the bus gates are
already gated, and the trunk that leads to the gates also carries core_clk to
the port registers, copies and slot gates beside them, which stay on. The
partitions' trunk at the top is short because it rides on that same trunk
until the last buffer. The 16 slot gates stand on the free clock as well
(0.14 mW), but they must open for the refresh commands that a partition sends
in power-down, so gating them behind a bus gate saves little.

The check on spoiled inputs
===========================

The target runs three spoiled inputs before its table, and each failed as it
must. A report of the idle-power check older than the idle dump was tried by
hand once.

.. code-block:: text

   FAIL input missing: build/figures_power/breakdown/spoiled/none.vcd
   FAIL idle: groups add up to 6.4695 mW, the check's top cells 7.4695 mW (within 0.0001)
   FAIL no group timebase in build/figures_power/breakdown/spoiled/idle_TT.rpt
   FAIL build/figures_power/power/idle.vcd is newer than .../spoiled/check/idle_TT.rpt: run the idle-power check again

A first version of the session put a slot gate that also clocks a lockup
latch into the shared trunk, and five cells of its enable logic with it. Those
five reach no clock pin, so their line in the trunk's table named no group and
the table dropped it. The table now fails on a shared-trunk line that it
cannot read, and adds the trunk's parts up against its total. Gates other than
the bus gates now go with the registers that they clock, lockup latches aside,
and the trees behind them follow.

Not run or not checked
======================

* Only TT was run, as in the check. The SS sessions of the target were not.
* The savings are estimates from this layout. Commit ``0321413`` has not been
  laid out, and its saving must be measured by the next layout and the check.
* Commit ``8c68a13`` builds the top's trees with every clock gate fixed beside
  the root mux, which is change D and, for the gates of ``0321413``, change C.
  No layout of it was read here.
* The trunk's share per group counts sinks, not wire, and is an estimate.
* A and C lower full load as well. The table takes that drop as equal to the
  idle saving. The register file and the AXI slave draw the same at full load
  as in idle (1.8822 against 1.8734 mW, 0.1578 against 0.1579 mW), so the
  workload's window holds no AXI write and almost no event.

After the change
================

The register-file and copy gates (``0321413``), the bus port gates
(``0b00a0a``) and the gates at the root were laid out in ``top_route10`` and
judged in ``top_signoff2``. ``make figures-idle-power`` on those netlists
(run ``idle_power2``) passes at every level, and the same breakdown
(``make figures-idle-breakdown``, same dumps and parasitics, TT) reads:

.. list-table:: Idle power of the top's own cells by group, before (``top_signoff1``) and after (``top_signoff2``), mW at TT
   :header-rows: 1

   * - Group
     - Before
     - After
     - Registers clocked in power-down, after
   * - Register file
     - 1.8734
     - 0.4837
     - 255 of 1,348
   * - Configuration copies
     - 1.1958
     - 0.0080
     - 0 of 1,020
   * - Bus units' port registers
     - 0.7637
     - 0.0289
     - 4 of 660
   * - core_clk trunk shared by groups
     - 1.6111
     - 0.8181
     -
   * - Divider, cfg_clk and AXI slave
     - 0.1579
     - 0.1776
     - 157 (at half rate)
   * - Refresh timebase
     - 0.0668
     - 0.1178
     - 61
   * - Four gated bus regions together
     - 0.2574
     - 0.2680
     -
   * - Everything else
     - 0.5434
     - 0.3138
     -
   * - Top's own cells, idle / full load
     - 6.4695 / 19.1641 (33.8%)
     - 2.2159 / 17.4350 (12.7%)
     -

The whole block's standard cells went from 15.74% to 11.22% and the partition
reads 10.86%. What stays clocked at the top in power-down is the register
file's port registers of the event counts and the AXI transfer (255), the
timebase, the AXI slave on cfg_clk, and the trunk that reaches them and the
partitions' core_clk pins, now 37% of the idle total. The timebase grew by
the twelve registers of the REF_INT fix (``dc86410``).
