==========================
Kythnos-CSEQ interface
==========================

Every port of both levels is registered. Word formats, timers and protocols
are in *Kythnos-CSEQ design specification*. Indices: channel *i* 0 to 7, PC
*p* 0 to 15 (PC *p* is pc ``p mod 2`` of channel ``p / 2``), return bus *b* 0
to 3.

Top level ports (``cseq_top``)
==============================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``ch_clk{i}``
     - in
     - 1
     - own
     - south
     - Channel *i*'s PHY clock
   * - ``ch_rst_n{i}``
     - in
     - 1
     - async
     - south
     - Channel *i*'s reset, active low
   * - ``phy{i}_row``
     - in
     - 40
     - ch_clk{i}
     - south
     - Row word
   * - ``phy{i}_row_par``
     - in
     - 1
     - ch_clk{i}
     - south
     - Even parity of the row word
   * - ``phy{i}_col``
     - in
     - 32
     - ch_clk{i}
     - south
     - Column word
   * - ``phy{i}_col_par``
     - in
     - 1
     - ch_clk{i}
     - south
     - Even parity of the column word
   * - ``phy{i}_alert``
     - out
     - 1
     - ch_clk{i}
     - south
     - A word was rejected
   * - ``phy{i}_ref_mark``
     - out
     - 1
     - ch_clk{i}
     - south
     - Start of a refresh interval (tREFI)
   * - ``tsv_slot{p}``
     - out
     - 48
     - core_clk
     - north
     - Core-die command slot of PC *p*
   * - ``tsv_ret{b}_vld``
     - out
     - 1
     - core_clk
     - north
     - Return bus *b* carries read data this cycle
   * - ``tsv_ret{b}_sel``
     - out
     - 2
     - core_clk
     - north
     - Which PC of the bus owns it (2 × (channel mod 2) + pc)
   * - ``core_clk``
     - in
     - 1
     - own
     - north
     - Base-die PLL clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - east
     - AXI slave reset, active low
   * - ``cfg_clk_out``
     - out
     - 1
     - cfg_clk
     - east
     - Forwarded cfg_clk for the management controller
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - below
     - cfg_clk
     - east
     - AXI4-Lite slave
   * - ``scan_clk``
     - in
     - 1
     - own
     - west
     - Tester clock, shift only
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - west
     - Shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - Selects scan_clk at every root mux
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - west
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - west
     - Chain outputs

AXI4-Lite signals: ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``,
``axi_rvalid``, ``axi_rready``. There are no protection signals.

Partition ports (``cseq_chan``)
===============================

South edge, ch_clk:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ch_clk``
     - in
     - 1
     - PHY clock
   * - ``ch_rst_n``
     - in
     - 1
     - Reset, active low, asynchronous
   * - ``phy_row``, ``phy_row_par``
     - in
     - 40, 1
     - Row word and parity
   * - ``phy_col``, ``phy_col_par``
     - in
     - 32, 1
     - Column word and parity
   * - ``phy_alert``
     - out
     - 1
     - A word was rejected
   * - ``phy_ref_mark``
     - out
     - 1
     - Start of a refresh interval

