=====================================
Kythnos-CSEQ design specification
=====================================

Kythnos-CSEQ is the command decoder and pseudo-channel timing sequencer of an
HBM4 base die. It takes host commands for eight channels from the PHY, checks
and decodes them, and replays them to the core dies on one 48-bit command slot
per pseudo-channel (PC), spaced by the core-die timers that the base die owns.
Each channel has two PCs, so the block drives 16 slots. Read data comes back
over four shared TSV return buses, and every read reserves its return cycle on
its bus before it is issued. The die carries four copies of the block, for 32
channels.

The block is built in ASAP7 at 900 MHz (1111 ps) as one top level,
``cseq_top``, that holds eight copies of one hardened channel partition,
``cseq_chan``, and 16 SRAMs.

The port and register tables with the outcome of every conflict are in
the interface document (*Kythnos-CSEQ interface*). All times are in core_clk
cycles unless a clock is named.

Levels and units
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, first estimate
     - Own cells, placed
   * - Channel partition
     - ``cseq_chan``
     - ``u_chan0`` to ``u_chan7``
     - 27,000
     - 26,111, 23,303 of them from synthesis
   * - Top
     - ``cseq_top``
     - one
     - 18,000, plus 16 SRAMs
     - 56,884, 35,862 of them from synthesis, plus 16 SRAMs

The placed count is that of the final routed levels (run ``cells2``), which
the section on sizes below breaks down. The whole block places 265,772 cells
against the first estimate of about 234,000.

The partition holds, in data-flow order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``chan_phy_in``
     - ch_clk, never gated
     - Port registers, parity check, loss flags, refusal during core reset,
       ``phy_alert``, power-down exit detection, ch_clk event counters,
       ``phy_ref_mark``
   * - ``chan_row_dec``, ``chan_col_dec``
     - ch_clk, gated in power-down
     - Decode each word, flag illegal words, route to the PC's queue
   * - ``chan_cmd_queue`` x4
     - ch_clk write, core_clk read
     - Row and column queue per PC, asynchronous FIFO with Gray pointers,
       ``QUEUE_DEPTH`` entries
   * - ``chan_bank_seq`` x2
     - core_clk, gated per PC
     - Bank state and timers, order between the two queues, refresh, power-down
       commands, issue arbiter, slot register
   * - ``chan_rsv_client`` x2
     - core_clk, gated per PC
     - Column pipeline: read requests, grants, write spacing, issue times
   * - ``chan_pd_ctrl``
     - core_clk, never gated
     - Power-down state, root gate enables, refresh window tracking, event
       count crossing
   * - ``chan_clk_rst``
     - all
     - Scan clock muxes, root clock gates, reset synchronizers

The top holds ``top_axi_slave`` (cfg_clk), ``top_cfg_regs``,
``top_cfg_dist``, ``top_ref_timebase``, four ``top_rsv_sched``, sixteen
``top_act_track`` with one SRAM each, ``top_slot_out`` and ``top_clk_rst``.
Every SRAM, clock gate, clock mux, divider and synchronizer is instantiated
through a wrapper:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Function
   * - ``cseq_sram_256x32``
     - ``clk, ce, we, addr[7:0], wdata[31:0], rdata[31:0]``
     - ``fakeram7_256x32``; read data valid after the edge that took a read
   * - ``cseq_clk_gate``
     - ``clk_in, enable, test_enable, clk_out``
     - Latch-based gate (ASAP7 ``ICGx*``); passes the clock when
       ``enable | test_enable``
   * - ``cseq_clk_mux``
     - ``clk_func, clk_test, test_mode, clk_out``
     - Selects ``clk_test`` when ``test_mode`` is 1
   * - ``cseq_clk_div2``
     - ``clk_in, rst, clk_out``
     - Divide by two, held low in reset
   * - ``cseq_sync``
     - ``clk, rst, d, q`` (parameter ``WIDTH``)
     - Two-flop synchronizer, synchronous reset
   * - ``cseq_rst_sync``
     - ``clk, rst_n_in, test_mode, rst_out``
     - Asynchronous assert, two-flop release; ``rst_out`` is active high and
       held 0 when ``test_mode`` is 1

Only ``cseq_rst_sync`` has flip-flops with an asynchronous reset. Every other
register has a synchronous reset or none.

Command words
=============

The PHY presents one row word and one column word in every ch_clk cycle, each
with an even parity bit: the XOR of the word and its parity bit is 0. A word
with every bit 0 is a NOP. Parity is checked on every word, NOPs included.

