=====================================================
Top closure: chains, gates at the root, root delay
=====================================================

These runs took the top from the first full pass (``top_route8``, judged in
``top_signoff1``) toward its clock, idle power and scan targets, and rebuilt
the partition twice on the way. Every run starts from a clean placement of
the netlist of its commit. The thread count of each run was not recorded, so
a rerun at the stages' defaults (4 threads at the top, 8 in the partition) may
differ from these figures in detail.

What changed
============

The first full pass left core_clk 195 ps short of its 595 ps insertion, the
top's own cells at 33.8% of their full load in power-down, and shift-mode hold
misses at the lockup latches behind the partitions. The earlier attempt at a
root delay (``top_route6``) broke setup on the functional ``scan_in`` paths
and hold behind the latches that leave cfg_clk's tree. The causes were fixed
first, then the delay added:

* Each chain now runs west to east through the top's flops and back through
  ``u_chan7`` down to ``u_chan0``, so it begins and ends beside its west-edge
  ports. Functional setup from ``scan_in`` and to ``scan_out`` is false while
  ``scan_en`` is 0, and their hold checks stay.
* The latch that leaves cfg_clk's tree takes core_clk's early edge, the one
  that clocks the divider, ahead of the root delay. cfg_clk's falling edge is
  a core_clk rising edge, so a latch on cfg_clk gave the link no half cycle in
  functional mode.
* Every clock gate of the top stands beside the root mux, fixed while the
  trees are built.
* LVT buffers after the root mux bring core_clk to 595 ps; the divider and the
  early latches take the edge ahead of them on a tree of strong buffers.
* Each partition's ``scan_clk`` pin gets delay buffers until its registers
  meet the top's in shift.
