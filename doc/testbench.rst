=========================
Kythnos-CSEQ testbench
=========================

The top-level testbench ``cseq_tb`` drives ``cseq_top`` from its pins alone and
checks its outputs against a reference model written from *Kythnos-CSEQ
design specification* and *Kythnos-CSEQ interface*. The hardened partition is
tested where it stands: its eight copies are the ``u_chan0`` to ``u_chan7`` of
the design, and ``dut.u_chan0`` gives the partition's power activity. Only
the ``forced`` run also drives ports inside the partitions, and only the depth
check sets the partitions' queue depth (see Runs).

``make bench-checks`` runs the bench's own checks, each on the RTL and on a
spoiled copy of it, the depth check and the ``forced`` run. The bench of earlier releases
stands at their commits (*Working on Kythnos-CSEQ*, section Changes after a
release).

Structure
=========

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/cseq_tb_pkg.sv``
     - Word formats, the register model with its write history, shared state
       of the models
   * - ``tb/cseq_ref_model.sv``
     - Reference model: the PHY port decision for each word, loss flags, the
       sequencers' host-order view of the banks, the expected command stream
       per PC, the refresh schedule and the activation tracker
   * - ``tb/tb_host.sv``
     - Host and PHY model of one channel: workload, random and scripted
       traffic, refresh windows from ``phy{i}_ref_mark``, exact
       ``phy{i}_alert`` check
   * - ``tb/tb_core_die.sv``
     - Core-die model of one PC (slot format, parity, bank state, all timers,
       refresh windows, host order) and the return-bus owner check
   * - ``tb/tb_axi_master.sv``
     - AXI4-Lite master on ``cfg_clk_out`` with protocol checks
   * - ``tb/powerup_request.sv``
     - Power-up state of the AXI slave's request flops, for ``make
       bench-powerup`` only
   * - ``tb/cseq_tb.sv``
     - Clocks, resets, the design, and the runs
   * - ``tb/cseq_tb_force.sv``
     - Forces on the partitions' ``trr*`` ports and on the row queues'
       write pointer synchronizers, compiled as a second top for the
       ``forced`` run only
   * - ``tb/bench.f``
     - The bench files in compile order
   * - ``tests/cases/contention.list``
     - The case files of the contention run, one name a line

Each ch_clk runs at core_clk's period with its own phase, ``(i + 1) / 9`` of a
period after core_clk. The refresh run makes the ch_clks 0.5% slower.
``scan_clk`` runs at its 10 ns period in all runs, so that a root mux that lets
it through in functional mode shows at once. ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0, except in the test-mode phase that ends the
``errors`` run. All models sample the design half a cycle
after the launching edge and drive it on the falling edge, so the bench does
not race the design's clock gates and muxes.

How the checks work
===================

The host model hands each word that it drives to the reference model, which
decides the word's fate at the PHY port in the order the interface gives
(core reset, parity, power-down, illegal word, full queue) and compares the
result with ``phy{i}_alert`` one cycle after capture, in each cycle. An
accepted word goes into the PC's expected stream in host order, stamped with
its capture time. The reference model applies the sequencer's rules in host
order (loss flag barrier, lost banks, discarded column commands and ACTs to
open banks), so it knows which commands reach the slot and counts the
protocol errors.

The core-die model checks each slot word as it leaves the pin:

* the format: unused fields 0, even parity over bits 47 to 1, an idle word all 0;
* the bank state: no ACT to an open bank, no column command or refresh to a
  closed one, all banks closed at PDE, only refreshes between PDE and PDX;
* the specification's timers, counted between pin cycles, with the
  register value in force when the constraint started. A constraint that starts
  from the write response to 8 cycles after it may use either value;
* host order: each column command is the next one of its PC, and each host row
  command is the next row command. A row or column command that issues while an
  older command of the other queue to its bank is still pending fails. PREs
  outside host order are accepted only for a bank with a refresh window open or
  a PDE next;
* refresh: each bank of each PC gets exactly one REF or RFM per window, from
  the window's start to its end plus 12 cycles, and RFM carries the row that
  the tracker model predicts.

Every ACT at a partition's ``act*_vld`` port leaves its slot one cycle later,
so the slots show the stream that each tracker must take in. The tracker model
counts these ACTs and predicts each targeted refresh, and in every run a REF
where a target is pending, or an RFM with no target or with another row,
fails. The tracker's own input register cannot be seen at the pins, and the
bench may not reach inside the design (sign-off rejects it, and the netlists
have no such register names), so an ACT that the top loses on its way to a
tracker shows only where it would have raised a target. At the default
threshold of 1,000 no run raises one, so only ``refresh`` and the exits at
tXP 2 of ``powerdown`` can show a lost ACT.

Each read at pin cycle *S* reserves cycle *S* + RL of its bus for its PC. The
return-bus check then requires ``vld`` and the PC's ``sel`` in that cycle,
and ``vld`` 0 (with ``sel`` 0) in the cycles that no read owns. A second
read on a reserved cycle fails at once.