North edge, core_clk (PC index 0 or 1 in the name):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_sync``
     - in
     - 1
     - Registered core reset, active high
   * - ``slot0``, ``slot1``
     - out
     - 48 each
     - Slot register of each PC
   * - ``rsv_req0_vld``, ``rsv_req1_vld``
     - out
     - 1
     - Read request
   * - ``rsv_req0_early``, ``rsv_req1_early``
     - out
     - 5
     - Earliest issue offset of the read
   * - ``rsv_req0_space``, ``rsv_req1_space``
     - out
     - 6
     - Spacing after the PC's previous read
   * - ``rsv_gnt0_vld``, ``rsv_gnt1_vld``
     - in
     - 1
     - Grant for the oldest ungranted read
   * - ``rsv_gnt0_delay``, ``rsv_gnt1_delay``
     - in
     - 5
     - Issue delay *d* (1 to 31)
   * - ``act0_vld``, ``act1_vld``
     - out
     - 1
     - An ACT issued (same cycle as the slot register)
   * - ``act0_bank``, ``act1_bank``
     - out
     - 4
     - Its bank
   * - ``act0_row``, ``act1_row``
     - out
     - 16
     - Its row
   * - ``trr0_vld``, ``trr1_vld``
     - in
     - 1
     - Targeted refresh request
   * - ``trr0_bank``, ``trr1_bank``
     - in
     - 4
     - Its bank
   * - ``trr0_row``, ``trr1_row``
     - in
     - 16
     - Its row
   * - ``trr0_pend``, ``trr1_pend``
     - out
     - 16
     - Banks with a target pending
   * - ``ref_tick``
     - in
     - 2
     - Refresh window start, one bit per PC
   * - ``cfg_trcd``, ``cfg_trp``, ``cfg_tras``, ``cfg_trtp``, ``cfg_twr``
     - in
     - 6 each
     - Timer values
   * - ``cfg_trc``, ``cfg_tfaw``
     - in
     - 7 each
     - Timer values
   * - ``cfg_trrd``, ``cfg_txp``
     - in
     - 4 each
     - Timer values
   * - ``cfg_tccd``
     - in
     - 3
     - Timer value
   * - ``cfg_trfc``
     - in
     - 8
     - Timer value
   * - ``cfg_ref_win``
     - in
     - 12
     - Refresh window length
   * - ``pd_state``
     - out
     - 1
     - Channel in power-down
   * - ``evt_row_par``, ``evt_col_par``, ``evt_row_drop``, ``evt_col_drop``, ``evt_perr``
     - out
     - 4 each
     - Running event counts, modulo 16
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Chain *k* of the partition

Behavior at the PHY port
========================

A word is captured at every ch_clk rising edge. For a word captured at edge
*n*, the outcome is decided in cycle *n* + 1 and, if the word is rejected,
``phy_alert`` is 1 from edge *n* + 1 to edge *n* + 2. A rejected word is one
of:

.. list-table::
   :header-rows: 1

   * - Case (first that applies)
     - Counted as
     - Lost flag
   * - Core side in reset, as seen in ch_clk (NOPs excepted)
     - drop, if judged after the core side has left reset
     - both PCs
   * - Parity error (NOPs included)
     - parity
     - both PCs
   * - In power-down, any word but PDX or NOP
     - drop
     - the word's PC
   * - Illegal word
     - drop
     - the word's PC
   * - Queue full (PDE and PDX need room in both row queues)
     - drop
     - the word's PC

The word's PC is its pc bit (bit 35 of a row word, bit 27 of a column word)
whatever its op, and PDE and PDX name both PCs. Row and column words are judged
separately. A row word and a column word rejected in the same cycle give one
alert cycle and are counted separately.

During ``ch_rst_n`` and for three ch_clk edges after its release, words are
ignored and ``phy_alert`` and ``phy_ref_mark`` are 0, from the second ch_clk
edge after ``ch_rst_n`` falls. Before that edge, and at power-up, they show
their registers' contents.

