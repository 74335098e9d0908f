=========================
Kythnos-CSEQ testbench
=========================

The top-level testbench ``cseq_tb`` drives ``cseq_top`` from its pins alone and
checks every output against a reference model written from *Kythnos-CSEQ
design specification* and *Kythnos-CSEQ interface*. The hardened partition is
tested where it stands: its eight copies are the ``u_chan0`` to ``u_chan7`` of
the design, and ``dut.u_chan0`` gives the partition's power activity.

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
     - Reference model: the PHY port decision for every word, loss flags, the
       sequencers' host-order view of every bank, the expected command stream
       per PC, the refresh schedule and the activation tracker
   * - ``tb/tb_host.sv``
     - Host and PHY model of one channel: workload, random and scripted
       traffic, refresh windows from ``phy{i}_ref_mark``, exact
       ``phy{i}_alert`` check
   * - ``tb/tb_core_die.sv``
     - Core-die model of one PC (slot format, parity, bank state, every timer,
       refresh windows, host order) and the return-bus owner check
   * - ``tb/tb_axi_master.sv``
     - AXI4-Lite master on ``cfg_clk_out`` with protocol checks
   * - ``tb/cseq_tb.sv``
     - Clocks, resets, the design, and the runs
   * - ``tb/bench.f``
     - The bench files in compile order
   * - ``tests/cases/contention.list``
     - The case files of the contention run, one name a line

Every ch_clk runs at core_clk's period with its own phase, ``(i + 1) / 9`` of a
period after core_clk. The refresh run makes every ch_clk 0.5% slower.
``scan_clk`` runs at its 10 ns period in every run, so that a root mux that lets
it through in functional mode shows at once. ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0, except in the test-mode phase that ends the
``errors`` run. All models sample the design half a cycle
after the launching edge and drive it on the falling edge, so the bench does
not race the design's clock gates and muxes.

How the checks work
===================

The host model hands every word that it drives to the reference model, which
decides the word's fate at the PHY port in the order the interface gives
(core reset, parity, power-down, illegal word, full queue) and compares the
result with ``phy{i}_alert`` one cycle after capture, in every cycle. An
accepted word goes into the PC's expected stream in host order, stamped with
its capture time. The reference model applies the sequencer's rules in host
order (loss flag barrier, lost banks, discarded column commands and ACTs to
open banks), so it knows which commands reach the slot and counts every
protocol error.

The core-die model checks each slot word as it leaves the pin:

* the format: unused fields 0, even parity over bits 47 to 1, an idle word all 0;
* the bank state: no ACT to an open bank, no column command or refresh to a
  closed one, all banks closed at PDE, only refreshes between PDE and PDX;
* every timer of the specification, counted between pin cycles, with the
  register value in force when the constraint started. A constraint that starts
  from the write response to 8 cycles after it may use either value;
* host order: each column command is the next one of its PC, and each host row
  command is the next row command. A row or column command that issues while an
  older command of the other queue to its bank is still pending fails. PREs
  outside host order are accepted only for a bank with a refresh window open or
  a PDE next;
* refresh: every bank of every PC gets exactly one REF or RFM per window, from
  the window's start to its end plus 12 cycles, and RFM carries the row that the
  tracker model predicts.

Each read at pin cycle *S* reserves cycle *S* + RL of its bus for its PC. The
return-bus check then requires ``vld`` and the PC's ``sel`` in exactly that
cycle and ``vld`` 0 (with ``sel`` 0) in every cycle that no read owns. A second
read on a reserved cycle fails at once.