* An ECO stage on the routed database repairs slew and load with a 20% margin
  (the scan constants' case analysis lifted) and timing where it misses.

Two RTL changes came from the idle breakdown (run record *Top idle power by
group*), each after its own review: the register file and the configuration
copies on gated clocks (commit 0321413), and each bus's port registers on a
gate that stops while both channels are down (commit 0b00a0a). The bench found
two design faults on the way, both fixed with their failing runs: a PDE at the
head of the row queue deadlocked a refresh window (859fb01), and a REF_INT
written mid-interval left PC 1 a bank off PC 0 (dc86410). The first moved the
partition's placement, and a chain part then ended on a synchronizer's first
stage, which the partition's crossings check failed; the stitch now keeps
every part, not only the chain's end, off a first stage (91c3dca).

Trials on the way
=================

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - What followed
   * - Divider and cfg_clk's mux moved beside the root with the gates
     - cfg_clk at 876 ps: a 250 um trunk to the AXI slave, and the divider's
       clock-to-output 219 ps on the long wire
     - The divider stays by the AXI slave, fed by the early edge
   * - Early edge on one ``BUFx24`` and an unbuffered wire
     - 198 ps on the wire alone, cfg_clk 593 ps
     - A tree of its own for the early edge
   * - That tree on the usual ``BUFx4`` to ``BUFx12``
     - 177 ps, cfg_clk 482 ps by the placement estimate
     - ``BUFx12f`` and ``BUFx16f`` only: 150 ps, cfg_clk 469 ps estimated,
       446 ps extracted
   * - Mean arrival over all 8,800 core_clk registers in every round of the
       root delay
     - Minutes per round
     - A sample of 200 registers
   * - ``top_route9``: all of the above, register-file gates
     - core_clk 602.0 ps but 128.9 ps of skew, from the register file's
       free-clock event registers (523.6 ps) to the gated slot and scheduler
       trees (652.5 ps); one SRAM 13.2 ps behind its tracker's registers; hold
       buffers 7.24%
     - Leaf balance and the SRAM clock pins moved up the tree
   * - Leaf balance counting the divider's leaf
     - cfg_clk at 765 ps, since the divider's leaf on the early edge was padded
     - The divider and the early latches are left out of the balance
   * - ECO port buffers on every port that no buffer or register meets
     - 460 buffers, mostly on ``tsv_slot*``, which an inverter after the slot
       register drives and sign-off already accepts
     - Buffers only where a port meets logic: ``axi_bready`` and
       ``axi_rready``, which lost the hold buffers that had stood there

The final layout
================

``top_route10`` is the layout that sign-off judged (``top_signoff2``). It adds
the port gates and the REF_INT fix to ``top_route9``, balances the leaves and
the SRAM clock pins after the root delay, and buffers two AXI ports in the ECO
stage. The clock-tree stage reported, on placement estimates::

    cts: root delay of 7 buffers, core_clk registers at 589.8 ps against 595 ps
    cts: 158 buffers ahead of 153 of 409 leaves, latest leaf at 644.0 ps, core_clk registers at 606.7 ps
    cts: u_chan0/scan_clk with 24 buffers, registers at 984.3 ps against the top's 988.5 ps
    cts: cfg_clk_out at 461.4 ps with 2 buffers, cfg_clk registers at 469.0 ps

and the clock check (``make top-clock-check``) on the ECO's DEF and SPEF::

    pass core_clk insertion 602.7 ps over 8712 registers, target 595 within 30 ps
    FAIL core_clk skew 135.1 ps (550.0 to 685.1 ps), at most 80 ps
    pass cfg_clk insertion 441.2 ps over 158 registers, target 420 within 30 ps
    pass core_clk across levels: partition registers +41.1 ps from the top's mean (pin-to-register latency 252.3 ps), at most 100 ps
    FAIL SRAM clock pins -22.4 to 132.1 ps ahead of their trackers' registers, at most 60 ps
    pass cfg_clk_out at 431.6 ps, cfg_clk registers at 441.2 ps, within 30 ps

.. list-table:: Clock figures at SS, clock check on each run's final DEF and SPEF
   :header-rows: 1

   * - Figure
     - ``top_route8``
     - ``top_route9``
     - ``top_route10``
   * - core_clk at the top's registers (595 ps)
     - 399.9 ps
     - 602.0 ps
     - 602.7 ps
   * - core_clk skew (80 ps)
     - 74.2 ps
     - 128.9 ps
     - 135.1 ps
   * - Partition registers against the top's mean (100 ps)
     - +77.3 ps
     - +66.7 ps
     - +41.1 ps
   * - cfg_clk (420 ps)
     - 420.5 ps
     - 446.1 ps
     - 441.2 ps
   * - SRAM clock pins ahead of their trackers (0 to 60 ps)
     - 0.0 to 25.2 ps
     - -13.2 to 20.8 ps
     - -22.4 to 132.1 ps
   * - Hold buffers (10%)
     - 3.2%
     - 7.24%
     - 5.72%

The insertion is met at both levels. The skew is not. The earliest registers
are the register file's transfer and response registers on the free clock
(550 ps); the latest are the gated scheduler trees (656 ps) and the lockup
latches at the partition boundaries (685 ps), which take the net at a
partition's core_clk pin and which the tree builder balanced as registers.
Without those latches the skew is 106 ps. The leaf balance worked on the
placement estimates, which read the gated trees' long trunks about 25 ps
short of the extracted wires, and it pads only leaves that are buffers. The
search for the SRAM clock pins' tree levels moved one SRAM's pin three levels up, to 132 ps ahead, and left
another 22 ps behind. Both remain as misses (see the pending list); the next
step is a balance on extracted parasitics in the ECO stage, with the lockup
latches taken off the balanced sinks.

The ECO stage
=============

The stage was first tried on the routed layout of ``top_route8``. Its repair
of the routed layout there, the router's own round of repair and routing, made
the slew count grow, and the stage stopped as it must::

    eco: before: slew 0 capacitance 0 fanout 0 setup 0 hold 16 phy_hold 1184
    Error: eco.tcl, 73 eco: new misses: slew 0 -> 4

The stage now uses plain repair commands inside an incremental route. A second
try resized 19,372 cells for area although setup was met (RSZ-0051), and setup
fell from +107.0 to +22.3 ps by our timer; setup and hold are now repaired only
where they miss. On ``top_route9`` the stage repaired 38 hold misses of our
timer down to 1; on the partition of ``chan_route5`` it found nothing to do and
wrote a DEF equal to the one before. On ``top_route10`` it added the two AXI
port buffers and left one hold miss of our timer (``cfg_clk_out`` in shift,
-40.0 ps, whose budget the next section takes up).