Row word (``phy_row[39:0]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 39:36
     - op
     - 0 NOP, 1 ACT, 2 PRE, 3 PDE (power-down entry), 4 PDX (power-down exit);
       5 to 15 are illegal
   * - 35
     - pc
     - Pseudo-channel (ACT, PRE)
   * - 34:31
     - bank
     - Bank (ACT, PRE)
   * - 30:15
     - row
     - Row address (ACT)
   * - 14:0
     - reserved
     - Must be 0

Column word (``phy_col[31:0]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 31:28
     - op
     - 0 NOP, 1 RD, 2 WR; 3 to 15 are illegal
   * - 27
     - pc
     - Pseudo-channel
   * - 26:23
     - bank
     - Bank
   * - 22:16
     - col
     - Column address
   * - 15:0
     - mask
     - Write byte mask (WR); must be 0 for RD

A word is illegal when its op is illegal, or when a field that its op does not
use is not 0 (PRE with a row, PDE or PDX with a pc, bank or row, RD with a
mask). NOP with a nonzero field is illegal too.

Core-die slot word (``tsv_slot{p}[47:0]``, and ``slot0``/``slot1`` at the
partition):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 47
     - vld
     - A command is present
   * - 46:44
     - cmd
     - 0 ACT, 1 PRE, 2 RD, 3 WR, 4 REF (per-bank refresh), 5 RFM (targeted
       refresh of the rows next to ``row``, also counts as the bank's REF),
       6 PDE, 7 PDX
   * - 43:40
     - bank
     - ACT, PRE, RD, WR, REF, RFM
   * - 39:24
     - row
     - ACT, RFM
   * - 23:17
     - col
     - RD, WR
   * - 16:1
     - mask
     - WR
   * - 0
     - par
     - Even parity over bits 47:1

Fields that a command does not use are 0. A cycle without a command drives all
48 bits 0.

Data flow and latency
=====================

A word is taken into the port register of ``chan_phy_in`` at a ch_clk edge.
In the next cycle it is checked, decoded and written into its queue, together
with the queue's Gray write pointer. The entry also records the write pointer
of the PC's other queue, which orders the two queues (section Order between the
two queues).

The core side reads each queue through its Gray write pointer, synchronized by
two flops. A head entry becomes *eligible* one core_clk cycle after it first
becomes visible.

The uncontended path of a read is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register loaded
   * - ch 0
     - ``chan_phy_in``
     - Port register
   * - ch 1
     - ``chan_row_dec``, ``chan_col_dec``, ``chan_cmd_queue``
     - Parity, decode, queue entry and Gray write pointer
   * - 1, 2
     - ``chan_cmd_queue``
     - Pointer synchronizer (core_clk)
   * - 3
     - ``chan_bank_seq``
     - Head eligible (visible one cycle)
   * - 4
     - ``chan_rsv_client``
     - Dispatch, read request in the partition's output register
   * - 5
     - ``top_rsv_sched``
     - Request in the top's input register
   * - 6
     - ``top_rsv_sched``
     - Grant and wheel update, grant in the output register
   * - 7
     - ``chan_rsv_client``
     - Grant in the partition's input register
   * - 8
     - ``chan_bank_seq``
     - Read in the slot register (partition output)
   * - 9
     - ``top_slot_out``
     - Slot in the top's output register at the north edge

Counted from the port register, that is one ch_clk cycle, up to one core_clk
cycle of phase, and 8 core_clk cycles, so the uncontended latency from the
partition port to the top's slot pin is at most 10 core_clk cycles when ch_clk
runs at core_clk's period, one under the limit of 11. The testbench measures it
from the ch_clk edge that captures the word to the core_clk edge that launches
it on ``tsv_slot{p}``, rounded up to whole core_clk cycles.

A write takes the same path without edges 5 to 7. Row commands issue from the
head of the row queue straight into the slot register.

Order between the two queues
============================

Row and column words of one PC sit in separate queues, so a row command can
pass a column command and the reverse. A word is older than another when the
PHY presented it earlier, and of a row word and a column word presented in the
same cycle the row word is the older. The sequencer keeps per-bank order:

* A row command never issues while an older column command to its bank is
  still in the column queue or in the column pipeline.
* A column command is never dispatched into the column pipeline while an older
  row command to its bank is still in the row queue.

Commands to different banks pass each other freely. Within one queue, order
is kept. Column commands of one PC reach the slot in host order, reads and
writes alike.

Each entry records, when it is written, the write pointer of the PC's other
queue. A column word counts a row word written in the same ch_clk cycle and a
row word does not count a column word of its cycle, so the older words of the
other queue are exactly those between that queue's read pointer and the
recorded one. The core side judges an entry only once the other queue's
synchronized write pointer has reached the recorded pointer. The order is
therefore exact however long a word waits and however far apart in time the
two pointers cross. Loss-flagged entries, PDE and PDX match every bank in this
check.

A column command is checked against its bank's state when it is dispatched.
Every older row command to that bank has issued by then, so the state is the
one the host intended. A column command to a closed bank, and an ACT to an open
bank, is discarded and counted as a protocol error (``perr``). A PRE to a
closed bank is issued (it does nothing in the core die but is harmless).

Loss recovery
-------------

A word that ``chan_phy_in`` drops (parity error, illegal word, full queue,
refused) leaves the host's view of the banks unknown to the sequencer. Every
drop sets a *loss* flag for the PC that the word named, or for both PCs when
the PC is not trusted (parity error). The next accepted word of that PC
carries the flag into its queue.

A flagged word is a barrier. While it sits at a queue head, younger words of
the other queue are held, and it waits until no older word of the PC is
pending in either queue. When it is then processed, every bank of the PC is
marked *lost*. In a lost bank, column commands are discarded and counted as
``perr``; an ACT to a closed lost bank issues and clears the mark; an ACT to an
open bank is discarded as always. PRE issues as usual.

So after ``phy_alert`` the host recovers each bank that it wants to use with
PRE and ACT before sending column commands to it. Without this rule, an ACT
lost to a parity error deadlocks its PC: the read behind it waits for an open
row, and a resent ACT is younger than the read and may not pass it.

A reset of the channel's ch_clk side (``ch_rst_n``) clears both queues and
marks every bank of both PCs lost.

Bank timers
===========

Each PC keeps, for every bank, its open row state and one down counter per
constraint that ends at that bank (tRC or tRFC, tRP, tRCD, tRAS, tRTP, tWR),
each with a registered ready flag, and PC-wide counters for tRRD, tFAW, tCCD
and tXP. Every timer counts core_clk
cycles from the slot register cycle of the command that starts it. A command
may issue in cycle *t* only if every constraint below holds at *t*.

.. list-table::
   :header-rows: 1

   * - Register
     - From
     - To
     - Reset
     - Legal range
   * - tRCD
     - ACT
     - RD or WR, same bank
     - 13
     - 2 to 63
   * - tRP
     - PRE
     - ACT, REF or RFM, same bank
     - 13
     - 2 to 63
   * - tRAS
     - ACT
     - PRE, same bank
     - 30
     - 2 to 63
   * - tRC
     - ACT
     - ACT, REF or RFM, same bank
     - 43
     - 16 to 127, at least tRAS + tRP
   * - tRRD
     - ACT
     - ACT, any bank of the PC
     - 4
     - 2 to 15
   * - tFAW
     - ACT
     - fifth ACT of the PC (four in any tFAW window)
     - 16
     - 12 to 127
   * - tCCD
     - RD or WR
     - next RD or WR of the PC
     - 2
     - 2 to 7
   * - tRTP
     - RD
     - PRE, same bank
     - 5
     - 2 to 63
   * - tWR
     - WR
     - PRE, same bank
     - 15
     - 2 to 63
   * - tRFC
     - REF or RFM
     - ACT, REF or RFM, same bank
     - 100
     - 8 to 255, at most REF_INT minus 16
   * - tXP
     - PDX
     - any command of the PC
     - 8
     - 2 to 15
   * - RL
     - RD at the slot pin
     - its data on the return bus
     - 12
     - 4 to 20

The minimums of tRRD (2) and tFAW (12) keep the activation tracker ahead of
the activates: at most four activates in 12 cycles need 8 SRAM cycles.

Slot arbitration
================

The slot register of a PC takes at most one command a cycle, chosen in this
order:

1. A read whose granted issue cycle is now, or a write that the column
   pipeline issues now. Column commands never wait for row commands.
2. A refresh command (PRE of the bank to refresh, then REF or RFM).
3. A power-down command (PRE of an open bank, then PDE or PDX).
4. The row queue head.

A row-type command that loses the slot tries again next cycle. Column commands
are at least tCCD (2 or more) cycles apart, and column words that arrive do not
hold the row queue, so row commands keep issuing while column words arrive at
one every two cycles.

Column pipeline and read reservations
=====================================

Each ``chan_rsv_client`` holds the PC's dispatched column commands in order,
up to 8, of which at most 4 reads may wait for a grant. A write issues at the
first cycle at which its bank's tRCD has passed, tCCD has passed since the
previous column command, and every older column command has issued. A read
issues exactly at its granted cycle.

Request
-------

When a read is dispatched, the partition's output register carries a request
to the top's scheduler of its bus:

* ``early``: the earliest slot register cycle that the PC's own constraints
  allow, as an offset from the cycle in which the request register holds the
  request. It covers the read's tRCD, and for each write *W* between the
  previous read and this one, the cycle at which *W* can issue plus tCCD times
  the number of column commands from *W* up to this read.
* ``space``: tCCD times the number of column commands from the PC's previous
  read (not counted) up to this read (counted), so tCCD for back-to-back reads
  and 2 tCCD for R, W, R. It is 6 bits wide, so the longest legal run of
  writes between two reads fits (eight commands at tCCD 7 is 56). When
  ``space`` would exceed 63 (ten or more commands since the previous read at
  tCCD 7), the read waits until every older column command has issued and tCCD
  has passed, and is then sent with 63. The previous read is then more than 63
  cycles back, so its spacing can no longer bind.

Requests of one PC are granted in order. A request that the scheduler cannot
grant at once waits in its per-PC queue of 4 in the scheduler, where its
``early`` counts down by one each cycle, saturating at 0.

Grant
-----

Time at the scheduler is counted at its grant cycle *T* (the cycle in which the
request sits in its input register, or in its queue, and is granted). The read
then reaches the partition's input register at *T* + 2, is in the partition's
slot register *d* cycles later, and is on the top's slot pin at *T* + *d* + 3.
Its data return cycle on the bus is *R* = *T* + *d* + 3 + RL.

The scheduler of bus *b* serves channels 2\ *b* and 2\ *b* + 1, so four PCs,
numbered *q* = 2 (channel mod 2) + pc. In each cycle it picks one PC with a
waiting request, round robin starting after the last PC granted, and looks for
the first free wheel entry *R* at or after

    *R*\ :sub:`min` = max(*T* + 3 + RL + max(1, ``early`` − 3),
    *R*\ :sub:`prev` + ``space``)

where *R*\ :sub:`prev` is the return cycle of the PC's previous grant (ignored
once it is more than 64 cycles past). The wheel covers cycles *T* + 1 to *T* +
32. If a free entry exists within the wheel, the entry is marked with the PC,
*R*\ :sub:`prev` is updated, and the grant carries *d* = *R* − *T* − 3 − RL
(1 to 31). If none exists, that PC gets no grant this cycle and the round robin
moves on to the next PC with a request, so a PC whose read cannot be placed
never blocks the others. At most one grant is given per bus and cycle. This is
the one-cycle loop of the design: pick, search, mark and record in one cycle,
because column commands two cycles apart must see each other's reservations.

The wheel entry for the cycle about to start drives the return select: in the
cycle *R*, ``tsv_ret{b}_vld`` is 1 and ``tsv_ret{b}_sel`` is *q*. A cycle
without a reservation drives both 0.

Grants are relative because a partition's core_clk stops in power-down, so no
two levels share a cycle count.

Why the sustained workload settles
----------------------------------

The sustained workload runs every PC at one column command every two cycles,
alternating read and write. Each PC then asks for a read every 4 cycles with
``space`` = 2 tCCD = 4, so each bus is offered exactly one read a cycle, its
full capacity. A PC's returns are at least 4 cycles apart, and the scheduler
gives at most one grant a cycle. Once the four PCs of a bus hold returns in
four different phases modulo 4, each PC's next *R*\ :sub:`min` lands on its own
phase, which is free, so every request is granted at once in the same phase and
the pattern repeats. Before that, a request that finds its phase taken moves to
the next free cycle, and since the first free entry at or after *R*\ :sub:`min`
is taken, the phases are distinct after at most four grants per PC. A slot that
no read claims during the transient is lost for good. The backlog that it
leaves stays constant afterwards and stays within the queues.

Traffic envelope
----------------

No word is dropped when all of the following hold:

* ch_clk is no faster than core_clk.
* Each PC receives its column words no faster than one every max(2, tCCD)
  ch_clk cycles and its row words no faster than the bank timers let them
  issue, and at most one word per cycle in total over any 16 cycles, apart
  from bursts that fit in its queues. Every partition of ``cseq_top`` is built
  with ``QUEUE_DEPTH`` 8, so each queue holds 8 words.
* Over any window of *W* ≥ 32 cycles, the four PCs of a bus receive at most
  *W* reads, and at most *W* + 4 reads since reset.
* The host keeps every bank idle in its refresh windows (below).

A random mix of reads and writes at the full rate is outside the envelope: its
read backlog is a random walk with no bound. The testbench runs its random mix
at three quarters of the rate, inside the envelope.

Refresh
=======

The base die owns refresh. ``top_ref_timebase`` counts core_clk cycles from the
release of core reset. ``REF_INT`` is the interval between the windows of two
consecutive banks of one PC, so the refresh interval tREFI is 16 × REF_INT.
Bank *k* of PC 0 has its window start at cycle *k* × REF_INT of every tREFI,
bank *k* of PC 1 at *k* × REF_INT + floor(REF_INT / 2). The first window (bank
0 of PC 0) starts in the first cycle after core reset. ``REF_WIN`` is the
window length. A new ``REF_INT`` takes effect at the next window start of PC 0,
so every bank interval holds one window of each PC, and the windows count on
from there with the new interval. For example, REF_INT written from 219 to 64
while bank 5's interval is under way gives bank 5 of PC 1 its window 109 cycles
into that interval, and bank 6 of PC 0 its window at the interval's end, 219
cycles after bank 5's; from then on the windows are 64 cycles apart.

A REF_INT that the register file holds 3 or more cycles before a window start
of PC 0 takes effect there. A later write waits one more interval. REF_WIN,
in the same register, takes effect within a few cycles, while the old
interval is still running. It must therefore fit the running interval as well
(at most the old REF_INT minus 16), or a PC's lateness check is reloaded
before it runs out and a late refresh goes uncounted. To raise both, write
REF_INT first and REF_WIN after the next window start of PC 0.

The timebase sends ``ref_tick[1:0]`` to every partition, one cycle per window
start of each PC, and ``chan_pd_ctrl`` counts the bank. At a window start the
sequencer waits until the bank has no pending command in either queue or the
column pipeline, precharges it if it is open, and then issues REF, or RFM with
the row that the tracker gave for that bank. The bank is then busy for tRFC.
Host row commands to the bank wait while its refresh is pending, also once
its window has ended.

The host must keep bank *k* of PC *p* idle from *W*\ :sub:`start` − 24 to
*W*\ :sub:`start` + REF_WIN, in ch_clk cycles at the PHY port, where
*W*\ :sub:`start` is the window start seen by the host. The 24 cycles cover the
queue and synchronizer delay and the crossing uncertainty. REF_WIN must be at
least tRTP + tWR + tRP + tRFC + 8. It must also cover the time in which the PC
issues the row words pending at the window start and the bank's column
commands ahead of the refresh, because a refresh later than REF_WIN is counted
as a protocol error even when the host kept the idle span.

The host sees the schedule on ``phy_ref_mark``, a one-cycle ch_clk pulse for
the window of bank 0 of PC 0 in every tREFI. The window start is carried from
core_clk as a toggle, through a two-flop synchronizer and the output register
(*Kythnos-CSEQ interface*, section Behavior at the PHY port, gives the pulse's
position). The host resynchronizes its window count on every mark, so a clock
difference between ch_clk and core_clk never accumulates over more than one
tREFI.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Legal range
   * - REF_INT
     - 219 (tREFI 3.9 us)
     - 64 to 4095
   * - REF_WIN
     - 180
     - 16 to REF_INT minus 16

Activation tracker
==================

Each PC has a ``top_act_track`` with one 256 x 32 SRAM. A word holds two 16-bit
counts, so the table has 512 counts. On each ACT the partition sends the bank
and row (``act*``). The tracker hashes them to a count index

    index[8:0] = {row[15:8] ^ row[7:0] ^ {bank, bank} ^ HASH_SEED[7:0], row[0] ^ bank[0]}

where the SRAM address is ``index[8:1]`` and ``index[0]`` selects the low
(0) or high (1) half. It reads the word at one edge, and writes it back at the
next with the selected count plus one (saturating at 65535). Activates wait in
a four-entry input FIFO.

When the new count reaches or passes ``TRK_THRESHOLD``, the tracker asks for a
targeted refresh of the row on ``trr{pc}_vld``, ``trr{pc}_bank`` and
``trr{pc}_row``, and writes the count back as 0. The partition keeps one
pending target per bank and shows which banks have one on
``trr{pc}_pend[15:0]``. If the bank already has a target pending, the tracker
sends nothing and writes the count back as ``TRK_THRESHOLD`` − 1, so the next
activate that maps to it tries again. A pending target is used at the bank's
next refresh window (RFM in place of REF).

The table is cleared after core reset and then once every ``TRK_CLEAR``
refresh intervals (tREFI). A sweep writes zeros through the SRAM in cycles that
no activate uses. A count at an index at or past the sweep pointer reads as 0,
so unknown or stale SRAM contents never reach a count. An activate to such an
index writes its count (1) back, and the sweep passes that word later and
clears it, so every activate to an index that the sweep has not reached yet is
lost. The sweep takes 256 cycles when no activates come. Activates take two
SRAM cycles each and come at most four per tFAW (12 cycles at the least), so
the sweep gets at least a third of the cycles and ends within 768 cycles. A
row can take at most 768 / tRC activates in that time (18 at the smallest
legal tRC), which is the count that one clear can lose for one row.

Clearing every tREFI would defeat the tracker: a bank gets one REF per tREFI,
which refreshes a few of its rows, and one row can take at most tREFI / tRC
(about 86) activates between such clears, far below any useful threshold. The
clear period is therefore the time in which every row is refreshed at least
once, 8,192 tREFI (32 ms) by default. A row activated *N* times in any
interval is seen with a count of at least (*N* − 1) / 2 − *L* in one of the two
clear periods that the interval spans, where *L* = 768 / tRC is the loss at a
clear, so a threshold of *H* guarantees a targeted refresh before
2 (*H* + *L*) + 1 activates.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Legal range
   * - TRK_THRESHOLD
     - 1000
     - 2 to 65535
   * - TRK_CLEAR
     - 8192
     - 1 to 65535
   * - HASH_SEED
     - 0
     - any
   * - TRK_EN
     - 1
     - 0 or 1 (0: no counts, no requests)

Power-down
==========

A channel enters power-down when the host sends PDE on the row word. PDE
applies to both PCs, so ``chan_row_dec`` writes it into both row queues. Each
sequencer waits until PDE is its oldest pending word, closes every open bank
(PRE, as for refresh), waits until every timer has run out, and issues PDE on
its slot. When both PCs have done so, ``chan_pd_ctrl`` closes the root gates of
both PCs' core_clk and of the channel's ch_clk decode and queue-write logic,
and drives ``pd_state`` to 1. ``chan_phy_in``, ``chan_pd_ctrl`` and the clock
and reset wrappers stay clocked.

In power-down, every word but PDX and NOP is dropped and counted. A PDX word
opens the ch_clk gate for the next cycle and is written into both row queues
like PDE. ``chan_pd_ctrl`` sees the exit request through a synchronizer,
opens the core_clk gates, and each sequencer issues PDX, then waits tXP. When
both PCs have issued PDX, ``pd_state`` returns to 0. After PDE the next command
to each PC must be PDX. Other words that reach a sequencer in power-down are
discarded and counted as ``perr``, and so is a PDX that reaches a PC that is
not in power-down. That happens when a channel reset clears one PC's PDE while
the other PC's has issued.

Refresh continues in power-down. At each window start of PC *p*,
``chan_pd_ctrl`` opens PC *p*'s gate, the sequencer issues REF or RFM (every
bank is closed), reports it, and the gate closes two cycles later. Every timer
is frozen while its gate is closed, so ``chan_pd_ctrl`` keeps its own copy of
the last refresh's tRFC count per PC, which runs while the gate is closed. At
each wake-up, the sequencer loads that bank's ACT wait counter from this copy,
so the bank is ready exactly tRFC after its refresh. (Every other timer was 0
when PDE issued and only REF and RFM issue in power-down.) A wake-up holds the
gate open for about 4 cycles in every REF_INT / 2, about 4% of the time at the
reset values.