At the end of each phase the bench waits for the traffic to drain, fails on any
accepted command that never reached its slot, and reads every event counter of
every channel over AXI, which must equal the model's counts exactly.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checks beyond the models' own
   * - ``workload``
     - Every PC one column command every two cycles, reads and writes
       alternating, the reads of each bus in four phases; ACTs after each
       refresh window
     - ``FIGURE col_per_kcycle`` over 8,192 cycles from cycle 1,500; no drops.
       ``load_start_ns`` and ``load_end_ns`` mark the window
   * - ``latency``
     - Isolated reads and writes on every channel and PC, 4 cycles apart
       between the channels of a bus
     - ``FIGURE col_latency_max``: capture edge to launching edge, rounded up,
       64 commands
   * - ``random``
     - Three quarters of the full column rate with random reads, writes,
       banks, masks, PREs and ACTs; reads of a bus limited to one a cycle
     - Drop count printed, must be 0
   * - ``contention``
     - All PCs of every bus read back to back at once, then reads and writes
       interleaved; then every case file in the list, each after its own core
       reset
     - Each PC's read count; the case's ``expect`` lines; no drops
   * - ``errors``
     - Parity bursts on row, column and both words, single errors at
       alternating cycles; eleven kinds of illegal word; loss and recovery
       with PRE and ACT after an alert; row and column queue overflow behind a
       long tRAS and tRC; on every channel, NOP words in front of a full row
       queue and then a full column queue of PC 0, some beside a command of
       the other kind; NOP words with each single field bit set; then test
       mode (``test_mode`` 1, ``scan_en`` 0) with every ch_clk still running
       and two bursts of bad parity on every channel
     - Counters after each phase; the overflow accepts a contiguous run of
       words, 6 to 12, equal for both queues; no alert, count or loss for a
       NOP at PC 0's full queue, and one drop for the real word sent after
       the NOPs, which shows the queue was still full; in test mode
       ``phy{i}_alert`` moves only at ``scan_clk``'s rising edges, four times
       per channel
   * - ``powerdown``
     - Channel 3 enters with its queues full of random traffic, channel 5 sends
       PDX while still entering, the others carry random traffic; words sent in
       power-down; 1,600 cycles down; exit right after a refresh
     - STATUS over AXI; refreshes in every window while down; the ACT to the
       just-refreshed bank issues within tRFC + 3 of its refresh
   * - ``resets``
     - Random traffic throughout. Each ``ch_rst_n{i}`` alone in turn, with the
       first word at the third edge; ``core_rst_n`` alone, with 16 refused row and column words
       per channel and the first word 5 ch_clk cycles after the release
       completes; ``cfg_rst_n`` alone during a read, with a write waiting at the
       release
     - Ignored words give no alert and no count; ``cfg_clk_out`` stops in core
       reset; the abandoned read gets no response; AXI ready rises at the third
       cfg_clk edge; register values and timers survive ``cfg_rst_n``
   * - ``axi``
     - Every register: reset values, RW with unlisted bits set, byte strobes,
       RO, unmapped and unaligned addresses, write and read in one cycle,
       counter clear, timers written under random traffic
     - Responses and read data against the register model
   * - ``refresh``
     - Threshold 2 and HASH_SEED 0xF0 from reset; ACTs on channel 6 before and
       after the sweep, a second target while one is pending, counts across a
       tREFI boundary; random traffic on the other channels with ch_clk 0.5%
       slower, following the marks; a lone target on channel 0; then, at tCCD
       7 on every channel and each PC in turn, a read sent just before its
       bank's idle span behind 16 writes to another bank, so that it still
       waits in the column queue when the window starts
     - Windows from the first cycle after reset; RFM counts per tREFI; the
       queued read issues before the refresh closes its bank
   * - ``idle``
     - All channels in power-down for 4,000 cycles, then random traffic on
       every bus
     - ``FIGURE idle_start_ns`` and ``idle_end_ns`` around the window; no
       grant lost behind a bus clock gate after the exit
   * - ``order``
     - On every channel and both PCs at once: after a parity error, column
       commands to every open bank; ACT and a column command to its bank in
       one word, 16 pairs with spare row words that shift the stamps; with
       tRC 90, ACT, PRE, ACT, PRE sent at once to every bank, and to the bank
       refreshed last as soon as its window ends; at tCCD 7, a PRE right
       behind a read that waits in a wrapped column queue, the read in each of
       the eight slots in turn
     - Every column command after the loss discarded and counted until its
       bank is opened again; the core-die model's order, tRAS, tRC and tRP
       checks with every row command waiting in the queue