At the end of each phase the bench waits for the traffic to drain, fails on any
accepted command that never reached its slot, and reads the event counters of
all channels over AXI, which must equal the model's counts.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checks beyond the models' own
   * - ``workload``
     - Each PC one column command every two cycles, reads and writes
       alternating, the reads of each bus in four phases; ACTs after each
       refresh window
     - ``FIGURE col_per_kcycle`` over 8,192 cycles from cycle 1,500; no drops.
       ``load_start_ns`` and ``load_end_ns`` mark the window
   * - ``latency``
     - Isolated reads and writes on all channels and PCs, 4 cycles apart
       between the channels of a bus
     - ``FIGURE col_latency_max``: capture edge to launching edge, rounded up,
       64 commands
   * - ``random``
     - Three quarters of the full column rate with random reads, writes,
       banks, masks, PREs and ACTs; reads of a bus limited to one a cycle
     - Drop count printed, must be 0
   * - ``contention``
     - All PCs of each bus read back to back at once, then reads and writes
       interleaved; then each case file in the list, after its own core
       reset
     - Each PC's read count; the case's ``expect`` lines; no drops
   * - ``errors``
     - Parity bursts on row, column and both words, single errors at
       alternating cycles; eleven kinds of illegal word; loss and recovery
       with PRE and ACT after an alert; row and column queue overflow behind a
       long tRAS and tRC; on each channel, NOP words in front of a full row
       queue and then a full column queue of PC 0, some beside a command of
       the other kind; NOP words with each single field bit set; then test
       mode (``test_mode`` 1, ``scan_en`` 0) with the ch_clks still running
       and two bursts of bad parity on each channel
     - Counters after each phase; the overflow accepts a contiguous run of
       words, 6 to 12, equal for both queues; no alert, count or loss for a
       NOP at PC 0's full queue, and one drop for the real word sent after
       the NOPs, which shows the queue was still full; in test mode
       ``phy{i}_alert`` moves only at ``scan_clk``'s rising edges, four times
       per channel
   * - ``powerdown``
     - First, on each channel, PDE right behind an ACT to PC 1 bank 2, so
       that the PDE still waits at the head of the row queue when bank 1's
       window of PC 1 starts. Then, on each channel, an ACT to PC 0 bank *k*
       40 cycles before bank *k*'s window, PDE in the next cycle and a read
       to bank *k* in the one after, so that the read waits behind the PDE
       while the PDE closes bank *k* and the window starts; two more windows
       down. Then channel 3 enters with its queues full of random traffic,
       channel 5 sends PDX while still entering, the others carry random
       traffic; words sent in power-down; 1,600 cycles down; exit right after
       a refresh. Then each channel leaves power-down with an ACT right
       behind its PDX, at tXP 15 and again at tXP 6. Last, at tXP 2 and
       threshold 2, one channel of each pair (0, 3, 4 and 7) leaves
       power-down seven times while the other channel of the pair stays
       down. Each exit is placed from 3 cycles before to 3 cycles after a
       window start of one of its PCs (PC 0 on channels 0 and 3, PC 1 on 4
       and 7), whose gate the refresh has opened, so that this PC issues its
       PDX one or two cycles ahead of the other. Each PC activates a row once
       before the PDE and again right behind the PDX, so the ACT of the PC
       ahead reaches the partition's port while the top still sees both
       channels of the pair in power-down
     - STATUS over AXI; the refresh goes ahead of the waiting PDE and all
       channels then enter power-down; the read behind a PDE holds neither
       the refresh nor the PDE, never reaches the slot and counts one
       protocol error; refreshes in all windows while down; the ACT to the
       just-refreshed bank issues within tRFC + 3 of its refresh; the ACT
       after each PDX is its PC's first command and issues exactly tXP after
       the PDX. At tXP 2, the PC ahead is exactly one cycle ahead in at least
       one exit of each channel, and each ACT behind a PDX completes a pair
       on an unused tracker entry, so its bank's next window must carry RFM
       with its row (56 RFM in all)
   * - ``resets``
     - Random traffic throughout. Each ``ch_rst_n{i}`` alone in turn, with a
       NOP word of bad parity at the second edge after the release and the
       first command at the third. ``core_rst_n`` alone, with a command on
       each channel in each ch_clk cycle across the edge where refusal
       starts, an AXI write waiting through the reset, and after the release a
       command at the last refused edge and the next one at the first
       accepted edge. ``cfg_rst_n`` alone during a read, with a write waiting
       at the release. Last, with all hosts idle, ``core_rst_n`` alone for 20
       cycles, and then four rounds of one to four illegal row words on
       channel 0, each followed by ``core_rst_n`` alone for 30 cycles. Then
       twelve short pulses of ``core_rst_n`` alone, still with the hosts
       idle (see Short core resets)
     - Ignored words give no alert and no count; refusal starts and ends at
       the edges of reading 4; ``cfg_clk_out`` stops in core reset;
       AXI ready rises at the second cfg_clk edge after core reset and at the
       third after ``cfg_rst_n``; the abandoned read gets no response;
       register values and timers survive ``cfg_rst_n``; every channel marks
       the first tREFI within 13 cycles of the release; EVT1 of channel 0
       reads 0 40 cycles after each release; after each short pulse, exactly
       one mark of one cycle on every channel, in place
   * - ``axi``
     - With ``make bench-powerup``, the AXI slave's request flops start as a
       write of 0 to TIMING0. All registers: reset values, RW with unlisted
       bits set, byte strobes,
       RO, unmapped and unaligned addresses, write and read in one cycle,
       counter clear, timers written under random traffic. On each channel
       and event register, a stream of one event a cycle (parity errors on
       both words, illegal words, or reads of closed banks on both PCs) met
       once by a clear and once by a read, presented at the same point of the
       stream
     - Responses and read data against the register model; the count that
       the clear keeps (its own cycle's event included) and the count that
       the read returns (without its cycle's event) add up to the 16 events
       of the stream, and AXI ready comes at the same distance from the
       stream for both
   * - ``refresh``
     - Threshold 2 and HASH_SEED 0xF0 from reset; ACTs on channel 6 before and
       after the sweep, a second target while one is pending, counts across a
       tREFI boundary; random traffic on the other channels with ch_clk 0.5%
       slower, following the marks; a lone target on channel 0; then, at tCCD
       7 on every channel and each PC in turn, a read sent just before its
       bank's idle span behind 16 writes to another bank, so that it still
       waits in the column queue when the window starts. Then, on both PCs of
       every channel, bank *k* opened 40 cycles before its window, and an ACT
       and a read to bank *k* sent 2 and 3 cycles into the window, while the
       refresh still waits for tRP after closing the bank. Last, REF_INT 64
       (tREFI 1,024 cycles, REF_WIN 48, tRFC 24): an ACT 8 cycles into the
       window of each bank of each PC, and then threshold 3 with two ACTs
       to one row of bank 10 in every tREFI, TRK_CLEAR 1 for two tREFI and 2
       for the next two. Then REF_INT 600, written in bank 15's interval of
       PC 0, and two intervals of 600 cycles. Last, REF_WIN is written right
       after a window start of PC 0, once to 180 and once to 48, and an ACT,
       PRE and ACT to another bank of PC 1 at tRC 127 hold PC 1's next
       refresh about 100 cycles into its window
     - Windows from the first cycle after reset; RFM counts per tREFI; the
       queued read issues before the refresh closes its bank; in the window
       of the open bank the ACT issues exactly tRFC after the refresh, the
       read after the ACT, and the PC's later windows are all served; the
       first mark after the new REF_INT where reading 11 puts it; each ACT
       inside a window issues exactly tRFC after its bank's refresh; RFM on
       all PCs in the third of the four tREFI and in no other; at REF_INT
       600 the mark at once and all windows in place, past position 511 of
       the interval; the held refresh counts no protocol error at REF_WIN
       180 and exactly one at REF_WIN 48, so the new REF_WIN applies at once
       and a late refresh is counted
   * - ``idle``
     - All channels in power-down for 4,000 cycles, then random traffic on
       all buses. Then all channels in power-down again and each reset alone:
       ``cfg_rst_n`` with a write waiting, each ``ch_rst_n{i}`` with an ACT
       at the third edge after its release, and ``core_rst_n`` with the first
       command at the first accepted edge
     - ``FIGURE idle_start_ns`` and ``idle_end_ns`` around the window; no
       grant lost behind a bus clock gate after the exit. ``cfg_rst_n`` and
       ``ch_rst_n{i}`` leave the channels in power-down, and the ACT is
       dropped and counted; core reset brings all channels up, and its
       first command issues
   * - ``order``
     - On all channels and both PCs at once: after a parity error, column
       commands to all open banks; ACT and a column command to its bank in
       one word, 16 pairs with spare row words that shift the queue positions; with
       tRC 90, ACT, PRE, ACT, PRE sent at once to each bank, and to the bank
       refreshed last as soon as its window ends; at tCCD 7, a PRE right
       behind a read that waits in a wrapped column queue, the read in each of
       the eight slots in turn
     - Column commands after the loss discarded and counted until their
       bank is opened again; the core-die model's order, tRAS, tRC and tRP
       checks with each row command waiting in the queue
   * - ``sequencer``
     - Seven steps. ``row_past_read`` first (section Row words past a
       waiting read). ``late_refresh``: at REF_INT 400,
       REF_WIN 150, tRAS and tRP 63, tRC 127 and tRFC 8, channel 5 PC 0
       opens bank *k* 250 cycles before its window and sends ACT, PRE, ACT,
       PRE, ACT of bank *k* + 8 at once 60 cycles before it, so the refresh
       of *k* waits for them past the window's end; ACT *k* and a read of
       *k* follow 170 and 172 cycles into the window. Then at REF_INT 4095
       and REF_WIN 300, on channel 6 PC 1 (``among_writes``), an ACT of bank
       2 and 400 cycles of writes to it in every other cycle, with ACT or PRE
       of bank 9 every 30 cycles in the cycles between, four times with the
       writes starting 1 to 4 cycles after the ACT. ``long_stream``: the same
       for 2,000 cycles with a row word every 150 cycles, again at four
       starts. ``slow_row``: at tRCD, tRAS and tRP 63 and tRC 127, channel 7
       PC 0 opens banks 6 and 11, and after 70 idle cycles writes bank 6 in
       every even cycle for 1,900 cycles and sends PRE or ACT of bank 11 in
       odd cycles while the row queue has room; from cycle 600 every 200th
       write is a read of bank 11. ``read_after_write``: at REF_INT 4095, on
       every PC, ACT of bank 2, 40 cycles later ACT of bank 5, a write of
       bank 5 0 to 3 cycles after it (so it waits for tRCD) and a read of
       bank 2 in the next cycle, at tCCD 3 to 7. ``precharge_wait``: at
       REF_INT 4095, on every PC, banks 0 to 3, 4 to 7, 8 to 11 and 12 to 15
       in turn, each bank 5 cycles after the previous one: ACT with a read
       in one word and PRE 20 cycles later, then 70 cycles after the first
       ACT a second ACT, a write 20 cycles after it and PRE in the next cycle
     - ``late_refresh``: the ACT issues exactly tRFC after the late refresh
       and the read follows it; EVT2 counts only the lateness.
       ``among_writes``: the bound on each row word's wait (reading 16) and
       no drop. ``long_stream``: a word sent to a possibly full row queue is
       left to the alert, but every accepted word reaches its slot, the PC's
       refreshes go on, and no word is dropped. ``slow_row``: each read
       follows every older PRE and ACT of its bank (the core-die model's
       order check). In the last two steps the host sends a row word only
       while the model holds at most six of the PC's row words, and a column
       word while it holds at most four column words, so that a repaired
       sequencer drops nothing. ``read_after_write``: the core-die model's
       tCCD check between the write and the read. It was added for a copy of
       the reservation client whose bound after a write loses its lowest bit,
       which it fails (PC2: RD after 2 cycles, tCCD needs 3). On release 1.3's
       RTL every run fails first at the missing mark after reset, so the step
       was not judged there. ``precharge_wait``: the read and the write keep
       tRCD after the ACT of their word, the second PRE keeps tWR, and every
       row word of every PC keeps the bound on its wait. tRAS binds the first
       PRE, well after the read's tRTP has run out, and tWR binds the second
   * - ``forced``
     - Not in the run list (see below). On all channels, an ACT and a read of
       one bank in one word while the row queue's write pointer synchronizer
       output is held 1 cycle (channels 0 to 3) or 2 cycles (channels 4 to
       7) longer than the column queue's (``pointer_skew``). Then at tXP 2,
       one channel of each pair (0, 3, 4 and 7) leaves power-down three times
       while the other channel stays down, from 1 cycle before to 1 cycle
       after a window start of the reading PC (PC 0 on channels 0 and 3, PC 1
       on 4 and 7), with an ACT and a read to that PC in the second word
       behind the PDX and an ACT to the other PC right after, whose row
       pointer synchronizer output is held 1 cycle (``read_ahead``). Then at
       REF_INT 64 and REF_WIN 48, a targeted refresh driven for one cycle on
       each PC's ``trr`` port of its partition, from 4 cycles before to 11 cycles
       after the window start of one bank, a different cycle on each PC
       (``target_at_ref``)
     - Each read reaches its slot after its ACT. In ``read_ahead``, the
       reading PC's ACT issues exactly tXP after its PDX, the other PC's PDX
       at least 3 cycles after that PDX, and all 12 reads reach their slots.
       Each target shows on
       ``trr{pc}_pend`` and is used as RFM of its row in that window or the
       bank's next one, so a target lost as its bank's REF issues fails as a
       REF with the target pending

A run ends with ``BENCH PASS`` only when no check failed, else with
``BENCH FAIL`` and the first failure. A watchdog ends a run after 200 us of
simulated time. ``+seed=N`` changes the random traffic and ``+trace_pc=N``
prints the slot commands of one PC and the words of its channel.
``+step=NAME`` runs one step of ``sequencer`` or ``forced`` alone.

The ``forced`` run drives ports inside the design, which the pins cannot
reach in a chosen cycle: the tracker raises a target a few cycles after its
ACT, at least tRC before that bank's next REF, and both queue pointers of a
PC cross in equal synchronizers. Sign-off rejects a bench that reaches inside
the design, and the netlists have no such names, so these forces stand in
``tb/cseq_tb_force.sv``, a second top that only ``make bench-forced``
compiles, in the four-state simulator on the RTL. CI runs it on every landing
as part of ``make bench-checks``. The run fails when that top is missing. The
force on a synchronizer holds its output at the old value from the edge at
which it would change, so that the row pointer
arrives in the core domain one or two cycles after the column pointer that
moved on the same ch_clk edge.

The depth check runs the whole run list with the partitions at
``QUEUE_DEPTH`` 12, the largest depth that the specification allows. The top
instantiates every partition at its default depth of 8, and sign-off rejects a
bench that overrides a parameter, so ``tb/cseq_tb_depth.sv``, a second top that
only ``make bench-depth-check`` compiles, sets the depth of ``u_chan0`` to
``u_chan7`` with ``defparam``, in the four-state simulator on the RTL. CI runs
it on every landing as part of ``make bench-checks``. At depth 8 the queues'
pointers use the reflected Gray code itself. At depth 12 they count modulo 24
and their code is cut from the middle of the 5-bit reflected code, at an
offset of 4, and each code is XORed with the offset's own code (``00110``) so
that pointer 0 is code 0. Only a depth other than a power of two runs that
offset through the pointer encode, the decode on both sides of the crossing
and the fill and visibility that they give. The bench learns the depth from
the first overflow in ``errors`` and sizes its full-queue phases from it, so
the runs need no other change. The check requires every run to pass and the
``errors`` run to find 12 words in both queues, which also shows that the
override took effect.

Short core resets
=================

Core reset is asserted asynchronously, so a pulse on ``core_rst_n`` restarts
the core side whatever its length, even one that meets no core_clk edge. The
``resets`` run ends with twelve such pulses, all hosts idle. ``core_rst_n``
falls a quarter period after a core_clk rising edge and rises a quarter period
after the first to fifth edge that follows, or half a period after it fell,
so that it meets no edge at all. Each of these six lengths is given twice.
The first pulse comes 20 cycles after the second mark since the previous core
reset, and the second comes once the first pulse's own first mark has passed.
The window start reaches ch_clk as a toggle (*Kythnos-CSEQ design
specification*, Refresh), which is therefore 0 at the first pulse and 1 at
the second.

After each pulse every channel must mark the first tREFI exactly once, with a
mark one ch_clk cycle long that sits where reading 3 puts it for the window
starting 3 cycles after the first edge that sees ``core_rst_n`` high (reading
2). The pulse after one mark is judged to the end of that tREFI, and the pulse
after two marks up to the next pulse. A missing mark, a second mark, a mark of
two cycles or one out of place fails with the channel, the pulse and the
cycle, for example::

    CHECK FAILED: resets: ch0: phy_ref_mark 2 ch_clk cycles long from cycle 15316, after core_rst_n low across 1 core_clk edge after 2 marks (released at cycle 15311)

The reference model's own mark check runs alongside and fails on the same
marks. The pulses after two marks come first because the two pulses of a
length are then one mark apart, so they meet both values of the toggle even
in a design whose short reset leaves the toggle as it was. In the other
order, the RTL of commit 834f949 passed the whole run. The pulses add about
25,000 cycles (28 us) to the run, nearly all of them in the six tREFIs that
lead to the second marks.

Row words past a waiting read
=============================

The ``row_past_read`` step, which opens the ``sequencer`` run, checks that a
row command passes an older column command to another bank (*Kythnos-CSEQ
design specification*, Order between the two queues). The core-die model
cannot see this, because a row word held too long breaks no timer and no
order. At REF_INT 4095 and tRCD 63, every PC gets an ACT of bank A with a read
of A in the same word, then 0, 5 or 6 writes of A, and then an ACT of bank B
alone. The read may not be dispatched until its ``early`` fits in 31 cycles,
so it sits at the head of the column queue for about 32 cycles after ACT A
issues. ACT B must issue before the read, and at most 3 cycles later than
tRRD after ACT A or than its own capture distance from ACT A, whichever is
larger. On the RTL it issues exactly there, 4 cycles after ACT A behind a
lone read and 12 or 14 cycles after it behind 5 or 6 writes.

The step has seven rounds, each drained for 150 cycles. Spare PREs of a
closed bank before ACT A put ACT B in row slot 4 in every round. The writes
are chosen from the read's column slot, so that the read goes through slots
0, 1, 8, 9, 15, 6 and 7. ACT B is then judged with the column read pointer and its own
recorded pointer in one lap, with the read in the first slot of the second
lap, and with the column queue wrapped behind a read in slot 7 or 15, whose
writes fill slots 0 to 5 of the next lap. The step adds about 5 us to the
run (half a second in Verilator), most of it spent waiting for the new
REF_INT to take effect.

Each copy of the RTL below passes every other run and fails this step, in
the four-state simulator. Each change is made in the one instance named. The
copies were made by hand outside the repository, so these failures cannot be
repeated from a checkout.

.. list-table::
   :header-rows: 1

   * - Change
     - First failure
   * - ``u_col_queue0``: entry 4 of ``visible`` in the branch for pointers in
       different laps, with ``i < write_index`` inverted
     - PC0: ACT bank 1 issued 34 cycles after ACT bank 0, bound 17, behind a
       read of bank 0 in column slot 15
   * - ``u_seq1``: in ``slots_before`` for row entry 4 against the column read
       pointer, the same-lap term of column slot 2 held at 1
     - PC1: ACT bank 1 issued 34 cycles after ACT bank 0, bound 7, behind a
       read of bank 0 in column slot 0
   * - ``u_seq0``: in ``slots_before`` for row entry 4 against the column read
       pointer, the read pointer counted in the second lap from 9 instead
       of 8 for column slot 4
     - PC0: ACT bank 1 issued 34 cycles after ACT bank 0, bound 7, behind a
       read of bank 0 in column slot 8

All three make the row word wait until the column read pointer reaches its
recorded pointer, that is, until the read is dispatched. The first hides a
written entry of the new lap from the order check while the read pointer is
still in slots 5 to 7 of the old lap. The other two count a column slot as
older when it is empty. In the other runs the column words ahead of a row
word leave within a few cycles, which the bound of ``among_writes`` allows.

Case files
==========

The contention run reads ``tests/cases/contention.list`` and runs each file
that it names, in the format of the directed cases described beside them. A
name in the list whose file is missing fails the run, as does a line that
cannot be read in full (a line is read only if it has the fields of its kind
and no others). A new case file, including each counterexample of the
reservation protocol model, must be added to the list.

Readings of the specification
=============================

Where the specification leaves a choice open, the bench takes the reading
below.

#. The window in which either timer value is accepted runs from the write
   response to 8 cycles after it. The specification says a new value applies 6
   cycles after the write reaches the register file and never before the write
   response. The pin is one register after the slot register, so 8 cycles
   covers both.
#. The first refresh window starts 3 cycles after the first core_clk edge that
   sees ``core_rst_n`` high (synchronizer, its register and the top's copy).
   Windows start 4 cycles early and may end 12 cycles late at the pin, to cover
   the tick, the partition's port register and the slot registers.
#. Every ``phy{i}_ref_mark`` is compared with the window start of bank 0 of
   PC 0 in the core-die model's schedule, which is the cycle in which that
   window's tick sits in the partition's ``ref_tick`` port register. The mark
   must rise one core_clk cycle and 2 to 4 ch_clk cycles after the start of
   that cycle (3 to 5 ch_clk cycles at equal periods), with 10 ps of slack for
   the simulator's rounding of the clock periods. Every tREFI must have
   exactly one mark. A missing mark is found at the channel's next mark, when
   ``core_rst_n`` falls, and at the end of the run. A tREFI whose mark would
   come while the channel is in ch_clk reset or in the test-mode phase may
   have none. A mark for a window that started before ``core_rst_n`` fell may
   still come in the next 7 ch_clk cycles, and any other mark during core
   reset fails.
#. Core reset reaches the partitions' port registers at the second core_clk
   edge after ``core_rst_n`` falls (the synchronizer asserts at once, then
   ``core_rst_sync`` and the port register each take an edge). The
   partition's synchronizer passes it to ch_clk in two edges, so the word
   captured at the second ch_clk edge after that port register edge is the
   first one refused. At the release the port register leaves reset one
   core_clk edge after the release completes (the third edge after
   ``core_rst_n`` rises). The word at the second ch_clk edge after that is
   still refused, one edge past the synchronizer, and the word at the third
   is the first one accepted. This is the earliest reading of the
   specification and lies inside its 5 ch_clk cycles after the release.
   Each boundary is checked from both sides: each channel sends a command
   in each cycle across the first, and a command at the last refused edge
   and at the first accepted edge of the second.
#. Words refused during core reset are checked by ``phy_alert``. The top's
   counters restart at 0 with core reset, and the specification does not say
   whether refused words reach them, so the bench clears the drop counters
   once the refused words have settled. Whether refused words reach the
   top's counters is not checked.
#. PDE may issue only when all banks are closed and all constraints that an
   ACT to any bank and a column command would meet hold. "Every timer has run
   out" is read as this, which also allows a tFAW counter that only holds the
   fifth ACT.
#. A word sent between PDE and the moment the channel is in power-down, or
   between PDX and the moment it has left, has an undefined fate at the port.
   The hosts send only NOPs then, with two exceptions. The ``powerdown`` run
   sends a read in the cycle after a PDE that still has to close a bank and
   wait for a refresh and tRFC, so the channel cannot be in power-down yet
   and the port accepts the read. The sequencer must then discard and count
   it, as the conflict table gives for a column command after a PDE. The
   exits at tXP 2 of ``powerdown`` and ``forced`` send ACTs and reads from the
   second word behind a PDX that the port accepts in power-down. The word
   right after such a PDX is still judged as in power-down, and the port
   accepts the later ones (*Kythnos-CSEQ design specification*, Power-down
   control). The bench takes power-down as certain 16 cycles after both PCs
   have issued PDE, and left 16 cycles after both have issued PDX.
#. A refresh PRE or power-down PRE must close an open bank.
#. Any accepted write to an event counter register clears it, whatever its
   strobes. An unaligned address gives SLVERR before the map is looked up, so
   an unaligned unmapped address gives SLVERR. Read data of an error response
   is not checked.
#. AXI ready after ``cfg_rst_n`` rises is launched at the third cfg_clk
   edge when valid is already waiting. After core reset, "AXI from
   the first cfg_clk edge" is read as the first edge capturing a waiting
   valid in the slave's input register, so ready rises at the second edge,
   one cycle after valid as in any transfer.
#. After a change of REF_INT the old interval runs on to the next window
   start of PC 0, and the banks count on from there with the new one
   (*Kythnos-CSEQ design specification*, Refresh). The write reaches the
   timebase a few cycles after its response, so a window start up to 8
   cycles after the response may still see the old value. The bench places
   the window start of bank 0 for both cases, requires the first mark after
   the write to fit one of them as reading 3 gives, and takes that start as
   the schedule's anchor. Until that mark the hosts send no traffic and
   refreshes are not checked, and for REF_WIN + 24 cycles after it any
   refresh is accepted.
#. The host keeps each bank idle from 32 cycles before its window start to 8
   cycles after its end, wider than the 24 cycles and window that the
   specification asks for. A row command that waits for a bank timer holds the
   whole row queue and the column commands behind it, so the host also keeps
   tRC, tRP and tRAS itself before it sends an ACT or PRE, and never sends a
   column command to a bank that the same cycle precharges.
#. The powerdown run breaks the idle window once, on purpose: the ACT that
   shows the bank is ready exactly tRFC after a refresh in power-down must come
   inside the window. The refresh run does the same on each bank of each PC
   at REF_INT 64 with an ACT 8 cycles into each window, which must issue
   exactly tRFC after the bank's refresh.
   The specification's own order (a host row command waits only while the
   refresh is pending) makes this well defined. The refresh run also breaks
   the window of a bank that is still open at the window start, with an ACT
   and a read right behind it. The reference model puts a host row command
   that arrives after a window start behind that bank's refresh, so the ACT
   finds the bank closed while the refresh still waits for tRP, and the
   refresh then leaves the bank open. A column command that arrives between
   the window start and the refresh's PRE may go either way, so the hosts
   never send one.
#. The tracker model treats an ACT as lost if the sweep cannot yet have reached
   its word (fewer cycles since reset than the word's address less 24), and as
   counted if the sweep has surely passed (more than the address plus twice
   the PC's ACTs plus 48). Between the two the count is unknown, and a run
   fails if such a count could reach the threshold. A target raised less than
   20 cycles before a window may give REF or RFM.
#. The specification names only the modes func and shift. The ``errors`` run
   ends with ``test_mode`` at 1 and ``scan_en`` at 0, where the root muxes
   pass ``scan_clk`` (the clock mux wrapper's function) and the flops of a
   netlist take their functional input, so that the RTL and the netlists behave
   alike there. Shift itself is left to the scan shift check, because the RTL
   has no chains.
#. A row word that waits only for the slot reaches the pin soon after it
   becomes eligible, since column words of the traffic envelope leave the
   slot free in every other cycle and a row command that loses the slot tries
   again in the next one (*Kythnos-CSEQ design specification*, Slot
   arbitration). The specification gives no figure for this wait, so the
   ``sequencer`` run takes a bound: a row word must reach the slot pin within
   15 cycles of its capture, or within 4 cycles of the cycle in which the
   timers allow it at the pin, whichever is later. These are tRAS, tRTP and
   tWR for a PRE, and tRP, tRC, tRFC, tRRD and tFAW for an ACT. The 15 cycles
   are the 10 of an uncontended column word (Data flow and latency), one slot
   lost to a column command, one cycle of the order hold for an arriving
   column word, and three cycles of margin. The 4 cycles are the same two
   cycles and two of margin. Only the PC's oldest waiting row word is judged,
   once per cycle, and not while an older column word to its bank is still
   pending. The ``among_writes`` step judges PC 13, and ``precharge_wait``
   every PC.

What is not checked
===================

* Counter saturation at 65,535. A counter takes at most one event per ch_clk
  cycle, so reaching it needs at least 65,535 cycles (72.8 us) of errors on one
  channel. The counters cannot be preloaded, and any write clears them. That
  is twice the 37 us of the longest run (``resets``), and the sign-off
  bench check repeats all runs for each netlist start and each mutant.
* Whether refused words during core reset reach the top's counters (reading 5).
* Short core resets under traffic, in power-down or with ch_clk slower than
  core_clk. The short pulses of ``resets`` are given with all hosts idle and
  equal clock periods.
* TRK_CLEAR at its reset value of 8,192 tREFI. Only the short values 1 and 2
  are run.
* The windows between a REF_INT write and the first mark after it, and the
  exact window start at which the new value takes effect within the 8 cycles
  after the write response (reading 11).
* Words in the transitions of power-down (reading 7), other than a read sent
  right behind a PDE that cannot issue yet and the words from the second on
  behind a PDX accepted in power-down.
* The combined write of a larger REF_INT and REF_WIN, which the
  specification forbids while the old interval runs. The held refresh above
  changes REF_WIN alone.
* An ACT lost on its way to a tracker in runs at the default threshold. The
  bench sees a tracker's input only through the targets that it raises (see
  How the checks work).
* Queue depths other than 8 and 12. The depth check runs only the largest
  depth that the specification allows, and depths 6, 7 and 9 to 11, which
  have other offsets, are not run.
* Depth 12 in sign-off's bench and mutant checks, in Verilator or on a
  netlist. Sign-off's bench may not override a parameter, and both levels are
  laid out at depth 8, so depth 12 runs only in ``make bench-depth-check``,
  in the four-state simulator on the RTL.
* A row pointer captured later than the column pointer of the same PC other
  than in the ``forced`` run, which is not part of sign-off's bench check and
  does not run on the netlists. The same holds for a target that meets its
  bank's REF at the ``trr`` port.
* The load of tXP at PDX when tXP is 0. The control mutant that inverts bit 1
  of ``less_one``'s zero result in ``xp_wait`` of ``u_chan3.u_seq0`` acts
  only at tXP 0, outside the legal range of 2 to 15, so no run that keeps to
  the specification can show it. ``less_one`` is expanded at each of its
  uses, and this mutant sits in the use on the register value at PDX, not
  in the count down, so an expired count still stays at 0. It survives in
  runs ``mut_top4`` (run record *Testbench and mutants*, Mutants after the
  new checks), ``rel16`` and ``rel17``.
* The load of tRRD at an ACT when tRRD is 0. The partition's control mutant
  that inverts bit 3 of the same zero result in ``rrd_wait`` of ``u_seq1``
  sits in the use on the register value as well. It makes an ACT wait 8
  cycles for the next one only at tRRD 0, below the legal minimum of 2, and
  survives in runs ``rel16`` and ``rel17``.
* The reset value of ``ccd_wait`` in the reservation client. The counter
  holds a write for tCCD after a column command issues, and core reset clears
  it. Core reset leaves the PC's clock gate open, so a wrong reset value
  counts down at once, and a column command reaches the client no earlier
  than 7 cycles after the release. The port still refuses the word at the
  second ch_clk edge after the release (reading 4), and the queue adds its
  write, two synchronizer flops and the cycle of visibility. A copy of the RTL
  whose ``u_rsv1`` resets the counter to 2, as the mutant that survives the
  partition's mutant check does, passes every run.

Each check seen to fail
=======================

Each check below was run once by hand against a deliberately wrong
expectation, in a copy of the bench of commit bf6f623 outside the repository,
and each run failed. The copies are not in the repository, so these runs
cannot be repeated from a checkout, and they are not rows of the run table.

.. list-table::
   :header-rows: 1

   * - Wrong expectation
     - Run
     - Failure seen
   * - tRCD one cycle longer
     - workload
     - RD after 13 cycles, tRCD needs 14
   * - Slot parity inverted
     - latency
     - slot word has bad parity
   * - Return cycle one late
     - latency
     - vld in a cycle with no read owning it
   * - Column address of the next host command plus one
     - latency
     - RD on the slot, host order expects another column
   * - Alert expected without a parity error
     - errors
     - phy_alert 1, expected 0
   * - Protocol error count plus one
     - latency
     - EVT2 reads 0, expected 1
   * - Refresh window 180 cycles shorter
     - random
     - no refresh of bank 0 in its window
   * - tRCD reset value 14
     - axi
     - TIMING0 reads tRCD 13, expected 14
   * - RFM row plus one
     - refresh
     - RFM row differs from the target
   * - Mark 8 cycles later
     - idle
     - phy_ref_mark out of place
   * - All older row commands treated as the same bank
     - random
     - column command passed an older row command to its bank
   * - PDE 5,000 cycles after the last ACT
     - powerdown
     - PDE check failed
   * - One drop expected in the workload
     - workload
     - workload: 0 words dropped
   * - Queue depth at most 7
     - errors
     - row queue overflowed after 8 words
   * - One more read expected in a case file
     - contention
     - slot 0 carried 4 reads, expected 5
   * - ACT after exit within tRFC - 7
     - powerdown
     - ACT after exit waited 100 cycles
   * - AXI ready at the fourth edge after ``cfg_rst_n``
     - resets
     - AXI ready at edge 3, expected 4
   * - Write mask taken as unused
     - workload
     - WR slot word has unused fields set
   * - ACTs before the sweep counted
     - refresh
     - bench cannot predict the tracker count
   * - New timer value applied at once
     - axi
     - WR after 2 cycles, tCCD needs 3

The later checks were each run once by hand in the four-state simulator on a
spoiled copy of the bench or of one RTL file, made in the build folder, and
each run failed. The bench and RTL were those of commit 5d30be9 (run
``bench_top3``), and for the row on bit 9 of the position those of commit
69f597e (run ``bench_top4``). The rows on the refresh's waits used the bench
of the refresh fix and the RTL of commit cc86167. The RTL copies of
``chan_bank_seq`` and ``top_ref_timebase`` are the files as they stood before
the fixes under *Faults found*. These copies are not in the repository
either, and the runs are not rows of the run table. Only the tRFC-load copy
can be rerun from a checkout, by the make target below.

.. list-table::
   :header-rows: 1

   * - Spoiled copy
     - Run
     - Failure seen
   * - Bench: ACT inside a window expected tRFC + 1 after the refresh
     - refresh
     - ACT to bank 0 issued 24 cycles after its refresh (256 checks)
   * - RTL: bank 5 of every sequencer does not load tRFC at its refresh
     - refresh
     - PC0: ACT after 9 cycles, tRFC needs 24 (all PCs). The bench before
       these checks passed ``refresh``, ``powerdown``, ``random`` and
       ``workload`` on this copy
   * - Bench: first command after PDX expected at tXP + 1
     - powerdown
     - first command after PDX was 0 (ACT) after 15 cycles (16 checks)
   * - RTL: ``chan_bank_seq`` before the refresh went ahead of a PDE
     - powerdown
     - PC1: no refresh of bank 1 in its window (all odd PCs)
   * - RTL: ``top_ref_timebase`` taking a new REF_INT at once
     - refresh
     - PC1: no refresh of bank 0 in its window (all odd PCs)
   * - Bench: the first mark after a new REF_INT one window early, or with
       the old interval to the mark
     - refresh
     - first phy_ref_mark after the new REF_INT at cycle 12482, expected 1 to
       8 cycles after 12324 (or 14029)
   * - RTL: a counter clear loses the event of its own cycle
     - axi
     - ch0 EVT0 count 0: clear left 7 and the read then gave 15, expected 16
   * - RTL: the timebase's PC 0 tick ignores bit 9 of the position
     - refresh
     - PC0: REF of bank 1 outside its refresh window (all even PCs), at
       REF_INT 600
   * - Bench: the tracker cleared every TRK_CLEAR + 1 tREFI
     - refresh
     - PC0: REF of bank 10, but target row 424 has been pending since cycle
       15656 (all even PCs)
   * - Bench: refusal from one ch_clk edge earlier, then one edge later
     - resets
     - ch0: phy_alert 0, expected 1, then ch0: phy_alert 1, expected 0
       (all channels)
   * - Bench: after core reset, the last refused word expected accepted, then
       the words one edge later
     - resets
     - ch0: phy_alert 1, expected 0 (60 checks), then ch0: phy_alert 0,
       expected 1 (32 checks)
   * - Bench: after ``ch_rst_n``, the last ignored word expected judged, then
       the words one edge later
     - resets
     - ch0: phy_alert 0, expected 1 (row 0000000000 par 1 reason 2), then
       ch0: phy_alert during or right after ch_rst_n
   * - Bench: AXI ready expected at the first cfg_clk edge after core reset
     - resets
     - AXI ready rose at cfg_clk edge 2 after core reset
   * - Bench: the ACT after ``ch_rst_n`` in power-down expected accepted
     - idle
     - ch0: phy_alert 1, expected 0 (all channels)
   * - RTL: ``chan_bank_seq`` as committed at cc86167, whose refresh waited
       for column words that an older row word held
     - powerdown
     - PC0: no refresh of bank 3 in its window (every even PC, then every
       later bank), then ch0: both PCs did not enter power-down within 600
       cycles (every channel). The bench before the read behind a PDE passed
       ``powerdown`` on this copy
   * - The same copy
     - refresh
     - PC0: no refresh of bank 4 in its window (every PC, then every later
       bank), then refresh: PC0: no ACT to bank 4 since its broken window
       started (every PC). The bench before the broken window of an open bank
       passed ``refresh`` on this copy
   * - Bench: the ACT in the broken window of an open bank expected tRFC + 1
       after the refresh
     - refresh
     - refresh: PC0: ACT to bank 4 issued 100 cycles after its refresh, tRFC
       is 100 (every PC)
   * - RTL: ``chan_pd_ctrl`` taking REF_WIN only at PC 0's window start
     - refresh
     - AXI: 108 reads 00000001, expected 00000000
   * - RTL: ``chan_pd_ctrl`` never counting a late refresh
     - refresh
     - AXI: 108 reads 00000000, expected 00000001

``make bench-rfc-check`` repeats the tRFC load copy in the four-state
simulator and requires the ``refresh`` run to fail on it, with the first
failure ``PC4: ACT after 9 cycles, tRFC needs 24``. With the bench from before
these checks the target itself fails, because the run passes on that copy.

The ``precharge_wait`` step of ``sequencer`` was added for three control
mutants of ``chan_bank_seq`` that survive run ``rel16``, each in one bank of
one sequencer. Each was made by hand as a copy of ``chan_bank_seq`` that
changes only that instance, run in the four-state simulator, and the step
failed on each and passes on the RTL:

.. list-table::
   :header-rows: 1

   * - Spoiled copy
     - Why the earlier runs passed
     - First failure of ``precharge_wait``
   * - ``rtp_wait`` of bank 14 in ``u_chan5.u_seq0`` goes from 0 to 32
       instead of staying at 0
     - A PRE of that bank waits up to 31 cycles longer than its timers,
       which only the wait bound can see, and ``among_writes`` judged PC 13
       alone. A PRE right behind a read still issues at tRTP, because the
       read loads the count.
     - PC10: row op 2 bank 14 (command 82) still waits 21 cycles after its
       capture, bound 15, and 5 cycles after its timers allow it, bound 4
   * - ``wr_load`` of bank 14 in ``u_chan2.u_seq1`` held at 0
     - No run sent a PRE to that bank within tWR of a write whose tWR
       outlasts its tRAS
     - PC5: PRE after WR after 11 cycles, tWR needs 15
   * - ``col_wait`` of bank 12 in the partition's ``u_seq1`` loaded with 0
       at an ACT (the zero test of ``less_one`` inverted), in the copy only
       in ``u_chan0``
     - The ACT and column pairs of ``order`` use the first eight banks of
       each PC that are clear of refresh, and no other run sends a column
       command to that bank within tRCD of its ACT
     - PC1: RD after 7 cycles, tRCD needs 13

``make bench-precharge-check`` runs the step in the four-state simulator on
the RTL, where it must pass, and on two copies of ``chan_bank_seq`` that
change bank 14 of every sequencer, since a one-line copy cannot pick an
instance: one whose expired tRTP count restarts at 32, and one whose writes
do not load tWR. Each copy must differ from the RTL in one line, and the
step must fail on each::

    BENCH FAIL: PC0: row op 2 bank 14 (command 82) still waits 21 cycles after its capture, bound 15, and 5 cycles after its timers allow it, bound 4
    BENCH FAIL: PC0: PRE after WR after 11 cycles, tWR needs 15

A word asked for at a ch_clk edge that has already passed fails the run
instead of going out late, so a directed word cannot slip to a later edge
unseen. Asking for the first edge after the release of core reset, which
has passed when the release is done, gave ``bench: ch0 word asked for an edge
that has passed``.

The test-mode check is seen to fail on a spoiled design instead.
``make bench-test-mode-check`` runs the ``errors`` run in the four-state
simulator on the RTL, where it must pass, and on a copy whose root muxes pass
the functional clock in test mode as well, where it must fail::

    BENCH FAIL: ch4: phy_alert moved 6.715 ns after scan_clk rose in test mode

The NOP words at PC 0's full queues are judged by the reference model, which
never expects an alert for a NOP. ``make bench-nop-check`` runs the ``errors``
run in the four-state simulator on a copy of ``chan_phy_in`` whose full-queue
drop conditions lack their NOP term, so that a NOP at a full queue of PC 0 is
dropped, and requires the failure. In Verilator the same copy failed on all
channels (1,240 checks in all). That run was made once by hand at commit
288f352 (run record *Testbench and mutants*, NOP words at a full queue of PC
0) and is not a row of the run table::

    BENCH FAIL: ch0: phy_alert 1, expected 0 (row 0000000000 par 0 reason 0, col 00000000 par 0 reason 0)

In the four-state simulator a copy with only the row term removed failed at
the row queue, and one with only the column term removed failed at the column
queue, each with an alert for an all-zero word, so each queue's NOP words are
checked on their own. These two copies were also run once by hand at that
commit.

An ACT at a partition port opens its bus's port gate through its own valid
while the top still sees both channels of the pair in power-down, which is
what the exits at tXP 2 of ``powerdown`` need. ``make bench-port-gate-check``
runs ``powerdown`` in the four-state simulator on the RTL, where it must pass,
and on a copy of ``top_clk_rst`` whose port gates' enable lacks the
``act_vld`` term, where it must fail. On that copy the ACT of the PC ahead is
lost at each of the 20 exits where one PC leads, and the first failure is::

    BENCH FAIL: PC0: REF of bank 4, but target row 4040 has been pending since cycle 7686

The bench from before these exits passes all eleven runs on that copy.

A read request opens the port gate in the same way, through its own valid, but
in those exits it never has to. A request can only follow an ACT of its PC
behind the PDX. While the tracker's port register still holds that ACT, the
gate is open anyway, and one cycle later the top already sees the channel up
when the other PC is at most two cycles behind. The ``read_ahead`` step of
the ``forced`` run needs the other PC three or more cycles behind. No legal
traffic gives that on this design, because a PDX is written into both PCs'
row queues on one ch_clk edge and a burst of column words to the other PC
does not delay its PDX. The step therefore places the exit at a window start of
the reading PC, whose gate the refresh opens two cycles early, and holds the
other PC's row pointer synchronizer output for one cycle. The two pointers
cross in separate synchronizers, so that spread can occur in silicon
(*Kythnos-CSEQ design specification*, Order between the two queues). The
other PC's PDX then issues exactly 3 cycles after the reading PC's for exits
from 1 cycle before to 1 cycle after the window start, and the top sees the
pair in power-down until two cycles after that. The read travels in one word
with its ACT, so it waits in the column queue until the ACT has left the row
queue, and its request reaches the partition's port three cycles after the
ACT issues, when the tracker's port register is empty again. The step fails
unless the hold took place, the reading PC's ACT issues exactly tXP after its
PDX, the other PC's PDX comes at least 3 cycles after that, and all 12 reads
reach their slots. A read lost at the gate never reaches its slot, since the
scheduler never grants it, and the column commands of its PC then wait behind
it. With the hold left out, every exit fails the skew check::

    BENCH FAIL: forced: PC1 issued its PDX 2 cycles after PC0, expected 3 or more

``make bench-read-gate-check`` runs ``forced`` in the four-state simulator on
the RTL, where it must pass, and on a copy of ``top_clk_rst`` whose port
gates' enable lacks the ``rsv_req_vld`` term, where it must fail. It also
requires that the copy differs from the RTL in exactly one line. On that copy
the request is lost at the first exit on all four buses, and the first
failure is::

    BENCH FAIL: PC0: column op 1 bank 5 (command 6) never reached the slot

Every other run, and every other step of ``forced``, passes on that copy.

``make bench-mark-check`` runs ``resets`` (equal periods) and ``refresh``
(ch_clk 0.5% slower) on two copies of ``chan_phy_in`` whose mark synchronizer
has one flop or four instead of two, so that the mark comes one ch_clk cycle
early or two late. Each of the four runs must fail on the mark's position, and
both runs must then pass on the RTL, which needs a mark for the first tREFI
after every core reset. On release 1.3's RTL the spoiled runs fail with::

    early copy, resets: BENCH FAIL: ch0: phy_ref_mark 2.398 ns after the window start at cycle 3517, expected 3.334 to 5.556 ns
    early copy, refresh: BENCH FAIL: ch3: phy_ref_mark 2.334 ns after the window start at cycle 3517, expected 3.345 to 5.578 ns
    late copy, resets: BENCH FAIL: ch0: phy_ref_mark 5.734 ns after the window start at cycle 3517, expected 3.334 to 5.556 ns
    late copy, refresh: BENCH FAIL: ch3: phy_ref_mark 5.682 ns after the window start at cycle 3517, expected 3.345 to 5.578 ns

and the RTL itself with ``BENCH FAIL: ch0: no phy_ref_mark for the tREFI that
started at cycle 13`` in every run.

The short core resets were run once by hand in the four-state simulator on a
copy of the RTL with ``chan_pd_ctrl`` and ``chan_phy_in`` as they stood at
commit 834f949, before core reset cleared the mark toggle in its first cycle.
Both pulses across one core_clk edge fail on every channel, each with a mark
that comes one ch_clk cycle early and lasts two cycles, and the other ten
pulses pass. The first pulse gives, on channel 0::

    CHECK FAILED: resets: ch0: phy_ref_mark 2.398 ns after the window start at cycle 15314, expected 3.334 to 5.556 ns, after core_rst_n low across 1 core_clk edge after 2 marks (released at cycle 15311)
    CHECK FAILED: resets: ch0: phy_ref_mark 2 ch_clk cycles long from cycle 15316, after core_rst_n low across 1 core_clk edge after 2 marks (released at cycle 15311)

The second pulse fails in the same way at cycle 15347, past the 60 lines that
a run prints (seen with that limit raised). The reference model's mark check
fails first, and the run ends with ``BENCH FAIL: ch0: phy_ref_mark 2.398 ns
after the window start at cycle 15314, expected 3.334 to 5.556 ns``. The
copy is not in the repository, and the run is not a row of the run table.

The ``axi`` run reads every register right after core reset and requires its
reset value. ``make bench-powerup`` runs it on the RTL with
``tb/powerup_request.sv``, which forces the request flops of the AXI slave
(``req``, ``req_write``, ``req_addr``, ``req_strb`` and ``req_wdata`` of
``u_axi``) to a write of 0 to TIMING0 from time 0 until core reset has stopped
cfg_clk, and requires ``BENCH PASS``. Sign-off rejects a bench that reaches
inside the design, and the netlists have no such names, so this run is made
by make on the RTL only. On release 1.3's RTL it fails with::

    BENCH FAIL: axi: 010 reads 00000000 (response 0) after core reset with a request in the AXI slave at power-up, reset value 2b1e0d0d

The two checks at the end of ``resets`` fail on release 1.3's RTL as
well, each on its own line after the mark check's first failure::

    CHECK FAILED: resets: ch0: no phy_ref_mark for the first tREFI after core reset (released at cycle 7727)
    CHECK FAILED: resets: EVT1 of channel 0 reads 00040005 (response 0) 40 cycles after core reset, expected 0

The ``order`` run adds no check of its own. It feeds the core-die model and the
reference model, whose checks above already failed once.

Each step of ``sequencer`` and ``forced`` but ``read_after_write`` fails on the
RTL of commit d3dad10 (release 1.3), run alone with ``+step`` in the four-state simulator, with the
mark check of the reference model left as release 1.3's bench had it (the
restored check fails every run of that RTL at its first missing mark). Every step but ``read_ahead`` shows a different
fault of that RTL:

.. list-table::
   :header-rows: 1

   * - Step
     - First failure on the RTL of commit d3dad10
   * - ``late_refresh``
     - sequencer: PC10: no ACT to bank 1 after its late refresh
   * - ``among_writes``
     - PC13: row op 1 bank 9 (command 441) still waits 16 cycles after its
       capture, bound 15, and 24 cycles after its timers allow it, bound 4
   * - ``long_stream``
     - PC13: no refresh of bank 0 in its window
   * - ``slow_row``
     - PC14: column command to bank 11 passed an older row command (op 2) to
       its bank
   * - ``pointer_skew``
     - PC8: column op 1 bank 2 (command 1) never reached the slot (channels 4
       to 7, where the row pointer is held 2 cycles)
   * - ``target_at_ref``
     - PC5: REF of bank 1, but target row 12369 has been pending since cycle
       3613 (the target driven 1 cycle after the window start)

On that RTL, writes that start right behind the ACT in ``among_writes``
still leave the row words one free cycle in two, and only the start 3 cycles
after the ACT shows the fault, because the cycles that the writes take
depend on where their stream starts against the ACT's tRCD. This is why the
step runs at four starts. In ``pointer_skew`` the
channels with a 1-cycle hold pass on that RTL, whose sequencer holds a column
dispatch for one cycle of row pointer arrival. The ``read_ahead`` step is a
check of the port gates. On that RTL the other PC's PDX issues only 2 cycles
after the reading PC's with the hold in place, so the step fails its own skew
check and judges nothing there.

``make bench-depth-check`` runs ``workload`` at depth 12 on a copy of
``chan_cmd_queue`` whose pointer decode ORs the offset's code into the Gray
pointer where the RTL XORs it, and requires the failure. It also requires
that the copy differs from the RTL in exactly one line. At depth 8 the
offset's code is 0, so the copy equals the RTL there and every run of the
bench passes on it. At depth 12 the decode reads pointers 2 and 3 as 1 and 0,
so a queue that holds three words looks empty to the sequencer, and a read
pointer that has moved looks behind the write pointer, so the queue reports
full and drops a word that the host was free to send. The first failure is::

    spoiled copy at depth 12, workload: BENCH FAIL: ch0: phy_alert 1, expected 0 (row 1ca8cb0000 par 1 reason 0, col 2e870033 par 0 reason 0)

Run once by hand on that copy at depth 12, 11 of the 12 runs failed and
``latency`` passed. Without the second top, the copy passed ``errors`` and
``workload``, and ``errors`` reported 8 words in each queue, so the check's
two depth lines fail when the override does not take effect (run ``depth12``
of the run table, record *Queue depth against partition size*, section Bench
at depth 12).

Results
=======

The table below was measured by hand and is not a row of the run table. Its
rows were measured at commit 5d30be9, which holds the bench and RTL of run
``bench_top3``, and the ``refresh`` row again at commit 69f597e, which holds
those of run ``bench_top4``. Times are wall-clock seconds per run on the
loaded build machine, Verilator from a binary built with sign-off's options
and the four-state simulator of tools/ including its own compile, four runs at
a time. The Verilator build took 3.5 to 5 minutes at 4 jobs. In sign-off's own
build (run ``bench_top3``) the translation took 41 s and the compile 173 s.
Each run is a process of its own, which keeps each function of the generated
code small enough to compile quickly.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
     - Result
   * - workload
     - 2.7
     - 3.8
     - pass, ``col_per_kcycle`` 8000
   * - latency
     - 0.2
     - 0.6
     - pass, ``col_latency_max`` 10 (longest 9.80 cycles)
   * - random
     - 1.2
     - 2.9
     - pass, 35,437 column commands, 0 words dropped
   * - contention
     - 0.7
     - 1.6
     - pass, five case files
   * - errors
     - 0.8
     - 1.2
     - pass, both queues hold 8 words; ``phy_alert`` moved 4 times per
       channel in test mode, each at a ``scan_clk`` edge
   * - powerdown
     - 1.5
     - 2.5
     - pass, all channels in power-down after the refresh behind their
       PDE, and again with a read behind their PDE, counted once per
       channel; 15 refreshes in 1,600 cycles down; ACT tRFC after its
       refresh; each channel's ACT exactly tXP after PDX at tXP 15 and 6
   * - resets
     - 2.0
     - 3.5
     - pass
   * - axi
     - 2.1
     - 2.1
     - pass; on channel 0 the clears kept 8, 8 and 6 of 16 events
   * - refresh
     - 5.0
     - 7.5
     - pass, 3 RFM on PC 12 as predicted; on all PCs the ACT in the
       broken window of an open bank exactly tRFC 100 after its refresh;
       256 ACTs at tRFC 24 after their refresh; RFM in the third short
       tREFI only
   * - idle
     - 1.3
     - 1.8
     - pass
   * - order
     - 1.1
     - 2.0
     - pass

At commit 69f597e the Verilator runs took about 19 seconds together, and
simulated 1 to 24 us each (``refresh`` the longest). Sign-off's bench check
passed 22 of 22 items with ``rtl_simulation_s`` 17.1 in ``bench_top3`` and 21.6
in ``bench_top4`` (the REF_INT 600 phase added, on a busier machine), against
its limit of 40 and 15.8 before these checks. Each check took about 240 s with
its own build.

The read behind a PDE and the broken window of an open bank came later and
add 1.2 us of simulated time to ``powerdown`` (6.9 to 8.2 us) and 0.7 us to
``refresh`` (23.6 to 24.2 us). The times in the table are from before them.
``make bench-rtl`` runs every run of the list on the RTL in the four-state
simulator, one run at a time at four threads. On the loaded machine the
eleven runs took 21.5 s together before these phases and 22.5 s with them,
``powerdown`` 2.1 and 2.6 s and ``refresh`` 3.3 and 4.2 s. Sign-off's bench
check was not run again for them.

The exits at tXP 2 add 3.3 us of simulated time to ``powerdown`` (8.2 to
11.5 us). With them, ``make bench-rtl`` took 27.9 s for the eleven runs on
the loaded machine, and sign-off's bench check passed 22 of 22 items with
``rtl_simulation_s`` 22.9 against its limit of 40.

The ``sequencer`` run was measured on the RTL of commit d3dad10, where it
fails as listed under *Each check seen to fail*. ``make bench-rtl`` took
14.3 s for the twelve runs at two threads, and sign-off's bench check passed
22 of 23 items, all but ``sequencer``, with ``rtl_simulation_s`` 16.7. The
``sequencer`` run alone took 4.1 s in Verilator, the longest of the twelve
(``refresh`` 3.6 s). ``make bench-forced`` takes under a second in the
four-state simulator.

With the exits with a read ahead in ``forced``, ``make bench-rtl`` took
15.2 s for the twelve runs at two threads, ``make bench-checks`` 9.2 s, and
sign-off's bench check passed 23 of 23 items with ``rtl_simulation_s`` 16.5.

The short core resets lengthen ``resets`` from 9 to 37 us of simulated time.
In the four-state simulator the run then took 2.2 to 2.4 s with its build,
against 1.6 s before, and ``make bench-rtl`` took 14.6 s for the twelve runs
at four threads. Sign-off's bench check passed 23 of 23 items with
``rtl_simulation_s`` 17.1 and 23.2 in two runs on the loaded machine, against
14.3 without the pulses, and ``resets`` alone took 3.9 to 5.7 s in Verilator
against 1.1 s.

The ``precharge_wait`` step adds 5.5 us of simulated time to ``sequencer``
(39.6 to 45.1 us). In the four-state simulator the run took 3.4 s with its
build at two threads, against 2.6 s before, and ``make bench-rtl`` took 20.8 s
for the twelve runs at three threads on a machine loaded by another sign-off.
``make bench-precharge-check`` takes 3.5 s. In Verilator the step alone takes
0.75 s and the whole run 4.5 s, and sign-off's bench check passed 23 of 23
items with ``rtl_simulation_s`` 20.1.

The step was also run in Verilator on sign-off's own builds of both levels
with their mutants selectable, compiled again with this bench. With no mutant
it passes, and it fails on the two survivors of the top and on the tRCD
survivor of the partition, whose copy there replaces every partition::

    top 106: BENCH FAIL: PC10: row op 2 bank 14 (command 212) still waits 21 cycles after its capture, bound 15, and 5 cycles after its timers allow it, bound 4
    top 109: BENCH FAIL: PC5: PRE after WR after 11 cycles,  tWR needs 15
    partition 94: BENCH FAIL: PC3: RD after 6 cycles, tRCD needs 13

The tRRD survivor of the partition (93) passes, since it acts only at tRRD 0
(see What is not checked).

``make bench-depth-check`` took 21.8 s at four threads for the twelve runs at
depth 12 and the spoiled ``workload`` run, with nothing else running (run
``depth12``).

Faults found
============

Two design faults were found by the runs added against the mutant survivors
and fixed in the RTL. Both runs now pass.

A refresh window that started while a PDE waited at the head of the row queue
hung the PC. Channel 0 sent an ACT to PC 1 bank 2 and a PDE right behind it.
The PDE closed bank 2 and waited for tRP and tRC, and PC 1's window of bank 1
started in that wait. The refresh waited for the PDE, which was visible when
the refresh started, and the PDE waited for every pending refresh. No later
window was served and the channel never entered power-down::

    CHECK FAILED: PC1: no refresh of bank 1 in its window

The interface's conflict table already puts the refresh first. Commit 859fb01
lets a refresh go ahead of a PDE at the head of the row queue, and the
specification says so beside its visibility rule. The first phase of the
``powerdown`` run sends this case on each channel.

A REF_INT written in the middle of a bank interval left PC 1 a bank off PC 0
until core reset. The partitions count the bank of each PC on their own, one
step per tick, and a new REF_INT taken at once skipped or repeated PC 1's tick
of that interval (219 to 64 at position 70, or 219 to 230 at positions 102 to
107). PC 1 then refreshed banks inside the host's published windows on all
channels::

    CHECK FAILED: PC1: no refresh of bank 0 in its window

Commit dc86410 takes a new REF_INT at the start of a bank interval, and the
specification now says when a new REF_INT takes effect. The ``refresh`` run
writes REF_INT 64, which failed the same way on the old timebase, and checks
the first mark after the write (reading 11).

A related fault remained after the first of these fixes. The review of the
later changes (*Design review findings*) found it, and two new phases
reproduce it. A
refresh waited for every column word to its bank in the column queue, also
for one that an older row word held there. When that row word itself waited
for the refresh, the PC hung. A PDE that was still closing bank *k* when bank
*k*'s window started, with a read to bank *k* sent right behind it (a host
error), did this. So did an ACT and a read to bank *k* sent at the start of
the window while the bank was still open, because the ACT waits for the
refresh. The second case was in the design before commit 859fb01 too. On the
RTL of commit cc86167 the ``powerdown`` and ``refresh`` runs fail on every
channel::

    CHECK FAILED: PC0: no refresh of bank 3 in its window
    CHECK FAILED: ch0: both PCs did not enter power-down within 600 cycles
    CHECK FAILED: PC0: no refresh of bank 4 in its window
    CHECK FAILED: refresh: PC0: no ACT to bank 4 since its broken window started

The refresh now leaves out column words that an older row word holds, and the
specification says so in its sequencer details. The read behind the PDE is
discarded and counted once the PDE has issued. Both runs pass on the fixed
RTL.

Known misses
============

The ``axi`` run used to fail on the design's own assertion ``read_at_head`` in
``chan_rsv_client`` after tCCD was raised from 2 to 3 under random traffic. Two
causes were found. The partition's bound for the next column command after a
write was one cycle short whenever the write could issue at once, which only
shows once writes are dispatched faster than tCCD lets them issue (tCCD 3 and
more). With it fixed, a granted read can no longer land closer than tCCD to a
write. And a new tCCD under traffic cannot be honored by reads that were
granted with the old spacing, so the specification now lets tCCD change only
with no column command in flight, like RL. The run drains the traffic around
its tCCD changes, and keeps the tCCD 3 stretch to 60 cycles, because at tCCD 3
a PC drains column words more slowly than the random hosts send them.