The top gates its schedulers and trackers per bus (channel pair) while both
channels are in power-down and the units are idle, and gates its slot output
registers by their data. Its register file and the configuration copies run on
two more gated branches of core_clk (see *Register file*). The port registers
of each bus's scheduler and trackers run on a fifth gate of the pair, which
stops only while both channels are in power-down and no activate or request is
at a port or in a port register; an activate or request that arrives opens it
in its own cycle, and nothing reads those registers before the next valid one.
In power-down only the refresh timebase, the port registers of the event
counts and the power-down state, the AXI transfer registers and the reset and
divider logic stay clocked at the top.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion target
     - Reaches
   * - ``ch_clk0`` to ``ch_clk7`` (``ch_clk`` in the partition)
     - PHY, at the partition's south edge
     - 1111 ps
     - 350 ps
     - One partition's front end and queue write side
   * - ``core_clk``
     - Base-die PLL, top north edge
     - 1111 ps
     - 595 ps
     - Top logic, SRAMs, every partition's back end through its root gates
   * - ``cfg_clk``
     - core_clk / 2 at the top's root
     - 2222 ps
     - 420 ps
     - ``top_axi_slave``, forwarded as ``cfg_clk_out``
   * - ``scan_clk``
     - Tester
     - 10 ns
     - none
     - Every flop in shift mode, through the root muxes