Every run ends with ``BENCH PASS`` only when no check failed, else with
``BENCH FAIL`` and the first failure. A watchdog ends a run after 200 us of
simulated time. ``+seed=N`` changes the random traffic and ``+trace_pc=N``
prints the slot commands of one PC and the words of its channel.

Case files
==========

The contention run reads ``tests/cases/contention.list`` and runs every file
that it names, in the format of the directed cases described beside them. A
name in the list whose file is missing fails the run, as does a line that
cannot be read in full (a line is read only if it has exactly the fields of
its kind). Every new case file, including each counterexample of the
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
#. ``phy{i}_ref_mark`` may come 1 to 8 core cycles after the window start of
   bank 0 of PC 0. The stated 2 to 4 ch_clk cycles plus sampling and phase fit
   inside this.
#. The core reset release completes at the third core_clk edge after
   ``core_rst_n`` rises, and the first PHY word is presented at the first
   ch_clk edge 5 ch_clk cycles after that. Between the release and that edge
   the hosts send NOPs, and for 8 cycles after ``core_rst_n`` falls too, since
   the refusal starts through a synchronizer.
#. Words refused during core reset are checked by ``phy_alert``. The top's
   counters restart at 0 with core reset, and the specification does not say
   whether refused words reach them. The bench refuses 16 row and 16 column
   words per channel, so that a count carried modulo 16 gives the same top
   value either way. Whether refused words reach the top's counters is not
   checked.
#. PDE may issue only when every bank is closed and every constraint that an
   ACT to any bank and a column command would meet holds. "Every timer has run
   out" is read as this, which also allows a tFAW counter that only holds the
   fifth ACT.
#. A word sent between PDE and the moment the channel is in power-down, or
   between PDX and the moment it has left, has an undefined fate at the port.
   The hosts send only NOPs then. The bench takes power-down as certain 16
   cycles after both PCs have issued PDE, and left 16 cycles after both have
   issued PDX.
#. A refresh PRE or power-down PRE must close an open bank.
#. Any accepted write to an event counter register clears it, whatever its
   strobes. An unaligned address gives SLVERR before the map is looked up, so
   an unaligned unmapped address gives SLVERR. Read data of an error response
   is not checked.
#. AXI ready after ``cfg_rst_n`` rises is launched exactly at the third
   cfg_clk edge when valid is already waiting.
#. After a change of REF_INT the schedule is unknown until the next mark. The
   hosts send no traffic and refreshes are not checked until then, and for
   REF_WIN + 24 cycles after it any refresh is accepted.
#. The host keeps every bank idle from 32 cycles before its window start to 8
   cycles after its end, wider than the 24 cycles and window that the
   specification asks for. A row command that waits for a bank timer holds the
   whole row queue and the column commands behind it, so the host also keeps
   tRC, tRP and tRAS itself before it sends an ACT or PRE, and never sends a
   column command to a bank that the same cycle precharges.
#. The powerdown run breaks the idle window once, on purpose: the ACT that
   shows the bank is ready exactly tRFC after a refresh in power-down must come
   inside the window. The specification's own order (a host row command waits
   only while the refresh is pending) makes this well defined.