``phy_ref_mark`` is 1 for exactly one ch_clk cycle per tREFI, one core_clk
cycle and 2 to 4 ch_clk cycles after the start of the window of bank 0 of PC 0
(3 to 5 ch_clk cycles when ch_clk runs at core_clk's period). It continues in
power-down. It stops while the core side is in reset and marks again from the
first tREFI after core reset. A mark for a window that started before
``core_rst_n`` fell may still appear in the 7 ch_clk cycles after it falls.

Behavior at the slot and return pins
====================================

``tsv_slot{p}`` carries at most one command a cycle. Every command meets every
timer of the specification, counted in cycles at the pin. A read launched on
``tsv_slot{p}`` in cycle *S* has ``tsv_ret{b}_vld`` = 1 and ``tsv_ret{b}_sel``
= *p* mod 4 in cycle *S* + RL, with *b* = *p* / 4, and no other cycle of that
bus has ``vld`` = 1. Column commands of one PC leave in host order, and
commands to one bank leave in host order.

Conflicts
=========

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two PCs of one bus want the same return cycle
     - The round robin picks one PC per cycle. The first free wheel entry at or
       after its earliest return cycle is taken, so the other PC gets the next
       free cycle after its own earliest one. Never both.
   * - Two PCs of one bus request in the same cycle
     - Round robin from the PC after the last one granted; the other waits in
       its queue in the scheduler.
   * - A row and a column command to one bank
     - The older goes first, in the order of the PHY port and with the row
       word first within a cycle.
   * - A row and a column command to different banks
     - Order is free. A column command that is due in the slot goes first.
   * - Column commands of one PC
     - Host order.
   * - A refresh and a host command to one bank
     - A host command already pending when the window starts goes first,
       except a column command sent after a PDE (see below). A host row
       command that arrives later waits for the refresh, and a column command
       sent after that row command follows it. Any other column command to
       the bank goes first if it arrives before the refresh closes the bank.
       One that arrives later finds the bank closed and is discarded as a
       protocol error (the host broke the idle window).
   * - A targeted refresh and a regular refresh of one bank
     - The bank's window issues RFM with the target row, which counts as its
       REF.
   * - A second target for a bank that has one pending
     - Not sent; the tracker keeps the count at TRK_THRESHOLD − 1 and tries
       again at the next activate of that entry.
   * - An activate and the tracker sweep on one SRAM word
     - The activate's read-modify-write goes first. An index at or past the
       sweep pointer reads as 0.
   * - An AXI write and read
     - Of a write and a read sampled at the same cfg_clk edge, the write goes
       first and the read returns the written value. A read that the slave
       takes before the write's valid signals are sampled returns the old
       value.
   * - AXI write data and a counter increment in the same cycle
     - The clear takes effect and that cycle's increment is kept, so the
       counter reads the increment.
   * - A word during a reset
     - See the reset table of the specification. ch_clk reset: ignored.
       Core reset: rejected and alerted.
   * - PDE while a refresh is pending
     - The refresh issues first. A column command sent after the PDE does not
       hold the refresh. It waits for the PDE and is then discarded as a
       protocol error.
   * - PDX arriving while the channel is still entering power-down
     - PDE completes, then PDX issues; no word is lost.

AXI4-Lite register map
======================

The slave takes one transfer at a time and decides on the valid signals that
it sampled at the previous cfg_clk edge. It raises ``axi_awready`` and
``axi_wready`` together for one cycle once both ``axi_awvalid`` and
``axi_wvalid`` are 1, and ``axi_arready`` for one cycle on ``axi_arvalid``.
Responses: OKAY (0), SLVERR (2) for an unaligned address or a write to a
read-only register, DECERR (3) for an unmapped address. A write honors
``axi_wstrb`` byte by byte.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - [31:0] 0x43534551
   * - 0x004
     - CTRL
     - RW
     - [0] TRK_EN (1)
   * - 0x008
     - HASH
     - RW
     - [7:0] HASH_SEED (0)
   * - 0x010
     - TIMING0
     - RW
     - [5:0] tRCD (13), [13:8] tRP (13), [21:16] tRAS (30), [30:24] tRC (43)
   * - 0x014
     - TIMING1
     - RW
     - [3:0] tRRD (4), [14:8] tFAW (16), [18:16] tCCD (2), [29:24] tRTP (5)
   * - 0x018
     - TIMING2
     - RW
     - [5:0] tWR (15), [15:8] tRFC (100), [19:16] tXP (8), [28:24] RL (12)
   * - 0x020
     - REFRESH
     - RW
     - [11:0] REF_INT (219), [27:16] REF_WIN (180)
   * - 0x024
     - TRACKER
     - RW
     - [15:0] TRK_THRESHOLD (1000), [31:16] TRK_CLEAR (8192)
   * - 0x030
     - STATUS
     - RO
     - [7:0] pd_state of each channel
   * - 0x100 + 0x10 *i*
     - EVT0 of channel *i*
     - WC
     - [15:0] row parity errors, [31:16] column parity errors
   * - 0x104 + 0x10 *i*
     - EVT1 of channel *i*
     - WC
     - [15:0] row words dropped, [31:16] column words dropped
   * - 0x108 + 0x10 *i*
     - EVT2 of channel *i*
     - WC
     - [15:0] protocol errors

Unlisted bits read 0 and ignore writes. WC means that any write to the
register with an OKAY response clears its counters, whatever its strobes.
Counters saturate at 65535.

A refresh that has not issued by the end of its window (REF_WIN after its start)
is counted as a protocol error of its PC and still issued as soon as it can.

A write to REFRESH changes REF_WIN within a few cycles, but REF_INT only at the
next window start of PC 0 that comes 3 or more cycles after the write. REF_WIN
must fit both the old and the new REF_INT, so a host that raises both writes
REF_INT first and REF_WIN after the next window start of PC 0.