The ch_clk clocks are asynchronous to core_clk and to each other. cfg_clk and
core_clk are timed both ways, with no exception: ``top_axi_slave`` hands each
transfer to the register file with a four-phase request and acknowledge whose
registers sit on both sides of the synchronous boundary. The divider is a
flop in ``cseq_clk_div2`` and the generated clock is defined on the buffer
after it.

The core_clk insertion of 595 ps is split into 350 ps of top trunk to each
partition's ``core_clk`` pin and 245 ps inside the partition. The top's tree is
built last, to the partition's measured pin-to-register latency, so that
registers on both sides of a partition port arrive within 20 ps.

Every crossing of the design:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ch_clk
     - core_clk
     - Queue write pointers
     - Gray, two-flop synchronizer
   * - core_clk
     - ch_clk
     - Queue read pointers
     - Gray, two-flop synchronizer
   * - ch_clk
     - core_clk
     - Event counts (four per channel)
     - Gray, two-flop synchronizer
   * - ch_clk
     - core_clk
     - Power-down exit request
     - Level, two-flop synchronizer
   * - core_clk
     - ch_clk
     - Core reset seen, power-down state, tREFI mark toggle
     - Level or toggle, two-flop synchronizer
   * - queue entries
     - core_clk
     - Entry data
     - Qualified by the synchronized pointer

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, every root mux passes scan_clk, every clock gate is open
through its test enable, and every reset synchronizer holds its output
released. The top has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``, west
edge). Chain *k* passes through the top's own flops and then through chain *k*
of every partition in turn, from ``u_chan7`` back to ``u_chan0``, so that it
ends beside its west-edge port. A negative-level
lockup latch (``DLLx1``) sits wherever a chain leaves one clock tree for
another. The reset synchronizers' flops stay off the chains, and no chain ends
on a synchronizer's first stage.