#. The tracker model treats an ACT as lost if the sweep cannot yet have reached
   its word (fewer cycles since reset than the word's address less 24), and as
   counted if the sweep has surely passed (more than the address plus twice
   the PC's ACTs plus 48). Between the two the count is unknown, and a run
   fails if such a count could reach the threshold. A target raised less than
   20 cycles before a window may give REF or RFM.
#. The specification names only the modes func and shift. The ``errors`` run
   ends with ``test_mode`` at 1 and ``scan_en`` at 0, where every root mux
   passes ``scan_clk`` (the clock mux wrapper's function) and every flop of a
   netlist takes its functional input, so that the RTL and the netlists behave
   alike there. Shift itself is left to the scan shift check, because the RTL
   has no chains.

What is not checked
===================

* A counter clear in the same cycle as an increment, and counter saturation at
  65,535 (a run would need 65,535 events).
* Whether refused words during core reset reach the top's counters (reading 5).
* The tracker's clear every TRK_CLEAR tREFI (8,192 tREFI at reset, far beyond
  any run).
* The exact cycle at which a word is refused after ``core_rst_n`` falls, and
  words in the transitions of power-down (readings 4 and 7).

Each check seen to fail
=======================

Each check was run once against a deliberately wrong expectation, in a copy of
the bench outside the repository, and each run failed:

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
   * - Every older row command treated as the same bank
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

The test-mode check is seen to fail on a spoiled design instead.
``make bench-test-mode-check`` runs the ``errors`` run in the four-state
simulator on the RTL, where it must pass, and on a copy whose root muxes pass
the functional clock in test mode as well, where it must fail::

    BENCH FAIL: ch4: phy_alert moved 6.715 ns after scan_clk rose in test mode

The NOP words at PC 0's full queues are judged by the reference model, which
never expects an alert for a NOP. ``make bench-nop-check`` runs the ``errors``
run in the four-state simulator on a copy of ``chan_phy_in`` whose full-queue
drop conditions lack their NOP term, so that a NOP at a full queue of PC 0 is
dropped, and requires the failure. In Verilator the same copy failed every
channel (1,240 checks in all)::

    BENCH FAIL: ch0: phy_alert 1, expected 0 (row 0000000000 par 0 reason 0, col 00000000 par 0 reason 0)

In the four-state simulator a copy with only the row term removed failed at
the row queue, and one with only the column term removed failed at the column
queue, each with an alert for an all-zero word, so each queue's NOP words are
checked on their own.

The ``order`` run adds no check of its own. It feeds the core-die model and the
reference model, whose checks above already failed once.

Results
=======

Measured on the RTL of the current checkout. Times are wall-clock seconds per
run, Verilator from its built binary (the build itself takes about 4 minutes)
and the four-state simulator of tools/ including its own compile.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
     - Result
   * - workload
     - 3.2
     - 4.0
     - pass, ``col_per_kcycle`` 8000
   * - latency
     - 0.3
     - 0.9
     - pass, ``col_latency_max`` 10 (longest 9.85 cycles)
   * - random
     - 1.9
     - 4.3
     - pass, 35,437 column commands, 0 words dropped
   * - contention
     - 0.3
     - 1.6
     - pass, one case file
   * - errors
     - 0.6
     - 0.6
     - pass, both queues hold 8 words; ``phy_alert`` moved 4 times per
       channel in test mode, each at a ``scan_clk`` edge
   * - powerdown
     - 0.9
     - 2.9
     - pass, 15 refreshes in 1,600 cycles down, ACT exactly tRFC after its
       refresh
   * - resets
     - 0.9
     - 3.4
     - pass
   * - axi
     - 0.5
     - 3.5
     - pass (it failed before the fix in *Known misses*)
   * - refresh
     - 2.0
     - 4.7
     - pass, 3 RFM on PC 12 as predicted
   * - idle
     - 0.8
     - 1.0
     - pass
   * - order
     - 1.6
     - 1.4
     - pass

All runs together took about 11 seconds in Verilator before the checks added
against surviving mutants (each ch_clk reset in turn, the NOP field bits, the
queued reads at tCCD 7 and the traffic after the idle window), which add a few
seconds; sign-off's bench check measures the total on every run. With the
``order`` run and the test-mode phase the eleven runs take 15.5 seconds in
that check (``rtl_simulation_s``), against its limit of 40, and 15.8 seconds
with the NOP words at PC 0's full queues.

Known misses
============

None at present. The ``axi`` run used to fail on the design's own assertion
``read_at_head`` in ``chan_rsv_client`` after tCCD was raised from 2 to 3
under random traffic. Two causes were found. The partition's bound for the next
column command after a write was one cycle short whenever the write could issue
at once, which only shows once writes are dispatched faster than tCCD lets them
issue (tCCD 3 and more); with it fixed, a granted read can no longer land closer
than tCCD to a write. And a new tCCD under traffic cannot be honored by reads
that were granted with the old spacing, so the specification now lets tCCD
change only with no column command in flight, like RL. The run drains the
traffic around its tCCD changes, and keeps the tCCD 3 stretch to 60 cycles,
because at tCCD 3 a PC drains column words more slowly than the random hosts
send them.