The RTL declares the scan ports at both levels. ``scan_out`` is tied to 0 in
the RTL and ``scan_in`` is read only by the stitched netlist. Scan flops are
swapped in after floorplan and stitched by location after global placement.

Resets
======

Resets are ``ch_rst_n0`` to ``ch_rst_n7``, ``core_rst_n`` and ``cfg_rst_n``,
each active low, asserted asynchronously and released through a
``cseq_rst_sync``. ``core_rst_n`` is synchronized once, in ``top_clk_rst``. The
synchronized reset is registered once more and sent to every partition as
``core_rst_sync`` (active high), and the top's own core_clk logic uses a second
register of it, so that the top and every partition's port register leave core
reset on the same edge.

What each reset alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - Effect on the rest
     - Ports accept again
   * - ``ch_rst_n{i}``
     - Channel *i*'s ch_clk logic: port registers, decoders, queue write
       pointers, event counts, ``phy_alert``
     - Channel *i*'s queues are cleared and both PCs' banks marked lost. Commands
       already in the column pipeline and granted reads complete. Events
       judged in the last four ch_clk cycles before ``ch_rst_n{i}`` falls may
       be missed by the top's counters. Other channels are untouched.
     - From the fourth ch_clk rising edge after ``ch_rst_n{i}`` rises. Words
       before then are ignored and not counted.
   * - ``core_rst_n``
     - Every core_clk register of the top and the partitions: registers to
       their reset values, bank state (all closed), timers, column pipelines,
       schedulers, trackers (the sweep restarts), the timebase (the first
       window starts again) and the divider, so cfg_clk stops
     - Every queue is cleared. While the core side is in reset, as seen in
       ch_clk through a synchronizer, each partition refuses every non-NOP
       word and raises ``phy_alert``. The event counters restart at 0 when
       core reset ends and count the drops judged after the core side has
       left reset. Words refused while it is in reset are alerted but not
       counted. AXI accepts nothing while cfg_clk is stopped.
     - PHY words from the third ch_clk edge after the partition's core reset
       ends as seen in ch_clk, at most 5 ch_clk cycles after the top's
       ``core_rst_n`` release completes. AXI from the first cfg_clk edge.
   * - ``cfg_rst_n``
     - ``top_axi_slave`` only
     - An AXI transfer in progress is abandoned without a response. A register
       write that has already reached the register file completes. Register
       values, RL and timers never change.
     - AXI ready signals rise from the third cfg_clk rising edge after
       ``cfg_rst_n`` rises.

Configuration
=============

The register file sits on a gated branch of core_clk, is reset by core reset,
and is changed only by accepted AXI writes. ``top_cfg_dist`` carries copies to
every partition through two pipeline registers, and the partition registers
them at its port. The copies' clock runs for the two edges after each write or
reset cycle, which are exactly the edges that carry a change down the two
stages, so the copy depth and the rule below are unchanged. A new timer value
applies to every constraint that starts 6 or more cycles after the write
reaches the register file, and never to one that started before ``axi_bvalid``
of the write rises. RL, tCCD and TRK_CLEAR are changed only while no column
commands are in flight and the tracker sweep is idle, and the host sets the
core dies' read latency to the same RL. A read keeps the spacing and return
cycle that it was granted with, so a new RL or tCCD under traffic could break
the order of the return bus or the tCCD after a write (the partition's
assertion ``read_at_head`` fires on such a change).

Event counters
==============

Each channel counts, in ch_clk, row parity errors, column parity errors, row
words dropped (illegal, full queue, refused or in power-down) and column words
dropped, each at most once a cycle, in 4-bit Gray counters. ``chan_pd_ctrl``
synchronizes them into core_clk and keeps a 4-bit running count of each,
advanced by the difference of each new value, and adds a fifth count, ``perr``,
of the sequencers' protocol errors. The partition sends the five 4-bit counts
on ``evt_*``. ``top_cfg_regs`` adds each count's difference to a 16-bit
saturating counter per channel, readable over AXI and cleared by writing the
register.

Unit details
============

This section fixes the cycle-level choices inside the units that the rules
above leave open.

Partition front end
-------------------

The decoders are combinational between the port register and the queue write,
so ``u_ch_gate`` gates the queue write sides. A row entry holds op, bank, row,
loss flag and the column queue's write pointer, a column entry the write flag,
bank, col, mask, loss flag and the row queue's write pointer. The queues' Gray
pointers count modulo 2 × ``QUEUE_DEPTH``, with a cyclic code cut from the
middle of the reflected code, so any depth from 6 to 12 works. A queue is full
as seen with the synchronized read pointer after the write of that cycle.

The read sides of the queues stay empty for 4 cycles after either reset, so
that a write pointer from before the reset has left the synchronizers.
Refusal after a core reset lasts one ch_clk edge past the synchronizer, so the
first word accepted is captured at the third ch_clk edge after the core reset
ends as seen in ch_clk.

Sequencer and column pipeline
-----------------------------

A read is not dispatched while its ``early`` would exceed 31. ``early`` is the
larger of the bank's tRCD count and a bound that each write since the last read
raises to its ready cycle plus tCCD for each command after it. After a write is
dispatched, dispatch pauses one cycle while that bound is updated. Request
fields are 0 when no request is valid.

A refresh waits until the row words that were visible at its window start
have issued, whatever their bank. It also waits until no column command to its
bank is pending in the column pipeline, or in the column queue unless an older
row word holds it there (a row command to that bank, a PDE, a PDX or a
barrier). Such a row word may itself wait for the refresh, so the refresh goes
ahead of the column words behind it. A PDE at the head of the row queue is the
exception to the first rule: it waits for every pending refresh
(*Kythnos-CSEQ interface*, section Conflicts), so the refresh does not wait
for it. Later row words to the refreshed bank wait for the refresh, and the
column words behind them follow them. A column word behind a PDE is discarded and
counted as a protocol error once the PDE has issued. A second target for a
bank that has one pending is dropped and the first is kept (the tracker does
not send one while the bank shows pending). A target that reaches the
sequencer in the cycle in which its bank's REF or RFM issues is kept for the
bank's next window.

The banks that the refresh waits for are kept in a register, one cycle behind
the queues. An issued row word holds the refresh for longer than that (the
bank's tRAS after ACT, its tRP after PRE, tXP after PDX, and no refresh is
pending when PDE issues), but a discarded one does not, so the refresh waits
one more cycle after a row word is discarded. A barrier does not hold the
refresh for that cycle either, but the column words behind it go to lost banks
and are discarded anyway.

Power-down control
------------------

``chan_pd_ctrl`` has three states. It moves from RUN to SLEEP when both PCs
have issued PDE and no exit request is pending, from SLEEP to WAKE on the exit
request, and from WAKE to RUN when both PCs have issued PDX. The exit request
is a ch_clk level, set by an accepted PDX and cleared by an accepted PDE. A
PDX accepted in power-down is written into the queues one cycle later, and the
word right after it is still judged as in power-down. The word after that is
judged as outside power-down. The root gates also open for a pending refresh,
a targeted refresh request, either reset, and while a sequencer's slot,
protocol-error or refresh-done register is nonzero. The
tRFC copy is loaded one cycle after each refresh and handed back to the
sequencer at the first edge after its gate reopens.

The lateness check loads a counter per PC with REF_WIN at each tick, and counts
one protocol error if that bank's refresh is still pending when it runs out.

Scheduler
---------

The wheel is held as a shift register indexed by issue delay: entry *k* is the
return cycle *T* + 3 + RL + *k*, so the search gives *d* directly. It shifts
one entry a cycle and keeps 22 entries below *k* = 1 for reservations already
made, and the return select reads entry −2 − RL, which ``top_slot_out``
registers so that ``vld`` and ``sel`` reach the pins in cycle *R*. A PC's search
covers max(1, ``early`` − 3) ≤ *k* ≤ 29 − RL and *k* ≥ prev + ``space``, where
prev is the previous grant's delay counted down each cycle and stopped at −64,
so that no ``space`` up to 63 can still bind once prev has stopped.

A request that is not granted in the cycle it reaches the top's input
register is pushed into the PC's queue with ``early`` − 1, and every waiting
entry counts down to 0. The head is queue entry 0, or the input register when
the queue is empty. The round-robin rank is (*q* − last − 1) mod 4, the lowest
rank among PCs that found an entry wins, and last starts at 3 after reset.

Tracker
-------

A tracker reads the SRAM in a cycle with no write pending and a FIFO entry
waiting, and records whether the word is stale (sweep running and address at
or past the pointer). In the next cycle it writes back the selected half plus
one, or 1 when stale, and the other half as read or 0 when stale. The request
leaves from its output register one cycle later. The sweep writes zeros in
cycles with neither a read nor a write. A target that has been sent counts as
pending in the tracker until the partition's ``trr_pend`` shows it, or for 15
cycles. ``TRK_EN`` = 0 stops new activates from entering; those in flight
complete.

Timebase
--------

A window starts in the cycle its tick sits in the partition's ``ref_tick``
port register, which has no reset, so the tick of bank 0 of PC 0 in the first
cycle after core reset reaches every partition.

Register file
-------------

AW and W are taken together. The slave decides on the valid signals in its port
registers, and a write wins over a read that sits there at the same time
(*Kythnos-CSEQ interface*, section Conflicts). The transfer to the register
file is done in the cycle after the request is seen, and the acknowledge
follows with data and response registered. Unaligned addresses are checked
first, then unmapped ones. Unmapped reads return 0. A write to an EVT register
sets both counters to that cycle's increment. A write whose handshake comes
before ``core_rst_n`` falls has already reached the register file, so after the
reset its register holds either the written value or its reset value, and the
master gets one OKAY either way. A transfer whose handshake waits for cfg_clk
to start again is carried out after the reset.

The configuration registers and the event counters take a clock that is
enabled in reset, in the cycle of a write, while a port count differs from
the last one taken, and while a step is not yet added. With all of these low,
every one of those registers would load its own value, so the gate changes no
register's value in any cycle. The port registers of the counts, of
``pd_state`` and of the transfer stay on the free clock.


Floorplan
=========

The partition core is 1:2 (width to height) at 60% utilization. Its PHY pins,
``ch_clk`` and ``ch_rst_n`` are on the south edge, every core_clk port on the
north edge. It routes up to M6, with its supply pins on M6.

The eight partitions abut the top's south edge in one row, with channels of at
most 12 um between them and at the ends. The band above them holds, over each
partition, its two SRAMs (PC 0 at the partition's west side, mirrored so its
pins face east; PC 1 at its east side, pins facing west), the two trackers
between them, and the slot output registers along the north edge. Each
scheduler sits over the channel between its two partitions, the AXI block and
``cfg_clk_out`` at the east end, the timebase at the center. The top's slot
and return-select pins stand directly above the partition that drives them, AXI
on the east edge and scan on the west edge. The top routes to M7, straps M7
over the partitions and carries an M8 and M9 mesh. VDD and VSS bumps each stand
on a 40 um grid, the two grids offset by 20 um.

The outlines come from trial synthesis and are given, with the cell areas
they come from, in the section on sizes below.

Sizes
=====

The partition's outline follows from its synthesized netlist at the SS corner
with ``QUEUE_DEPTH`` 8, and the top's from its own netlist and the partition's
outline. The back end adds clock trees and port, repair and hold buffers to the
partition, 6% of the placed scan netlist in the first routed run, so the core
is sized for that growth and the routed cells and taps fill 60% of it (runs
``chan_route2`` and ``chan_route4`` of the run table). The table gives the
final netlists and layouts (``chan_route6``, ``top_route10``).

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Synthesized cells
     - 23,336
     - 36,491 of its own, plus 16 SRAMs and 8 partitions
   * - Cell area after the scan swap
     - 3,670 um2 (3,313 synthesized and 357 for the scan flops)
     - 10,615 um2 synthesized, SRAMs included
   * - Cell area the core is sized for
     - 3,890 um2 (the scan netlist and 6% for the back end)
     -
   * - Core
     - 57.348 x 114.750 um, so that cells and taps fill 60%
     - the partition row and the band above it
   * - Die
     - 58.428 x 115.830 um
     - 548.640 x 174.960 um
   * - Channels
     -
     - 9.828 um between partitions, 6.048 and 6.372 um at the ends
   * - Routed cells and cell area, taps and fillers aside
     - 26,111 cells, 3,936.3 um2 (60.4% with the taps, ``chan_route6``)
     - 56,884 cells, 7,645.0 um2 of its own (``top_route10``)

The partition is about 6% narrower than the plan's first estimate of 62 x
124 um, so the top is 549 um wide instead of 578. Its band is 58.3 um
high: a 4 um gap above the partitions, the 42 um SRAMs and a 10 um strip for
the slot registers under the north pins, on the 2.16 um grid of the macro
rows.

Cell counts
-----------

A level's cell count is what is placed in its routed layout, without taps, end
cells, fillers and macros. Every cell is either logic from synthesis, kept
under its netlist name through resizing and the scan swap, or one that the back
end added (run ``cells2``, on the layouts of ``chan_route6`` and
``top_route10``).

.. list-table:: Placed cells by kind, run ``cells2``
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - Logic from synthesis
     - 23,303
     - 35,862
   * - Port buffers
     - 216
     - 2
   * - Repair buffers and remapped gates
     - 1,141
     - 12,572
   * - Clock-tree cells
     - 255
     - 904
   * - Hold buffers
     - 948
     - 6,312
   * - Lockup latches and scan_en buffers
     - 246
     - 1,230
   * - Tie cells
     - 2
     - 2
   * - Placed cells
     - 26,111
     - 56,884

The whole block places 8 x 26,111 + 56,884 = 265,772 cells, 13.6% over the
first estimate of about 234,000. Without the back end's cells it is 222,286,
or 95.0% of it.

The partition is 889 cells under its estimate of 27,000, and its back end adds
2,808 cells (11% of those placed). The top's estimate of 18,000 was short for
two reasons:

* Its logic is twice the estimate. The four schedulers take 13,326 cells,
  because every PC of a bus searches 29 wheel entries in the same cycle,
  against both its earliest issue time and its spacing, to keep the grant a
  one-cycle loop. That alone is 232 comparators per bus. The 16 trackers take
  12,690 cells (about 800 each) and the register file 4,926, most of it the 40
  event counters. These three units make 86% of the top's logic.
* The back end adds 21,022 cells, 37% of those placed. Of these, 12,572 are
  repair buffers and remapped gates, most of them placed by the timing-driven
  global placement on the paths that cross the top (configuration copies,
  event counts, tracker ports and slot words), and 6,312 are hold buffers,
  most of them on the scan links and the SRAM inputs.

The run record *Placed cells by kind and by unit* gives every unit of both
levels.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup at SS 0.63 V 100 C
     - 1111 ps less 33 ps uncertainty, 5% OCV (10% on SRAMs)
     - same
   * - Hold at SS and FF
     - 8 ps uncertainty
     - same
   * - Skew per domain
     - 80 ps
     - 80 ps, core_clk across levels 100 ps
   * - Hold-buffer area
     - under 8% of standard cells
     - under 10%
   * - SLVT
     - at most 32% of cells
     - same
   * - Idle power (all channels in power-down)
     - at most 15% of full load
     - same
   * - Static drop
     - 1.0% per rail
     - 2.0% per rail
   * - Mean insertion at SS, within 80 ps
     - ch_clk 350 ps
     - cfg_clk 420 ps, core_clk 595 ps at the registers of both levels
   * - Utilization
     - 60%, within 3 points
     -

The insertion targets match the neighbours' trees. A domain's mean insertion
meets its target when it lies within the skew limit of it, because the
neighbour's registers then see the edge within the spread that the block
allows among its own, and every port budget counts from the measured mean
arrival, not from the target. An SRAM clock pin is held to the same 80 ps
against the mean of the registers that it exchanges data with. The flow aims
tighter at the top (means within 30 ps and SRAM pins 0 to 60 ps ahead, in the
clock check of the clock-tree stage) to leave room for routing.

The partition's outline is fixed at floorplan from the scan netlist and an
estimate of the back end's growth, before that growth is known. Utilization
is therefore met within 3 points of 60%. The routed partitions came to 60.4%
to 63.6% (runs ``chan_route1`` to ``chan_route6``), and the outline limit
leaves no room to widen it.

Partition port budgets
----------------------

Every partition port is registered on both sides, so a port path is a flop,
at most two buffers and the wire to the partition edge. With the top's trunk
built to the partition's pin-to-register latency, both sides of a core_clk
port see the same clock, and the budget is split evenly:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max / min)
     - Output delay (max / min)
   * - ``phy_*``
     - ch_clk
     - 400 / 0 ps
     - 400 / 0 ps
   * - every north-edge data port
     - core_clk
     - 555 / 0 ps
     - 555 / 0 ps

The valid bits of the activate and request ports (``act*_vld``,
``rsv_req*_vld``) also reach the enables of the top's port gates, which sit
beside the root ahead of the tree and so see core_clk about 300 ps before the
registers. Those paths are shorter than the 555 ps split assumes, and no
budget of the partition covers them: the top's sign-off times them whole,
from the partition's view to the gate, as clock-gating setup at SS.

The top's north pins have 450 ps of output delay to the TSV drivers, and AXI
1.2 ns each way against ``cfg_clk_out`` at its pin. At both levels every data
input is driven by a ``BUFx2_ASAP7_75t_R``, every clock input by a
``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. In shift mode the scan
ports take 4,000 ps each way of the 10 ns scan_clk period, and the functional
ports keep their functional budgets against scan_clk. In functional mode
``scan_out`` takes 100 ps, because nothing reads it outside shift. In that
mode setup from ``scan_in`` and to ``scan_out`` is false and hold is kept.
With ``scan_en`` at 0 no register takes its scan input, which the equivalence
check proves by holding ``scan_en`` at 0 against the RTL, so no register's
next state depends on ``scan_in`` and ``scan_out`` only shows a chain's last
register.

Hold budget by source
---------------------

Hold is spent at the FF corner in four places: the partition ports, the SRAM
inputs (50 ps hold on every pin), the cfg_clk to core_clk boundary and the scan
links between clock trees. The SRAM clock pins are taken off the macro tree and
hung on the register tree slightly ahead of their neighbors. Only the AXI slave
sits in cfg_clk, so about 80 bits cross the cfg_clk to core_clk boundary. The
hold-delay cells (HB1 to HB4) are allowed for repair.

IR drop
-------

The 3% static drop per rail is split as 1.0% inside the partition and 2.0% at
the top, because the two drops add. The top's analysis counts 2.5 mW per SRAM.
