===============================
Kythnos-CSEQ implementation
===============================

Kythnos-CSEQ is laid out in two levels. The channel partition ``cseq_chan`` is
synthesized once, laid out once and placed eight times in a row along the
south edge of the top, ``cseq_top``. The top adds its own logic, the 16 SRAMs
of the activation tracker, and the clock, power and scan structure that joins
the copies. Each level's flow is a row of stages. A stage is a plain OpenROAD
Tcl script (``flow/chan/``, ``flow/top/``, with shared pieces in
``flow/common/``) that reads the database of the stage before, changes one
thing and saves a database and a DEF. The commands of the installed tools, and
which tool runs each step, are kept in ``tools/`` (*Tools*, section Steps).

The final layouts of release 1.0 are run ``chan_route6`` for the partition and
``top_route10`` for the top, which sign-off judged in ``top_signoff2``. Every
figure below comes from those runs unless another run is named. Release 1.1
keeps them and lays the partition out again with the refresh fix (section
Release 1.1 on release 1.0's layouts, run ``release11``). Figures of the
top rest on the partition's Liberty abstract and on the SRAM's typical-only
timing view, so they are estimates.

Stages
======

.. list-table:: Partition stages, in order
   :header-rows: 1
   :widths: 18 22 34 26

   * - Stage
     - Reads
     - Changes
     - Checked by
   * - Synthesis (``synth-chan``)
     - RTL, functional constraints, SS libraries of RVT and LVT, barred cells
     - Netlist, every register kept by name and polarity
     - Equivalence of the placed netlist in CI, sign-off's equivalence check
   * - ``1_floorplan`` (``floorplan.tcl``)
     - Netlist, functional constraints, ``settings.tcl``
     - Die and core sized from the cell area, rows and tracks, routing layers
       M2 to M6, pins on M5 in family order, taps
     - Stops on a port that has no place in the order or no pin, layout check
       in CI
   * - ``2_power_grid``
     - Stage 1
     - Supply connections, M1 and M2 rails, M5 and M6 straps, supply pins on M6
     - ``check_power_grid`` on VDD and VSS, here and in the flow checks
   * - ``3_scan_swap`` (``flow/common/scan_swap.tcl``)
     - Stage 2
     - Every ``DFFHQNx1`` to ``x3`` rebuilt as the ``SDFH`` of its Vt, ``SE`` on
       ``scan_en``
     - Equivalence with ``scan_en`` at 0, layout check (every scan flop on a
       chain)
   * - ``4_global_place``
     - Stage 3, functional constraints
     - Timing-driven global placement at density 0.70, ideal clocks
     - Worst slack and TNS in its log
   * - ``5_scan_stitch``
     - Stage 4
     - Eight chains by location, 32 lockup latches, ``scan_out`` connected,
       idle tie cells removed
     - Layout check (chains, balance, steps, lockups, chain ends), shift check
       on the placed netlist
   * - ``6_detail_place``
     - Stage 5, functional constraints
     - ``scan_en`` buffer tree, slew and load repair, legalization
     - ``check_placement``, the four CI pieces, placed timing
       (``chan-timing``)
   * - ``7_cts`` (``cts.tcl``)
     - Stage 6, functional constraints, SS and FF, ``back_end.tcl``
     - Port buffers, clock trees, ch_clk padded to 350 ps, setup and hold
       repair at 15 and 12 ps of margin
     - ``check_placement``, slack at both corners in its log
   * - ``8_route``
     - Stage 7
     - Global route, repair, second global route, fillers and decaps,
       detailed route to M6
     - ``check_placement``, antenna checks after both routes, the router's
       violation report
   * - ``9_post_route``
     - Stage 8
     - Hold repair on extracted wires, incremental route, fillers again
     - Antenna check, router report, slack on a fresh extraction
   * - ``10_eco`` (``eco.tcl``, ``modes.tcl``, ``flow/common/eco_misses.tcl``)
     - Stage 9, both modes, SS and FF, extracted wires
     - Slew and load repair with a 20% margin, setup where it misses, hold
       up to a 12 ps margin, incremental route, fillers again
     - Fails if any kind of miss grew (section ECO on the routed database)
   * - ``11_spares`` (``spares.tcl``, ``flow/common/spares.tcl``)
     - Stage 10, both modes, SS and FF, extracted wires
     - Spare clusters on a grid, inputs tied, routed incrementally
     - Fails on a router marker, an antenna, a wiring fault or a grown miss
   * - ``chan-report`` (``final_report.tcl``)
     - Stage 11, both modes, SS and FF, one of each a session
     - Nothing. Writes SPEF per corner, netlists, resolved constraints and the
       clock latency that the top's tree is built to
     - Timing reports per mode and corner
   * - ``chan-abstract`` (``abstract.tcl``)
     - Stage 11, functional constraints less the port drivers, one corner a
       session
     - Nothing. Writes the LEF and Liberty at SS, TT and FF
     - Read by the top's flow and sign-off
   * - ``chan-gds``
     - Stage 11 DEF, the kit's cell layouts
     - Nothing. Writes the GDS
     - The merge fails on a master without a layout, sign-off's DRC and LVS
   * - Sign-off
     - ``signoff/cseq_chan.toml``, which names the stage 11 DEF, the GDS, the
       synthesized netlist and both modes
     - Nothing
     - SIGNOFF PASS, 27 checks (``chan_route6``, release 1.0)

.. list-table:: Top stages, in order
   :header-rows: 1
   :widths: 18 22 34 26

   * - Stage
     - Reads
     - Changes
     - Checked by
   * - Synthesis (``synth-top``)
     - RTL, functional constraints, SS libraries and the SRAM's Liberty
     - Netlist with ``cseq_chan`` and the SRAM as black boxes
     - Early sign-off on the netlist in CI, sign-off's equivalence check
   * - ``2_floorplan`` (``floorplan.tcl`` with ``pins.tcl``, ``pdn.tcl`` and
       ``scan_swap.tcl``)
     - Netlist, the partition's LEF and SS Liberty, SRAM views, functional
       constraints, the floorplan and scan settings of ``top.mk``
     - Outline from the partition's LEF, partitions and SRAMs placed, taps,
       blockages in the channels, pins, grid up to M9, scan swap, guide regions
       for the slot registers and the AXI slave
     - Stops on a wrong count of partitions or SRAMs, a port without an edge or
       a PHY port that reaches no partition pin
   * - ``top-signoff-config``
     - Floorplan DEF
     - Sign-off's configuration, with the bump feed points as power sources
     - The layout check reads the points back
   * - ``top-ir`` (``ir.tcl``)
     - Floorplan, bump map, TT libraries
     - Nothing kept (a rough placement for the estimate only)
     - Drop per net in its report, not judged
   * - ``3_place`` (``place.tcl``, ``scan_stitch.tcl``)
     - Stage 2, functional constraints
     - Placement for the chain order, eight chains, timing-driven placement at
       density 0.60, slew and load repair, legalization, setup repair with
       ideal clocks
     - ``check_placement``, the layout check with its spoiled copy, early
       sign-off (``top-ci``)
   * - ``4_cts`` (``cts.tcl``)
     - Stage 3, both modes, SS and FF views of cells, SRAM and partition, the
       partition's clock latency
     - Gates at the root, clock trees, root delay, early edge, scan_clk pads,
       leaf balance, SRAM clock pins, ``cfg_clk_out``, setup repair
     - ``check_placement``, stage summary
   * - ``5_route`` (``route.tcl``)
     - Stage 4
     - Global route, setup repair, second global route, detailed route, setup,
       slew and load repair on extracted wires
     - Router markers and antennas counted in its log
   * - ``6_final`` (``finish.tcl``)
     - Stage 5
     - Fillers, SPEF and netlist
     - Router markers, antennas, wiring faults and hold-buffer share in its log
   * - ``7_eco`` (``eco.tcl``, ``flow/common/eco_misses.tcl``)
     - Stage 6, extracted wires
     - Port buffers, slew and load repair with a 20% margin, setup repair to
       25 ps where the worst path is under it, incremental route, a second
       setup round where the routed layout misses, fillers again
     - Fails if any kind of miss but hold grew, or on a router marker or
       wiring fault
   * - ``8_balance`` (``balance.tcl``)
     - Stage 7, extracted wires
     - core_clk's registers and SRAM clock pins brought into one window by
       taking out, resizing and adding buffers in the trees, and cfg_clk's
       leaves sized to narrow its spread, rerouted each round, up to ten
       rounds
     - Window figures in its log, ``make figures-clocks``
   * - ``9_mend`` (``eco.tcl``)
     - Stage 8, extracted wires
     - As stage 7, and hold repair at a 12 ps margin in both modes at SS and
       FF: the only hold repair of the top
     - Fails if any kind of miss grew, or on a router marker or wiring fault
   * - ``10_spares`` (``spares.tcl``, ``flow/common/spares.tcl``)
     - Stage 9, extracted wires
     - Spare clusters on a grid and three at the configuration units, routed
       incrementally
     - Fails if any kind of miss grew, or on a router marker, antenna or
       wiring fault
   * - ``top-gds``
     - Stage 10 DEF, the partition's GDS, the kit's cell layouts
     - Nothing. Writes the GDS
     - The merge, sign-off's DRC and LVS
   * - Views (``views.tcl``)
     - Stage 10, the partition's Liberty of the same corner
     - Nothing. Writes SPEF, Liberty at SS, TT and FF, LEF, netlists and
       resolved constraints, one corner and mode a session
     - Read by ``top-handoff``
   * - ``top-clock-check``
     - Stage 10 DEF and SPEF, the partition's clock latency
     - Nothing
     - The clock targets, and a required failure on the placed layout
   * - Sign-off
     - ``signoff/cseq_top.toml``, which names the stage 10 DEF, the GDS, the
       synthesized netlist and both modes
     - Nothing
     - Open only on its "tool:" rows (section Release 1.4: the mended sources
       laid out again)

Main sizes and margins
======================

Partition outline
-----------------

The specification asks for a partition twice as tall as wide at 60%
utilization, and its limits hold the die to 6,770 um2 with a height of 1.95 to
2.05 times the width. The floorplan stage sizes the core from the synthesized
netlist as it will be after the scan swap and the back end, so the outline
follows the netlist. For the netlist of ``chan_route6``:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Synthesized cell area, 23,336 cells
     - 3,313.7 um2
   * - Scan swap, 4,900 flops at 0.0729 um2 each (``SDFHx1`` over ``DFFHQNx1``)
     - +357.2 um2, so 3,670.9 um2
   * - Back end, 6% of the scan netlist (measured in ``chan_route1``)
     - 3,891.2 um2
   * - Core at 60% less the taps' share (four 0.108 um taps a row, 0.75%)
     - 3,891.2 / 0.5925 = 6,567 um2
   * - Core width at a height of twice the width, up to whole 0.054 um sites
     - sqrt(6,567 / 2) = 57.30, so 57.348 um (1,062 sites)
   * - Core height, up to whole 0.27 um rows
     - 2 x 57.348 = 114.696, so 114.750 um (425 rows)
   * - Die, with 0.54 um from core to die edge on every side
     - 58.428 x 115.830 um = 6,767.7 um2, height 1.982 times the width

The routed partition holds 3,936.3 um2 of cells, 7.2% over the scan netlist
where we allowed 6%, and 37.2 um2 of taps, three a row where the sizing counts
four. Cells and taps fill 60.38% of the core (``chan_route6``), within the
3 points that the layout check allows. The die keeps 2.3 um2 under its limit.
The width was rounded up by 0.042 um, which leaves room for about 5 um2 more
of scan netlist (0.15%). Past that the core steps up one column of sites and,
at twice the height, to 426 rows, and the die of 58.482 x 116.100 um
(6,789.8 um2) breaks the limit. A netlist that grows by more than about 0.15%
therefore needs the outline and its limit taken up again.

Top outline and channels
------------------------

The top's floorplan script computes the outline from the partition's LEF and
the settings of ``top.mk``. Macros snap to 0.432 um in x and 2.16 um in y
(*Kythnos-CSEQ top floorplan*, section Outline).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Partition pitch
     - 58.428 + 10 um channel = 68.428, to the nearest 0.432 um step (158)
     - 68.256 um
   * - Channel between partitions
     - 68.256 - 58.428
     - 9.828 um
   * - Die width
     - 58.428 + 7 x 68.256 + 2 x 6 = 548.220, up to 1,270 steps
     - 548.640 um
   * - End channels
     - (548.640 - 536.220) / 2 = 6.21, to the grid on the west, the rest east
     - 6.048 and 6.372 um
   * - Band start
     - 115.830 up to 54 steps of 2.16 um
     - 116.64 um
   * - SRAM row
     - 116.64 + 4 um gap, up to 56 steps
     - 120.96 um
   * - Die height
     - 120.96 + 42 um SRAM + 10 um north strip, up to 81 steps
     - 174.96 um
   * - Die area
     - 548.640 x 174.960, limit 96,000 um2
     - 95,990.1 um2

The eight partitions stand in one row on the south edge, where each meets its
PHY, and the band above holds everything the top owns. The top keeps 9.9 um2
under its limit, less than one grid step of width (75.6 um2). One more column
of sites in the partition would move the pitch to 68.688 um and the die to
551.664 x 174.960 um (96,519 um2), so the partition outline has no room to
grow at either level.

The channels carry no cells but the taps at the ends of their rows. The rest is
blocked for placement, because a channel below the band can only be left upward
(*Kythnos-CSEQ top floorplan*, section Partitions and the band). We set 10 um
(``CHANNEL`` in ``top.mk``), which the grid takes to 9.828 um, 2.17 um inside
the 12 um limit (``idle_power2``, ``make figures-utilization``). A wider
channel costs 7 x 0.432 = 3.0 um of die width for each grid step, which the
area limit does not leave.

core_clk root delay
-------------------

The TSV drivers and the partition ports assume that core_clk reaches the
registers 595 ps after the ``core_clk`` pin, at both levels at once. Each
partition's core_clk port has 555 ps each way, half the period, and that split
holds only when the registers on both sides see the same edge. A difference
*d* between them moves *d* of slack from one side to the other.

Inside the partition the tree from its ``core_clk`` pin to its registers
measures 252.3 ps at SS and 133.3 ps at FF (``chan_route6``, from
``make chan-report``). The top's trunk must therefore bring each partition pin
to 595 - 252.3 = 342.7 ps, and its own registers to 595 ps. The tree builder
takes each partition pin as a sink with that latency, so it balances the two
and leaves only their common delay to set. Built alone, the top's trees reached
its registers at 399.8 ps (``top_route8``, measured in ``top_signoff1``). We
put the missing 595 - 399.8 = 195.2 ps in one place, between the core_clk root
mux and the tree, where it moves the registers of both levels together. At
about 26 ps per LVT ``BUFx4`` at SS that is 7.5 buffers. The stage adds them
one at a time until the mean is within half a buffer of 595 ps, and in
``top_route10`` it took seven (589.8 ps on placement estimates).

.. list-table:: core_clk at both levels, ``make figures-clocks`` (``clocks2``), ps
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - Partition pin to its registers
     - 245 planned
     - 250.9
     - 133.1
   * - Trunk, ``core_clk`` pin to the partition pins
     - 342.7 at SS (350 planned)
     - 356.2 to 375.6
     - 215.5 to 228.3
   * - Top's registers, mean
     - 595
     - 603.3
     - 358.9
   * - Each partition's registers, mean
     - 595
     - 607.1 to 626.5
     - 348.6 to 361.4
   * - Top's mean less the partitions' mean
     - within 20 planned
     - -12.9
     - +4.7
   * - Skew over the registers of both levels
     - at most 100
     - 106.0 (miss)
     - 75.6

The levels meet within 13 ps on average at SS, so the 555 ps split holds. The
trunks come out 14 to 33 ps longer than the tree builder planned on its own
wire estimates. The skew is the miss, and it comes from the top's own
registers, which spread from 551.7 to 657.8 ps (section What is not done yet).

Hold budget at FF
-----------------

Hold is tightest at FF, where the data paths are fastest. Every hold check
carries the specification's 8 ps of uncertainty, and the repairs add their own
margin on top (12 ps in the partition, 5 ps at the top). Three kinds of path
draw on the budget beside ordinary logic: the partition ports, whose two sides
each count a minimum delay of 0 from the common clock, the SRAM inputs with
their 50 ps hold, and the scan links between clock trees. At the top the
cfg_clk to core_clk boundary adds a fourth, since cfg_clk reaches its
registers 358.9 - 271.4 = 87.5 ps before core_clk reaches the top's at FF
(``clocks2``).

The budget is area. Hold buffers must stay under 8% of the partition's
standard-cell area and 10% of the top's, which on the final layouts is
0.08 x 3,936.3 = 314.9 um2 and 0.10 x 7,645.0 = 764.5 um2.
``make figures-hold-area`` counts every cell that hold repair made and every
HB delay cell, and sorts them by the path they serve:

.. list-table:: Hold buffers by source (``idle_power2``), cells, um2 and share of standard-cell area
   :header-rows: 1

   * - Source
     - Partition
     - Top
   * - Partition ports
     - 774, 69.81, 1.77%
     - 2,016, 133.44, 1.75%
   * - SRAM inputs
     -
     - 29, 2.42, 0.03%
   * - cfg_clk to core_clk boundary
     -
     - 134, 11.18, 0.15%
   * - Scan links between trees
     - 173, 12.90, 0.33%
     - 2,660, 184.70, 2.42%
   * - Other paths
     - 1, 0.07, 0.00%
     - 3,577, 240.12, 3.14%
   * - Total, limit
     - 948, 82.79, 2.10%, limit 8%
     - 8,416, 571.86, 7.48%, limit 10%

Only the AXI slave sits on cfg_clk, so about 80 bits cross to core_clk and take
134 buffers. The 672 SRAM inputs (42 on each of the 16 macros) cost little
because each SRAM clock pin hangs a little ahead of its tracker's registers,
and that lead counts toward the 50 ps plus 8 ps. At FF the pins stand 4.8 to
74.3 ps ahead, and one (``u_track5``) 17.9 ps behind (``clocks2``). The review
had expected the boundary and the SRAM inputs to spend most of the top's budget
before its ports (*Design review findings*, section First review, the row on the
SRAM inputs' hold buffers). The
scan links are the largest single source at the top. The top's stitch takes
every gated core_clk tree as part of one tree, so a link from one gated tree
into another gets no lockup latch and has to absorb their skew (75.6 ps over
the top's registers at FF) in delay. The links into and out of the partitions
count here too. The other paths include 2,104 HB cells that setup and load
repair placed, which the flow's own count at finishing leaves out (5.72%,
``top_route10``).

That leaves 232 um2 in the partition and 193 um2 at the top. After repair the
worst hold at FF is +9.1 ps in the partition (shift mode, ``chan_route6``),
+13.4 ps at the top's own endpoints in both modes (``top_signoff2``, ``make
top-own-hold``) and +6.2 ps in functional mode across the levels
(``flat_timing2``). The PHY inputs' -146.3 ps at FF in ``top_signoff2`` comes
from the top's view of the partition rather than from the layout, and flat
timing meets those paths (section What is not done yet).

Static drop shares
------------------

The specification allows 3% static drop per rail. A partition's cells see the
drop of the top's grid down to the partition's M6 supply pins plus the drop of
the partition's own grid below them, so the two add, and the 3% is shared as
1.0% in the partition and 2.0% at the top. The top takes the larger share
because it carries the whole block's current from the bumps across a 549 um
band (167.35 mW on the workload, ``top_signoff2``), while one partition draws
8.72 mW over 58 x 116 um (``chan_route6``). The top's analysis adds the
specification's 2.5 mW to each SRAM's modelled power and counts each partition
at its own sign-off power (*Kythnos-CSEQ integration notes*, section Static
drop). At the analysis' 0.70 V the shares are 7 mV and 14 mV.

.. list-table:: Worst static drop at sign-off
   :header-rows: 1

   * - Level
     - Worst rail
     - Drop
     - Share of 0.70 V
     - Limit
     - Run
   * - Partition
     - VSS
     - 1.38 mV
     - 0.20%
     - 1.0%
     - ``chan_route6``
   * - Top
     - VSS
     - 5.36 mV
     - 0.766%
     - 2.0%
     - ``top_signoff2``
   * - Both, added
     -
     - 6.74 mV
     - 0.97%
     - 3.0%
     -

The sum is an upper bound, because the worst points of the two analyses need
not lie over each other.

Synthesis
=========

Both levels are synthesized from the RTL at the SS corner (0.63 V, 100 C)
against the functional constraints, with the LVT and RVT libraries mixed
freely. SLVT is not used, and the share is 0% of the 32% allowed at both levels
(``idle_power2``, ``make figures-vt``). The Makefile writes the file lists
(``build/synth/cseq_chan.f`` and ``cseq_top.f``) from ``rtl/common``,
``rtl/chan``, ``rtl/top`` and ``rtl/macro``, with packages first. The top is
built with ``cseq_chan`` and ``fakeram7_256x32`` as black boxes, and the SRAM's
Liberty is read after the cells'.

Registers keep their names, their polarity and their place, including constant
and equal ones. The sign-off checks pair every register of the netlist with one
of the RTL, and a merged register would break that pairing. Synthesis may not
use ``DFFHQx4`` or ``DFFLQx4`` (no scan twin), the kit's thinnest drives
(``*x1p*``, ``*xp*``, barred by the kit against congestion), scan flops or clock
gates. The clock gates of the RTL are instantiated kit cells and stay.

.. list-table:: Synthesis results at SS
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - LVT cells
     - Worst slack
   * - ``cseq_chan`` (``chan_route6``)
     - 23,336
     - 4,904
     - 3,313.7
     - 786 (3.4%)
     - -27.6 ps
   * - ``cseq_top`` (``top_route10``), partitions and SRAMs as black boxes
     - 36,491 of its own, plus 16 SRAMs and 8 partitions
     - 8,807
     - 5,162.6 of its own, 10,666.4 with the SRAMs
     - 3,084 (8.5%)
     - -93.9 ps

Synthesis times its netlist on its own wire model, and placement's repair
recovers the slack (the placed partition reads +24.9 ps). Routed, the partition
places 26,111 cells and the top 56,884 of its own, 265,772 for the whole block
(``chan_route6``, ``top_route10``). The specification derives the planned
counts from the synthesized figures (*Kythnos-CSEQ design specification*,
section Sizes), and the run record *Placed cells by kind and by unit* breaks an
earlier pair of layouts down by kind (``cells1``).

Partition layout
================

Floorplan and pins
------------------

Stage 1 sizes the core as in section Partition outline, with the settings of
``flow/chan/settings.tcl``. Taps are ``TAPCELL_ASAP7_75t_R`` at both ends of
each row and every 25 um, inside the kit's 30 um limit. The 0.54 um margin
keeps every cell off the die edge where the pins stand.

The pins are found by query and spread evenly along their edge on M5, which
runs across the edge. The south edge carries the 78 PHY pins in data-flow
order, west to east: ``phy_row``, ``phy_row_par``, ``ch_rst_n``, ``ch_clk``,
``phy_alert``, ``phy_ref_mark``, ``phy_col_par``, ``phy_col`` (0.72 um apart).
Every other port, 367 in all, is on the north edge (0.154 um apart, about three
M5 tracks). A port belongs to PC 0 or PC 1 by the digit after its family name
(``slot0``, ``act1_row``, ``rsv_gnt0_delay``) or by its bit of ``ref_tick``. PC 0
stands in the west half (``slot``, ``act``, ``trr``, ``rsv_req``, ``rsv_gnt``,
``ref_tick[0]``), the shared core_clk ports in the middle (``cfg_*``, ``evt_*``,
``pd_state``, ``core_rst_sync``, ``core_clk``, the scan ports) and PC 1 in the
east half in mirror order. A port that fits no group stops the floorplan with
an error, so a new port can't be placed by accident.

Power grid
----------

Stage 2 connects the supplies and builds the grid. M1 and M2 rails follow the
rows. M5 straps (0.12 um, 5.4 um pitch) join them, and M6 straps (0.288 um,
5.4 um pitch) carry the supply pins, on which the top's M7 straps land. Signals
route from M2 to M6. The stage ends with ``check_power_grid`` on both nets.

Scan swap and stitch
--------------------

Stage 3 rebuilds every ``DFFHQNx1/2/3`` as the ``SDFHx1/2/3`` of its Vt under
the same name, with ``SE`` on ``scan_en``. That is 4,900 of the 4,904
registers. The four flops of the two reset synchronizers have an asynchronous
reset, have no scan twin, and stay off the chains. ASAP7's scan flop has only
``QN``, so each chain inverts at every flop.

Stage 5 stitches the flops into eight chains by location, after global
placement. Each flop is sorted onto its clock tree, named by the first cell
before its clock pin that is no buffer or inverter (a root mux or a root gate).
The partition has five trees, taken in this order:

.. list-table:: Clock trees of the partition's scan flops (``chan_route6``)
   :header-rows: 1

   * - Tree
     - Domain
     - Scan flops
   * - ``u_clk_rst/u_core_gate0``
     - core_clk
     - 1,632
   * - ``u_clk_rst/u_core_gate1``
     - core_clk
     - 1,632
   * - ``u_clk_rst/u_ch_gate``
     - ch_clk
     - 1,188
   * - ``u_clk_rst/u_ch_mux`` (ungated ch_clk)
     - ch_clk
     - 161
   * - ``u_clk_rst/u_core_mux`` (ungated core_clk)
     - core_clk
     - 287

Each tree's flops are put in a snake order through stripes of eight rows, and
chain *k* takes the *k*-th eighth of every tree, in the order of the table. So
each chain covers one band of the core, changes tree four times and starts and
ends in core_clk, like the north-edge ports it sits between. A negative-level
``DLLx1`` on the clock of the flop before it sits at every change of tree (32
latches). No part of a chain may end on a synchronizer's first stage, which we
recognize as a flop whose data cone holds exactly one flop of the other domain,
because a latch or a port would then take its output. Should a part end on
one, an earlier flop of the same tree takes its place. The port buffer that
synthesis left on each ``scan_out`` takes the last flop in place of its tie
cell.

Placement
---------

Stage 4 places the scan netlist timing-driven at a target density of 0.70, at
SS with ideal clocks. The scan flops, the clock gates, the derates and the
uncertainty are all in. Stage 6 sets a fanout limit of 16 on the ``scan_en``
port alone, repairs slew and load, which builds scan_en's buffer tree, and
legalizes the lockup latches and buffers. A limit on every net before
legalization buffered the data nets that placement had already sized and cost
setup, so it applies to scan_en alone.

.. list-table:: Placed partition (``chan_route6``), SS, ideal clocks
   :header-rows: 1

   * - After
     - Setup WNS
     - TNS
   * - Global placement (stage 4)
     - +59.2 ps
     - 0 ps
   * - Repair and legalization (stage 6)
     - +24.9 ps
     - 0 ps

We take a placed WNS no worse than -56 ps (5% of the period) as good enough
to go on. Hold is not judged before the clock tree.

Clock trees
-----------

Stage 7 works on the placed database with the SS and FF libraries and the
functional constraints. Before the tree, every input that still meets logic
directly gets a ``BUFx2`` at its port, fixed against repair, so that the top's
driver sees one pin (216 ports in ``chan_route6``). ``ch_rst_n`` needed it
most, because synthesis leaves it on the four flops of its two reset
synchronizers.

The tree builder uses ``BUFx4``, ``BUFx8`` and ``BUFx12``, a ``BUFx12`` at each
root and a skew limit of 60 ps, which includes its own reserve for routing.
Clock wires are estimated on M5, because the platform's default of 51 ohm/um is
nearly three times what M5 and M6 have, and routed on M4 to M6. The settings
are in ``flow/chan/back_end.tcl``.

ch_clk must reach the registers 350 ps after its pin, to match the PHY, and
the tree alone arrives about 100 ps early. We add ``BUFx4`` cells between the
port and the root mux, one at a time and at most twelve, until the mean arrival
at the registers (the mean of early and late, as sign-off measures it) reaches
the target on the stage's estimates. Four were needed (370.9 ps estimated,
355.4 ps by sign-off). Padding at the root moves the whole tree together, so it
costs no skew. core_clk needs no padding, since the top's trunk is built to
whatever the partition measures. The constraints are then read again with the
tree in place, so that the port budgets count from the mean arrival, and setup
and hold are repaired at SS and FF with margins of 15 ps and 12 ps. Hold repair
here and in every later stage may use the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which the rule against the thinnest drives bars from every other
repair. In the area of a ``BUFx4``, ``HB4xp67`` gives twice its delay at SS.
Until release 1.4 the repair had only ``BUFx2`` and ``BUFx4`` and spent 2.51% of
the cell area on hold (run ``rel17``), against 1.51% with the delay cells (run
``r18a``). The stages before the ECO repair the functional mode only. Shift
mode is timed at ``chan-report`` and by sign-off, and the ECO repairs both.

Routing and the hold round
--------------------------

Stage 8 routes globally on M2 to M6, clock nets from M4 up, with the kit's
capacity adjustment of 0.25. Setup and hold are repaired again on the global
routes (93 hold buffers in ``chan_route6``), the fillers and decaps (both Vt
flavours) are placed, and the detailed router routes to M6 without violations.
The kit has no antenna rules, so the antenna check after each route finds
nothing by construction.

Stage 9 repairs hold on extracted parasitics. The estimates of the route stage
missed the spread between the gated branches of core_clk by up to 40 ps, so
the stage extracts, removes the fillers, repairs hold with the same 12 ps
margin and setup with none, routes the new buffers incrementally and places the
fillers again. In ``chan_route6`` it added 318 buffers and raised our worst
hold from +10.6 to +16.3 ps, with no router violations.

Top layout
==========

Floorplan and placement
-----------------------

The top's floorplan and placement are described in *Kythnos-CSEQ top
floorplan*. Stage 2 places the partitions in channel order, unturned, and the
SRAMs over their partitions' sides, cuts the rows, blocks the channels, places
the pins edge by edge, builds the grid from the rails to the M8 and M9 mesh,
swaps the scan flops and puts guide regions over the slot registers and the AXI
slave. In ``top_route10`` it swapped 8,802 flops and kept five off the chains
(four with an asynchronous reset and the divider). Stage 3 places once without
timing for the chain order, stitches eight chains of 1,099 to 1,101 top flops
with 72 lockup latches, places again timing-driven at density 0.60, repairs
slew and load, legalizes and repairs setup with ideal clocks (+80.3 ps in
``top_route10``).

From the clock trees on, every stage loads the SS and FF views of the cells,
the partition and the SRAM, and both sets of constraints, as four scenes
(``func_ss``, ``func_ff``, ``shift_ss`` and ``shift_ff``). Each repair then
sees every check that sign-off makes. The scenes are defined before the
constraints are read, because the port budgets look up their registers' arrival
in them while they are read. The settings are in ``flow/top/top.mk``, and the
top's stages run on four threads.

Clock trees of the top
----------------------

Stage 4 first takes the 16 SRAM clock pins off their nets. Left on, the tree
builder puts them on a tree of their own and clocks them well before the
registers around them. It then moves every clock gate of the top (the four bus
gates, the four port gates, the register-file gate and the copy gate) beside
the core_clk root mux and fixes them there while the trees are built, so that
the tree each gate serves is built entirely below it and stops with it in
power-down. Left to the placer and the tree builder, a gate sits among its
registers, and the trunk out to it keeps running. The divider's clock pin and
the lockup latches that leave cfg_clk's tree are taken off too, for the early
edge below, and the divider flop and its buffer, RVT kit cells of the RTL, are
swapped for their LVT twins to take time off cfg_clk's source. The stage then
builds the trees:

* Buffers are LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``, with a skew limit of
  40 ps. In RVT the core_clk tree was 14 levels and 700 to 777 ps deep (run
  record *Top clock trees: first trials*).
* Clock wires are estimated on M5, since the kit prices them at M2's
  resistance.
* Each partition's ``core_clk`` pin is a sink with the pin-to-register latency
  of its timing view, so its trunk ends that much earlier than the top's own
  registers.
* Each ``ch_clk`` port meets its partition's pin straight across the south
  edge. The builder's buffer on that wire can only stand in the band, 112 um
  away, so the stage takes it out again (eight in ``top_route10``).
* ``scan_clk`` gets its own tree in shift mode, on its own net, from the west
  edge to both root muxes and every partition.

Each SRAM clock pin then joins the net that feeds the leaf buffer nearest to it
among those behind its own clock gate, so the SRAM sees the edge one buffer
ahead of its tracker's registers (section Hold budget at FF). The constraints
are read again with propagated clocks, so the port budgets count from the
trees, and the stage sets the delays in this order:

* The root delay, derived in section core_clk root delay. LVT ``BUFx4`` go
  after the root mux, one at a time, until the mean over a sample of 200
  core_clk registers is within half a buffer of 595 ps. Timing every one of the
  8,800 clock pins in each round took minutes.
* The early edge. The divider and the latches that leave cfg_clk's tree take
  core_clk ahead of the root delay, from a ``BUFx24`` beside the mux and a tree
  of ``BUFx12f`` and ``BUFx16f`` to the east end, where they stand. cfg_clk
  therefore keeps its own 420 ps target, and the 175 ps between the two targets
  is the specification's offset between cfg_clk and core_clk. The cfg_clk
  registers would be brought to 420 ps the same way if the tree left them
  short. In ``top_route10`` they needed nothing (469.0 ps estimated).
* scan_clk at each partition. In shift, the top's registers take scan_clk
  through the core mux, the root delay and the core_clk tree, and each
  partition takes it at its own ``scan_clk`` pin, which the views give no
  latency. The stage adds LVT ``BUFx4`` at each partition's ``scan_clk`` pin
  until the pin's arrival plus the partition's core_clk latency (both clocks
  enter its tree at its root mux) reaches the top's mean in shift. That took 0
  to 24 buffers a copy in ``top_route10``.
* The leaf balance. The trees below the gates at the root came out about
  130 ps later than the registers on the free clock (``top_route9``). Each leaf
  buffer whose registers arrive more than 50 ps ahead of the latest leaf gets
  LVT ``BUFx4`` at its input, at most twelve, until it is within 50 ps. The
  macros, the divider and the early latches are left out. In ``top_route10``
  this put 158 buffers ahead of 153 of the 409 leaves, and the sampled mean
  came to 606.7 ps.
* The SRAM lead. An SRAM hung on the net above its nearest leaf can still come
  late where that net's driver stands far off. Such a pin moves up the tree, one
  level at a time and at most three, until it is 10 ps ahead of its tracker's
  registers or no buffer drives its net, and keeps the best level it tried.
* The forwarded clock. ``cfg_clk_out`` leaves the divider through one buffer
  and would reach its pin about 200 ps before cfg_clk reaches the AXI
  registers. Because the AXI budgets count from that pin, every AXI input would
  need that much hold delay. The stage adds LVT ``BUFx4`` ahead of the port
  until its arrival is within half a buffer of the registers' mean at SS, two
  in ``top_route10``.

Setup is then repaired with a 10 ps margin and hold with 5 ps, both over all
four scenes, with the HB delay cells freed for hold alone. The rule against the
kit's thinnest drives (``*xp*``) would bar them, and they give the most delay
for their area. Hold repair added 2,618 cells (207.7 um2, 2.69%) in
``top_route10``.

Routing and finishing
---------------------

Stage 5 routes signals on M2 to M7 and clock nets on M4 to M7, with the kit's
capacity adjustment of 0.25 on every layer. Global routing is followed by setup
and hold repair on its parasitics, legalization and a second global route, then
detailed routing (at most 64 iterations). The routed layout is extracted and
repaired again on the extracted wires by the router's own rounds, routing where
a repair changed anything. These rounds extract exactly and keep 5 ps of hold
margin, because a quicker extraction left hold misses that the final one found.
scan_en's case analysis is lifted for them. It is a constant in both modes, so
no repair would look at the slew of its buffer tree, while sign-off holds it to
the kit's limit. The stage counts router markers and antenna violations but
does not stop on them.

Stage 6 fills the rows with the kit's fillers of both Vts (no decaps), connects
their supplies, counts router markers, antenna violations and wiring faults,
writes the SPEF and the netlist, and reports the hold buffers against the
standard-cell area.

.. list-table:: Stage summaries of ``top_route10`` (our timer, setup at SS, hold at SS and FF)
   :header-rows: 1

   * - After
     - Setup WNS
     - Own hold
     - PHY feed-through hold
     - Cells
     - Cell area (um2)
   * - Clock trees, placement parasitics
     - +6.6 ps
     - -9.3 ps
     - -262.2 ps
     - 52,490
     - 7,286.9
   * - Global route
     - -34.6 ps
     - -25.5 ps
     - -262.2 ps
     - 52,490
     - 7,286.9
   * - Global route, repaired
     - +14.1 ps
     - -31.8 ps
     - -262.2 ps
     - 55,775
     - 7,551.1
   * - Detailed route, repaired on extracted wires
     - +32.3 ps
     - -38.0 ps
     - -262.2 ps
     - 56,835
     - 7,634.0
   * - Finishing, fresh extraction
     - +77.0 ps
     - -16.9 ps
     - -262.2 ps
     - 56,835
     - 7,634.0
   * - ECO
     - +14.8 ps
     - -40.0 ps
     - -262.3 ps
     - 56,884
     - 7,645.0

Our timer's worst own hold is ``cfg_clk_out`` in shift, whose path runs through
the divided clock. With both corners in one session the divided clock takes
the slow corner's latency up to its divider at FF too, so the path looks worse
than it is. Sign-off times one corner at a time and finds it met by 40.5 ps.
The PHY feed-throughs are taken up in section What is not done yet.

ECO on the routed database
==========================

The last layout stage of each level is an ECO on the routed database:
``10_eco`` in the partition (``flow/chan/eco.tcl``) and ``7_eco`` at the top
(``flow/top/eco.tcl``). Both mend what routing left on the layout as it stands,
so that a miss found late needs no new run of the flow. Their database is the
level's final one, from which the GDS, the views and sign-off are made.

Each reads the routed database with the SS and FF libraries and both modes as
four scenes. It removes the fillers, extracts, reads the extraction back into
the timer, and counts the misses by kind with
``eco_misses`` (``flow/common/eco_misses.tcl``): pins over their slew, load or
fanout limits, and endpoints that miss setup or hold in any scene. At the top,
hold misses at the partitions' PHY pins are counted apart, because they are
judged against the partition's view with no cell of the top on the wire.
``test_mode`` and ``scan_en`` are constants in every mode, so repairs would
pass over their nets, while sign-off holds every pin on them to the kit's
limits. Their case analysis is lifted for the count and the repair, at the top
in both modes and in the partition in the functional mode, so that the
partition's shift mode keeps the paths that shift uses.

Inside an incremental global route the stage then changes the layout:

* At the top only, every data port that meets logic directly gets a
  ``BUFx2``, fixed against repair, because sign-off wants a buffer, an inverter
  or a register at every port. Ports that meet only a partition pin (the PHY
  feed-throughs and the channel resets) are left, since the partition buffers
  them inside.
* Slew and load are repaired with a 20% margin below the limits, because
  sign-off extracts on its own and read two ``test_mode`` pins of the top 7%
  over the limit where our extraction read them under it.
* In the partition setup is repaired where it misses, and hold up to its
  12 ps margin in every scene, since the stages before it time the functional
  mode alone. At the top setup is repaired to 25 ps where the worst path is
  under it, because the clock balance and the hold buffers draw on that
  margin, and hold only in ``9_mend`` (section Hold at the top). On a layout
  that meets its margin, the setup repair would size every cell again for
  area.

The changed cells are legalized and checked, the changed nets routed again,
and the misses counted a second time on a fresh extraction. At the top, a
setup miss found then gets one more round of setup repair and routing, since
the slew repair's buffers on nets into and over the partitions can cost a long
path its setup that only the routed layout shows. The stage fails if
any kind grew, the top's PHY hold included, and leaves what it could not mend
in its log. The constraints are then read again and the fillers placed again.
The top's stage also checks the routing and the wiring once more and fails on
any router marker or wiring fault. The partition's stage writes the router's
report and an antenna report but does not stop on them, and sign-off's routing
and DRC checks judge that layout. Both write the database, the DEF and the SPEF,
and the top's stage its netlist and a timing report with the slew, load and
fanout violators, the constants lifted.

.. list-table:: The ECO stages on release 1.0's layouts
   :header-rows: 1

   * - Figure
     - Partition (``chan_route6``)
     - Top (``top_route10``)
   * - Misses before: slew, load, fanout, setup, hold
     - 0, 0, 0, 0, 1
     - 0, 0, 0, 0, 106
   * - PHY hold misses, counted apart
     -
     - 592 before and after
   * - Port buffers added
     -
     - 2 (``axi_bready``, ``axi_rready``)
   * - Misses after
     - 0, 0, 0, 0, 0
     - 0, 0, 0, 0, 1 (``cfg_clk_out`` in shift)
   * - Cells after
     - 26,111, no cell or wire changed
     - 56,884 (49 more)
   * - Router markers, antenna violations, wiring faults after
     - 0, 0, not counted
     - 0, 0, 0

In the partition the hold repair found nothing to mend at its margin and the
second count found no miss, so the stage wrote a DEF equal to that of stage 9.
Note that the stage judges counts, not slack. At the top the hold misses of our
timer fell from 106 to 1 while our worst own hold went from -17.2 to -40.0 ps
and our setup WNS from +71.5 to +14.8 ps. Sign-off reads that layout at
+11.1 ps of setup and +41.9 / +13.4 ps of own hold at SS and FF
(``top_signoff2``).

Release 1.1 on release 1.0's layouts
=====================================

Release 1.1 carries the refresh fix (*Design review findings*, rows 21 and
22) on release 1.0's layouts. The RTL, the bench and the layout scripts that
built release 1.0 stay as they were, so that make rebuilds its layouts exactly.
The fix and its bench steps are patches in ``eco/``, which make applies in
order to a copy of the sources in ``build/eco/src``. The copy's design files
name its RTL and bench, and the ECO's sign-off configurations
(``signoff/cseq_chan_eco.toml``, ``signoff/cseq_top_eco.toml``) read them.
``make ... ECO=`` builds and hands off release 1.0 instead.

The partition's floorplan is frozen at release 1.0's. Stage 1 takes the core
size from the settings (57.348 x 114.750 um, release 1.0's), checks that the
netlist fills it to within 3 points of 60%, and stops on any pin that is not
where release 1.0's pin order (``flow/chan/release1_pins.csv``) has it. The
power grid follows from the outline. So the partition's LEF keeps release
1.0's outline, pins and obstructions, and the top's floorplan holds.

The fix changes the function of 344 of the partition's 5,137 register inputs,
and their fan-in cones hold 6,262 of the new netlist's 18,687 gates
(``make eco-compare``). A patch of the routed database by signal matching
needed about 1,500 cells and failed sign-off's equivalence proof, and a patch
that needs no proof would copy those cones whole (run record *Release 1.1: the
refresh fix on release 1.0's layouts*). The partition is therefore
synthesized from the patched copy as release 1.0 was and laid out again by the
copy's flow, inside the frozen floorplan (``build/cseq_chan_eco``). The third
patch adds the tree stage's freeze of a buffer that stands alone on an input,
which a new layout needs.

The top's stages up to its routed ECO read release 1.0's partition views
(``build/cseq_chan/abstract``), so they rebuild release 1.0's top exactly. A
further routed ECO stage, ``8_fix`` (``build/cseq_top_eco``), reads release
1.0's ``7_eco`` database with the new partition's views and runs the same
repair as ``7_eco``: it counts the misses, inserts port buffers where a port
meets logic, repairs slew, load, setup and hold where they miss, routes the
changed nets and fails if any kind grew. Its sign-off configuration keeps
release 1.0's outline, pins, pin order, clock tree, placement and logic
(buffers may be added), and sets the ECO's own targets: no cell of release 1.0
moved, removed or resized, and at most 100 cells added.

Release 1.2: core_clk balanced on release 1.1's top
====================================================

Release 1.2 keeps release 1.1's partition and routed top and balances core_clk
on the routed top in two further stages of ``build/cseq_top_eco``:
``9_balance`` (``flow/top/balance.tcl``) changes the trees and routes what it
changed, and ``10_mend`` runs the routed ECO of ``8_fix`` on the result, in all
four scenes, to mend the hold that the balance moved. ``make top-clock-trees
CLOCK_STAGE=STAGE`` reports core_clk at every sink of the top, by tree and by
unit, at SS and FF, each corner in a session of its own on the stage's
extracted parasitics (``flow/top/clock_report.tcl``,
``scripts/top/clock_trees.py``). ``BALANCE=`` builds and hands off release
1.1's top instead.

One target
----------

The partitions' registers cannot move: the partition is frozen, and its trunk
from the top's ``core_clk`` pin ends at each copy's pin. In release 1.1's flat
timing (run ``release11``) the eight copies' registers take core_clk at SS at
a mean of 620.1, 610.6, 607.3, 611.0, 616.3, 619.9, 619.4 and 626.8 ps, 602.6
to 630.2 ps in all. Each partition port splits the period at the edge that both
sides see (section core_clk root delay), so the top's sinks aim at the same
edge: the target is the mean of the eight copies, **616.4 ps at SS**. It lies
21.4 ps from the 595 ps insertion target, within the specification's 80 ps.

Around that target the top's sinks (its registers and the 16 SRAM clock pins)
must stay within 80 ps of each other, and with the partitions' registers
within 100 ps. A window of 66 ps centred on the target, 583.4 to 649.4 ps,
meets both: with the partitions' 602.6 to 630.2 ps inside it, every sink of
both levels lies within 66 ps. The 14 ps left to the limit covers the mend
stage and sign-off's own extraction, which read the top's clock sinks up to
1.7 ps from ours on release 1.1 (550.0 against 551.7 ps at the earliest, 656.2
against 657.8 ps at the latest). The SRAM clock pins are sinks of the domain,
so the same window holds them, and the clock figures judge them with the
registers (section Clock check).

These are release 1.2's target and window. Since release 1.5 the target is
629.2 ps and the window 40 ps wide, derived from the partitions' registers as
the current tree places them (section Release 1.5: thin figures of release
1.4).

The trees before the balance
----------------------------

Release 1.1's top (``8_fix``, run ``balance1``) clocked its sinks at SS from
504.1 to 656.2 ps, by tree, and the balanced top (``10_mend``, run
``balance2``) as in the last column:

.. list-table:: core_clk at the top's registers by tree, SS, ps (``make top-clock-trees``, runs ``balance1`` and ``balance2``)
   :header-rows: 1

   * - Tree
     - Registers
     - ``8_fix``
     - ``10_mend``
   * - Free tree below the root mux
     - 331
     - 550.0 to 582.8
     - 583.9 to 629.7
   * - Register-file gate
     - 1,093
     - 573.2 to 584.7
     - 593.8 to 605.2
   * - Copy gate
     - 1,020
     - 582.2 to 610.7
     - 601.2 to 629.8
   * - Port gates 0 to 3
     - 164 each
     - 565.1 to 594.7
     - 586.0 to 615.9
   * - Bus gates 0 to 2
     - 1,195 each
     - 583.9 to 642.2
     - 584.4 to 638.1
   * - Bus gate 3
     - 1,195
     - 637.0 to 656.2
     - 597.4 to 618.2
   * - Slot gates of the slot output unit
     - 768
     - 559.8 to 585.4
     - 592.5 to 605.0
   * - SRAM clock pins
     - 16
     - 504.1 to 624.6
     - 580.2 to 636.8

The free tree, which has no gate, and the small gated trees came early. Bus
gate 3's tree came late as a whole, and its cause was two nets on its third
and second levels: ``clkbuf_3_0_0__11096_`` drove 86.8 fF (an 85.0 ps stage,
whose 108.9 ps edge made the next stage take 65.0 ps), and
``clkbuf_2_0_0__11096_`` drove 47.5 fF. Every SRAM clock pin but one stood
ahead of its tracker's registers, by up to 132.3 ps (``u_track12``).

The balance
-----------

Each round reads every sink's arrival at SS on the layout's extraction (the
midpoint of early and late, as the clock figures read it), and every buffer
above a register collects that register's arrival, so that each subtree's
earliest and latest register are known. Then:

* Lockup latches behind the partitions, in the first round. Each latch that
  takes a partition's scan output leaves its leaf of the free tree for the net
  on that partition's ``core_clk`` pin, behind one ``BUFx4`` per partition, so
  it closes well ahead of the partition's registers in both modes and its hold
  no longer rests on a leaf that the balance pads (*Design review findings*,
  row 24). Both nets carry core_clk through buffers alone. The balance checks
  each round that the partitions' clock pins stay within 10 ps of where they
  started; the rerouted pin nets moved them by up to 4.4 ps.
* Late subtrees behind a delay buffer. The tree builder puts ``BUFx4`` delay
  buffers ahead of leaves that came early on its own estimates
  (``leaf_delay*``), and an earlier round may have padded a subtree
  (``balance_delay*``). Where such a buffer stands above a subtree whose
  latest register lies beyond the window, and the subtree's earliest register
  stays above the floor without the buffer's own stage, the highest such
  buffer is taken out and its loads join its input net.
* Late subtrees. A clock buffer whose own stage takes more than 45 ps, on the
  way to a register beyond the window, gets the next larger size (``BUFx12f``
  to ``BUFx16f`` and so on).
* Early subtrees, from the top of each tree down. A buffer whose whole subtree
  lies below the window gets ``BUFx4`` delay buffers at its input, one at a
  time, while its latest register stays inside the window. A buffer with a
  clock gate or a partition below it is never padded, so delay goes in below
  a gate or on the free tree below the root, never ahead of a gate, and
  power-down still stops each gated tree whole. A subtree that cannot take a
  whole buffer is left to its children.
* cfg_clk leaves. cfg_clk's leaf buffers hang from one buffer and differ by
  their wires and loads alone, by up to 10 ps, less than one delay buffer
  adds. Each leaf in turn takes the size from ``BUFx8`` to ``BUFx24`` that
  narrows the spread over all cfg_clk registers most, if by more than 0.3 ps.
  Where no single leaf narrows it, each pair of leaves tries every pair of
  sizes.
* SRAM clock pins. Each pin gets delay buffers until it stands 20 ps ahead of
  its tracker's registers, inside the window, in a round in which the
  registers' trees did not change.
* The changed cells are legalized with every other cell fixed, the wires of
  their nets are removed, and the nets routed again (incremental global route,
  then detailed route). The router's markers and the wiring are checked, the
  layout extracted, and the next round reads it. A round that changes nothing
  ends the stage, and there are at most ten.

Before routing, the new buffers' nets have no wires, and the first round read
the padded subtrees up to 22 ps later than the routed layout then showed, so
the rounds converge from below. In run ``balance2`` (commit 33968d1):

.. list-table:: Rounds of ``9_balance``, SS, ps (run ``balance2``)
   :header-rows: 1

   * - Round
     - Changes
     - Registers, routed
     - All sinks, routed
   * - Start
     -
     - 550.0 to 656.2
     - 152.1
   * - 1
     - 56 lockup latches behind 7 buffers, 2 buffers resized, 40 delay
       buffers in the trees, 19 at SRAM pins
     - 575.6 to 629.7
     - 67.8
   * - 2
     - 19 delay buffers in the trees, 2 at SRAM pins
     - 574.1 to 638.1
     - 64.0
   * - 3
     - 10 delay buffers in the trees, 1 at an SRAM pin
     - 583.9 to 638.1
     - 57.9
   * - 4
     - none
     -
     -

The two resized buffers were those of bus gate 3's tree. Resized and routed
again, their nets carry 37.6 and 23.9 fF, their stages take 62.4 and 43.9 ps,
and the tree came from 637.0 to 656.2 ps down to 597.4 to 618.2 ps.

``10_mend`` then found 324 hold misses in the four scenes, added hold buffers
and left one miss (``cfg_clk_out`` in shift, as at ``7_eco``, which sign-off
finds met). After it our extraction reads the top's sinks at 580.2 to
638.1 ps (58.0 ps) at SS and 341.0 to 383.8 ps (42.7 ps) at FF, the registers
alone at 54.3 and 31.4 ps, with the SRAM pins 30.8 ps ahead to 36.0 ps behind
their trackers' registers. The widest trees left are bus gate 2's (50.1 ps)
and the free tree (45.8 ps), both inside the window. The first release run of
the balance, before the latch step, failed flat timing at those latches (run
``release12_try``); with it, flat timing on our extraction passes (run
``balance2``). The release run (``release12_final``, ``make signoff`` on a
clean checkout) reads the top's sinks on sign-off's extraction at 581.7 to
639.7 ps (58.0 ps) at SS and 343.2 to 386.6 ps (43.4 ps) at FF, the registers
alone at 53.0 and 31.5 ps, with the SRAM pins 29.8 ps ahead to 33.5 ps behind
their trackers' registers, and passes flat timing in both modes.

Sign-off judges the balanced top against release 1.1's (``8_fix``) with the
outline, pins, pin order and logic frozen
(``signoff/cseq_top_balance.toml``). The clock tree and placement are not
kept: the balance changes the trees, and legalization moves the resized
buffers. Its own targets: no cell of release 1.1 removed, at most 1,000 added.

Release 1.3: spare cells for metal-only ECOs
============================================

Release 1.3 adds spare cells to release 1.2's routed layouts, so that a
functional change found later can be made in the metal layers alone. One stage
at each level, ``11_spares``, reads the last routed database of release 1.2
(the partition's ``10_eco`` in ``build/cseq_chan_eco``, the top's ``10_mend``),
places clusters of spare cells on the sites of fillers and decaps, and routes
their tie nets (``flow/chan/spares.tcl``, ``flow/top/spares.tcl``, with the
placement in ``flow/common/spares.tcl``). Its results go to
``build/cseq_chan_spares`` and ``build/cseq_top_spares``. The partition's views
are written again from its new database, and the top's stage reads them.
``SPARES=`` builds and hands off release 1.2 instead.

The cluster
-----------

Every cluster holds the cells that a small change most often needs. The kit
has no multiplexer, so a 2:1 mux is an AND-OR gate with an inverter on its
select. The kit's scan flop (``SDFHx1``) has only a QN output, so a register
with a load enable stores its value inverted, and its next state is one
OR-AND-inverter of the load, its own QN and the new value. Spare flops are scan
flops, so that a later change can also put them on a chain. All spares are
RVT, the kit's lowest-leakage flavour on this design, because they draw
leakage while they do nothing.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - In a configuration cluster
     - Inputs tied
   * - Inverter
     - ``INVx2``
     - 3
     - 2
     - low
   * - Buffer
     - ``BUFx2``
     - 2
     -
     - low
   * - NAND2
     - ``NAND2x1``
     - 2
     - 1
     - high
   * - NOR2
     - ``NOR2x1``
     - 2
     - 1
     - low
   * - AND-OR-inverter
     - ``AOI22x1``
     - 1
     -
     - high
   * - OR-AND-inverter
     - ``OAI22x1``
     - 1
     - 6
     - high
   * - AND-OR (mux)
     - ``AO22x1``
     - 1
     - 2
     - low
   * - XOR2
     - ``XOR2x1``
     - 1
     -
     - high
   * - Scan flop
     - ``SDFHx1``
     - 2
     - 6
     - low (clock, data, scan in, scan enable)
   * - Tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
     -
   * - Area
     -
     - 2.09 um2 (7.72 um of row)
     - 3.70 um2 (13.72 um of row)
     -

Every input of a spare goes to its own cluster's tie cell, and no output is
connected. A flop's clock is tied too, so no clock tree gains a sink and the
trees stay release 1.2's. The spares and their tie nets are dont_touch, so
that no repair sizes or removes them.

How many and how far
--------------------

A spare helps only if it is near the logic that it mends. Wired into a path
behind a ``BUFx2`` at SS (3.2 ps per fF) on the kit's signal wire (0.17 fF per
um), it adds about 0.56 ps for each um of wire on its way in and out, beside
its own delay. We place the clusters on a grid and bound the distance from
every logic cell to the nearest cluster's centre (along x plus y), the reach.

In the partition, release 1.2's 3,921 um2 of placed cells fill 60% of a
57.3 x 114.8 um core evenly. A budget of 1.5% of that area (59 um2) gives 28
clusters, on a grid of 4 by 7 squares of 14.3 x 16.4 um, which puts every
cell within about 15.4 um of its square's centre. We hold the stage to a reach
of 18 um, which is about 20 ps of wire in and out at SS, well inside the
partition's setup slack of about 100 ps.

At the top the logic lies in the band above the partitions, between and beside
the SRAMs, 116 to 175 um from the south edge. The channels between partitions
hold no cells but taps (section Top outline and channels), so they get no
clusters. A grid of 30 x 25 um squares (18 by 7 over the core) with one
cluster in each square that holds a logic cell gives 54 clusters, for 1.6% of
release 1.2's 7,682 um2 of placed cells, and a reach of 30 um, about 34 ps of
wire in and out. That is more than the top's worst setup slack (+29 ps), so a
change on one of the top's tightest paths uses the nearest cluster, and most
cells are much nearer than the reach.

Three configuration clusters sit at the centres of the configuration
registers (``u_regs``), their distribution (``u_dist``) and the refresh
timebase (``u_timebase``). They are sized for release 1.4's change, in which
REF_WIN takes effect at the same window start of PC 0 as REF_INT. The timebase
takes REF_INT into its interval register at that window start. The change adds
a 12-bit register beside it, loaded by the same condition, and the
distribution's bus copies of REF_WIN take that register instead of the
configuration register. We expect 12 flops, 12 OR-AND-inverters for their
load enables and one inverter for the load condition, 25 cells in all, and no
new logic in the distribution, whose inputs only move. The three
configuration clusters hold 18 flops and 18 OR-AND-inverters, and the
timebase's cluster and the registers' lie 15 um apart.

The stage
---------

The stage reads the routed database and the extracted parasitics and counts
the misses of every kind (setup, hold, slew, load, fanout). It collects the
fillers and decaps of each row as runs of free sites, places each cluster's
cells, widest first, on the free run nearest the cluster's point, and removes
the fillers and decaps under them. Only the new tie nets are then unrouted, so
the incremental global route and the detailed route work on them. The fillers
are placed again in the gaps left, and the stage fails on any router
violation, antenna violation or open, on a cell beyond the reach, and on any
kind of miss that grew. It writes the database, DEF, netlist and parasitics
of ``11_spares``.

A later ECO finds the spares by name. Every spare is
``spare_<cluster>_<kind><n>`` (``spare_c07_nand2_1``, ``spare_cfg_u_timebase_flop3``),
its tie cells ``spare_<cluster>_tiehi`` and ``spare_<cluster>_tielo`` and
their nets ``spare_<cluster>_hi`` and ``spare_<cluster>_lo``. The partition's
clusters are ``c00`` to ``c27``, row by row from the south-west corner, and the
top's ``c000`` to ``c053`` and the three configuration clusters. To use one,
the ECO disconnects the spare's inputs from the tie net, connects them and its
output to the logic, and routes the changed nets.

``make figures-cells`` counts the spares and their tie cells as kinds of their
own, apart from logic. It also fails unless every spare input is on its own
cluster's tie net, no spare output is connected and every cell lies within
the reach of a cluster, which its spoiled run, without cluster ``c00`` and with
one flop's clock taken off its tie, shows failing.

Results of the spare stage
--------------------------

In run ``release13`` (a clean checkout) both stages came out equal byte for
byte to those of the development build (runs ``spares_chan1`` and
``spares_top3``).

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares, tie cells
     - Area, share of placed cells
     - Farthest cell from a cluster
     - Fillers and decaps removed
   * - ``cseq_chan``
     - 28
     - 420, 56
     - 58.3 um2, 1.47%
     - 15.9 um (reach 18 um)
     - 661
   * - ``cseq_top``
     - 54 and 3 for the configuration
     - 864, 114
     - 123.7 um2, 1.58%
     - 28.7 um (reach 30 um)
     - 4,480

No kind of miss grew in either stage, and the router left no violation. It
also rerouted existing nets next to the new tie wires, 60 in the partition and
351 at the top, seven clock leaves among them. Sign-off's frozen checks keep
the outline, pins, pin order, logic, placement and clock tree of release 1.2
at both levels, and their goals pass: no cell removed, moved or resized, and
the cells added exactly the spares and their tie cells (476 and 978). Every
own figure of release 1.2 holds within 0.3 ps (run record *Spare cells on
release 1.2's layouts*).

Release 1.4: the mended sources laid out again
==============================================

Release 1.4's RTL changes the partition's sequencer, resets and queue entries
and two registers of the top, so both levels are laid out again from the
sources in one chain, with no patch and no stage on an earlier database. The
partition runs its stages 1 to ``10_eco`` inside release 1.0's frozen core and
then ``11_spares``. The top runs stages 2 to ``7_eco`` on the new partition's
views, then ``8_balance`` (the core_clk balance), ``9_mend`` (the routed ECO
in all four scenes) and ``10_spares``, all in ``build/cseq_top``. The spare
stages and the balance are those of releases 1.2 and 1.3.

The order by recorded write pointers makes the partition's netlist 6%
smaller, so the floorplan's fill estimate now counts the spare stage's
58.3 um2 as well (57.5% against the band of 57 to 63%). The first layouts and
what they miss are in the run record *Release 1.4 repairs: the first layouts
and sign-off*. The figures elsewhere in this document are those of the
releases they name.

Hold at the top
---------------

The first layout of release 1.4 (run ``r14_layout``) spent 11.19% of the top's
standard-cell area on hold buffers, over the specification's 10%. Two faults
of the flow caused it.

* Hold was repaired at the tree stage, at global route and on the routed
  layout, each time before the core_clk balance moves whole subtrees. On the
  placement estimates of the tree stage the registers stood at 350 to 470 ps
  at FF, against 240 to 280 ps once routed and balanced, and the slot output
  registers 113 ps ahead of the port budgets' reference register (44 ps at the
  end). Those repairs added 9,758 buffers. One of them left ``tsv_slot0[0]``
  with five buffers (92 ps) and 100 ps of hold slack at the end.
* The ECO and spare stages called ``extract_parasitics``, which does not hand
  its result to the timer. After ``read_db`` the timer then counted every wire
  as zero. A scan link from ``u_regs`` to ``u_dist`` read +19.2 ps of hold at
  FF there, -12.3 ps on the extracted wires and -12.8 ps in sign-off.

The stages from ``5_route`` on now write each extraction and read it back
(``flow/common/extract_timing.tcl``) before they count, repair or report.
Hold is repaired once, in ``9_mend``, at a 12 ps margin in both modes at SS
and FF. The tree stage, global route, the routed repair and ``7_eco`` repair
setup, slew and load only. Run ``r15_layout`` has a hold-buffer area of
7.09% (release 1.3: 7.57%). The top's own hold is +35.4 ps at SS and
+15.3 ps at FF (release 1.3: +35.1 and +5.8 ps). The trials that led to this
are in the run record *Release 1.4 repairs: the first layouts and sign-off*,
section Top hold buffers.

The balance pads an SRAM clock pin toward its tracker's registers. It used to
do so in the same round in which it resized and padded the registers' trees,
on arrivals taken before those trees were routed again, and a pad is never
taken back. In ``r15_layout`` the registers then came in earlier and two pins
stood 29 and 35 ps behind them, so the top's registers and SRAM pins spread
over 89.4 ps against the 80 ps of ``make figures-clocks``. The SRAM pins now
wait for a round in which the trees do not change (the last round pads them
in any case), and a pin under the window's floor is padded until it reaches
it. Run ``r15_balance`` spreads them over 76.2 ps (release 1.3: 58.0 ps), with
6.38% of hold-buffer area and own hold of +41.1 ps at SS and +14.7 ps at FF.

A pad on an SRAM pin also takes that pin's wire off its leaf net, so the
registers on the net come in earlier once it is routed. When the pins were
padded in the last of four rounds, the registers of ``u_track13`` to
``u_track15`` were left up to 47 ps above the window (run ``r16d``). The
balance therefore ran up to six rounds (ten since release 1.5) and stops at
the first that changes nothing. In run ``r16e`` the fifth round brought every sink within 64.3 ps and
the sixth changed nothing. A pin is also padded no further than the window's
centre, since registers beyond the window are often late because of that
pin's own wire and come in once it is padded (``u_track3`` in run ``rel16``:
its registers from 686.0 to 609.8 ps, its pin left at 658.6 ps).

The top's setup is repaired to a 25 ps margin on the routed layout, by the
router's rounds and by both ECO stages wherever the worst path is under it,
because the clock balance and the hold buffers after it draw on that margin.
With no margin the top ended at +17.9 ps between flops in sign-off (run
``rel15b``, release 1.3: +29.1 ps).

Release 1.5: thin figures of release 1.4
========================================

Release 1.5 lays both levels out again from release 1.4's sources with three
changes to the flow, because some of release 1.4's own figures came out
thinner than release 1.3's (run record *Release 1.5: the thin figures of
release 1.4*). The partition's hold repair may use the kit's delay cells
(section Clock trees, under Partition layout). The top's balance takes delay
buffers out of late subtrees and sizes cfg_clk's leaves (section The
balance), and its target and window are placed against the partitions'
registers as below.

The balance cannot move the partitions' registers: the top's tree stage
builds the trunk to each copy's ``core_clk`` pin, and the balance touches no
buffer with a partition below it. With release 1.4's partition and the tree
that release 1.5's top builds, the copies' registers take core_clk at SS from
625.7 to 657.2 ps (flat timing of run ``r18d``), later than the 616.4 ps that
release 1.2 derived from release 1.1. Around the old target the top's
registers at the window's floor set the spread across levels (62.4 ps).

Release 1.3 held the top's sinks and those of both levels within 58.0 ps at
SS and 43.4 ps at FF, and the top's sinks spread at FF over 84 to 89% of
their spread at SS in these runs. The window is therefore 40 ps wide, from
609.2 to 649.2 ps (target 629.2 ps). Its floor lies 48 ps below the
partitions' latest register, so every core_clk sink of both levels lies
within 48 ps at SS and, by that ratio, within 43 ps at FF. Its top holds the
latest leaves of the top's tree (about 646 ps, ``u_track0``), which no step
of the balance can make earlier. The target lies 34.2 ps from the 595 ps
insertion target, within the specification's 80 ps. Run ``r18g`` reads the
sinks of both levels over 49.4 ps at SS and 41.2 ps at FF, and cfg_clk over
3.3 ps.

The higher floor moves the top's registers later, and with them the mean
scan_clk arrival from which ``cfg_clk_out``'s output hold in shift mode
counts. The forwarded clock leaves the divider on the early core_clk branch,
which the balance does not pad, so that hold falls from +42.2 ps (``rel17``)
to +27.1 ps at SS. At FF, the corner that binds hold, the top's own hold is
+12.4 ps in both modes (release 1.3: +5.8 ps).

Views, GDS and hand-off
=======================

Every view comes from each level's last stage. The top reads the partition as
a LEF and one Liberty view per corner, each written in a session that loads
one corner alone and the extracted parasitics, from the functional constraints
less their ``set_driving_cell`` lines. A driver of the slow library would be
counted into every arc, and a second corner in the session would give the fast
view the slow clock-to-output, which hides hold misses at the top. The top's
own views are written the same way, one corner (SS, TT, FF) and one mode a
session: the SPEF of each corner, the Liberty of each corner, the LEF and both
netlists at SS, and the constraints of each mode with every reference pin and
delay resolved.

The partition's GDS is its final DEF streamed with the kit's cell layouts by
``scripts/gds_merge.py`` in KLayout, which fails on any master without a
layout. The top's adds the partition's routed GDS. The kit ships no layout of
``fakeram7_256x32``, so the SRAMs keep their LEF outline and pins in the top's
GDS.

``make handoff`` collects the integrator's set of both levels in
``build/handoff/cseq_chan`` and ``build/handoff/cseq_top``: GDS, LEF, Liberty
at SS, TT and FF, the netlist with and without supply pins, SPEF at SS and FF,
the committed constraints of both modes and copies with every reference pin
and delay resolved, and the pin order (``<level>.pins.csv``: edge, position
along it, pin, direction, layer and centre).

Results
=======

.. list-table:: Routed partition (``chan_route6``), one corner and mode a session
   :header-rows: 1

   * - Figure
     - Our timer, SS
     - Sign-off, SS
     - Our timer, FF
     - Sign-off, FF
   * - Setup WNS, functional mode
     - +112.0 ps
     - +128.7 ps
     - +373.9 ps
     - +381.9 ps
   * - Hold WNS, functional mode
     - +45.1 ps
     - +44.9 ps
     - +16.1 ps
     - +16.1 ps
   * - Setup WNS, shift mode
     - +772.3 ps
     - +776.1 ps
     - +936.4 ps
     - +938.4 ps
   * - Hold WNS, shift mode
     - +36.9 ps
     - +34.8 ps
     - +9.4 ps
     - +9.1 ps
   * - Mean ch_clk arrival at the registers
     - 357.2 ps
     - 355.4 ps
     - 187.5 ps
     - 186.8 ps
   * - Mean core_clk arrival at the registers
     - 252.3 ps
     - 251.1 ps
     - 133.3 ps
     - 133.2 ps

Sign-off passes the partition with 27 checks. It counts 26,111 cells with
3,936.3 um2 of cell area, 60.38% utilization, 128,771 um of wire, no router or
DRC violation, 0.20% static drop and 8.72 mW on the workload at TT. Shift mode has to be
timed in a session of its own. The constraints of two modes read into one
session add up, and the functional case analysis then left no scan path timed.

.. list-table:: Routed top (run ``top_route10``, judged in ``top_signoff2``), setup at SS, hold at SS and FF
   :header-rows: 1

   * - Figure
     - Our timer
     - Sign-off
   * - Setup WNS, both modes
     - +14.8 ps
     - +11.1 ps
   * - Hold WNS, the top's own endpoints
     - -40.0 ps (``cfg_clk_out`` in shift)
     - +41.9 / +13.4 ps func, +40.5 / +13.4 ps shift (SS / FF)
   * - Hold WNS, PHY feed-throughs
     - -262.3 ps
     - -262.2 ps at SS, -146.3 ps at FF
   * - Router markers, antenna violations, wiring faults
     - 0, 0, 0
     - DRC passes on the windows that sign-off ran (it samples the layout);
       LVS passes as a trace of metal and vias to the cell pins, since the kit
       has no LVS deck
   * - Cells, cell area (without taps and fillers)
     - 56,884 cells, 7,645.0 um2
     -
   * - Hold buffers
     - 6,281 cells, 436.4 um2, 5.72% of the standard-cell area (limit 10%)
     - 7.48% by ``make figures-hold-area``, which counts every HB cell,
       those of setup and load repair too
   * - Static drop
     -
     - 0.766% (limit 2.0%)

.. list-table:: Clock trees of ``top_route10`` at SS, from ``make top-clock-check``
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - core_clk insertion at the top's registers
     - 595 ps
     - 602.7 ps
   * - core_clk skew
     - at most 80 ps
     - 135.1 ps (106 ps without the lockup latches at the partition
       boundaries)
   * - cfg_clk insertion
     - 420 ps
     - 441.2 ps
   * - Partition registers against the top's
     - within 100 ps (20 ps planned)
     - +41.1 ps
   * - SRAM clock pins ahead of their trackers' registers
     - 0 to 60 ps
     - -22.4 to 132.1 ps
   * - ``cfg_clk_out`` against the AXI registers
     - within 30 ps
     - -9.6 ps

The clock check reads the ECO's DEF and SPEF with the partition's SS
pin-to-register latency from its routed reports (252.3 ps). It reads the
partitions as abstracts, so its across-level figure differs from the flat
measurement of section core_clk root delay (-12.9 ps, ``clocks2``). The run
record *Top closure: chains, gates at the root, root delay* gives the runs that
led here.

Checks of the flow
==================

Shift check
-----------

Every chain is checked on each level's final netlist by a shift simulation.
``make scan-sim-chan`` runs it on the partition and ``make scan-sim-top`` on
the top, whose eight partition copies all take the partition's netlist and
whose SRAMs take the project's behavioral model. The netlists are the sign-off
runs' ``final.v`` by default and can be set with ``SCAN_CHAN_NETLIST``,
``SCAN_TOP_NETLIST`` and ``SCAN_TOP_PARTITION``. ``make scan-sim-placed`` runs
both levels on the placed layouts. The kit's cell models are read where they
are installed. They exist for RVT cells only, so each LVT cell of the netlist
gets a small model that instantiates its RVT twin.

The check starts with a trace (``scripts/scan/scan_chains.py``) that follows
every chain back from ``scan_out[k]`` to its ``scan_in`` port. Buffers pass, an
inverter or a flop's ``QN`` inverts, a lockup latch adds no cycle and a
partition copy adds its own chain. The trace fails on a chain that starts at
another port, loops, or meets a tied net, an undriven net or any other cell. It
also fails on a scan flop that is on no chain or on two, and at the top on a
chain that does not pass ``u_chan7`` down to ``u_chan0`` in that order, each on
its chain *k*.

The testbench then holds ``test_mode`` and ``scan_en`` at 1 and the functional
clocks low, and shifts all eight chains at once with ``scan_clk`` at 100 MHz.
With P the longest traced chain plus 64 cycles, each input gets P cycles of 0s,
P cycles of 1s and 2P cycles of a pseudo-random sequence (one LFSR per
chain). ``scan_out`` is strobed 1 ns before every rising edge. Because the
flops start unknown, the flush of 0s must leave every output at a known level,
which gives the chain's polarity. The cycle at which the first 1 arrives gives
its length, and from then on every cycle must show the input of exactly that
many cycles before, in that polarity. Both must equal the trace. A flop whose
``SE`` or clock does not follow shift mode passes the trace, but leaves an
unknown or a wrong bit in the simulation.

The report, ``scan_shift.rpt`` in ``build/scan/cseq_chan`` or
``build/scan/cseq_top``, lists the trace and the simulated length and polarity
of each chain. Its last line starts with ``pass:`` or ``FAIL:``, and a failure
names the chains at fault. Each target then ties low the ``SI`` pin of the
middle flop of chain 3 (``SCAN_SPOIL_CHAIN``) in a copy of the netlist, and
fails unless the check fails on chain 3 and passes the other seven.

.. list-table:: Shift check on the sign-off netlists of ``chan_route6`` and ``top_signoff2``
   :header-rows: 1

   * - Chain
     - Partition
     - Top
   * - 0
     - 611, inverting
     - 5,987, inverting
   * - 1
     - 613, inverting
     - 6,005, inverting
   * - 2
     - 612, non-inverting
     - 5,996, non-inverting
   * - 3
     - 613, inverting
     - 6,005, inverting
   * - 4
     - 612, non-inverting
     - 5,995, inverting
   * - 5
     - 613, inverting
     - 6,005, inverting
   * - 6
     - 612, non-inverting
     - 5,996, non-inverting
   * - 7
     - 614, non-inverting
     - 6,013, inverting

Lengths are in flops and scan_clk cycles. The partition's 4,900 scan flops and
32 lockup latches are all on its chains. A top chain holds 1,099 to 1,101 of
the top's 8,802 scan flops, then chain *k* of every partition, with nine
lockup latches a chain at the top (72 in all) besides the 32 inside each
partition. The runs took 2,712 and 24,308 scan_clk cycles.

The simulation has no delays. It proves the connections, the polarity and the
number of cycles of every chain, but not the hold margin of the links between
clock trees, which is left to the shift-mode timing of sign-off and to flat
timing.

Clock check
-----------

``scripts/top/check_clocks.tcl`` holds the trees to the targets that sign-off
does not measure: the insertion of core_clk and cfg_clk at the top's own
registers within 30 ps of 595 and 420 ps, at most 80 ps of skew in each, the
partitions' registers (pin arrival plus their own latency) within 100 ps of
the top's mean, every SRAM clock pin within 80 ps of its tracker's registers,
ahead or behind (release 1.0's tree stage asked for 0 to 60 ps ahead), and
``cfg_clk_out`` within 30 ps of the AXI registers. The divider
flop is a source of cfg_clk and is left out of core_clk, and the latches on the
early edge are reported apart. The same make target then runs the check on the
placed layout, which has no tree, and requires it to fail on the insertion of
core_clk.

Checks in CI
------------

``make ci`` checks the installed tools, runs the sign-off command's lock,
design and bench checks at both levels (with coverage and mutants at the top),
``make chan-ci``, and early sign-off on the top's synthesized netlist against
abstracts of the placed partition. ``make chan-ci`` runs four pieces, each
failing on failure:

.. list-table::
   :header-rows: 1

   * - Target
     - What fails it
   * - ``chan-flow-checks``
     - A constraint pattern that matches nothing, an input or output without a
       delay or an unconstrained endpoint (``check_setup``, both modes), a macro
       outside the die or unplaced, an illegal placement, a supply pin without
       a net or a grid that fails ``check_power_grid``. Each goes to its own
       report, and ``scripts/check_flow_reports.sh`` fails on a missing report
       as on a report that lists anything.
   * - ``chan-equivalence``
     - The placed netlist, with ``scan_en`` held at 0 and the scan outputs
       removed, is not proved equal to the RTL.
   * - ``chan-early``
     - ``signoff run signoff/cseq_chan.toml --early`` on the placed DEF fails.
   * - ``chan-layout-check``
     - ``scripts/check_chan_layout.tcl`` finds the placed DEF off its targets:
       utilization 60% within 3 points, a core height of twice the width within
       2%, a cell in the keep-out between core and die edge, a pin on the wrong
       edge or half or off M5, a supply wire above M6 or a supply pin off M6,
       fewer or more than eight chains, a scan flop off the chains, unbalanced
       chains, a mean step between chained flops over 10 um, a change of clock
       tree without a lockup on the clock it leaves (or a lockup without one),
       or a chain that ends on a synchronizer's first stage.

Each was seen to fail. The flow checks failed on ``ch_rst_n``, which had no
input delay in either mode, before the constraints gave it one. The layout
check fails on the global placement's DEF, which has no chains yet (shown here
on an earlier netlist of 4,894 scan flops):

.. code-block:: console

   $ make chan-layout-check CHAN_CHECK_DEF=build/cseq_chan/4_global_place.def
   FAIL scan flops on the chains: 0 of 4894, chains of 0 0 0 0 0 0 0 0
   FAIL chains ordered by location: mean step 1000000000.00 um, at most 10
   FAIL chain structure: 8 faults {chain 0 does not reach scan_out[0]} ...

The equivalence check, run once without ``scan_en`` held at 0, failed, as it
should. The early sign-off run failed on the
port budgets until the partition's configuration gave every port its budget,
driver and load.

``make reset-use-check`` runs in CI beside the bench checks. It elaborates
the RTL of both levels with Yosys (``scripts/checks/reset_use.py``) and
follows every output of a ``cseq_rst_sync`` instance through buffers and
inverters. Each output asserts asynchronously, so it may drive only
asynchronous reset pins or the D input of exactly one register clocked by the
synchronizer's own clock. Logic in front of any other register, or the D
inputs of several registers, fails the check, and the output is named with
the registers behind it, because flops that take such a reset through logic
can see its asserting edge in different cycles. A level in which the script
finds no instance, or a file that it cannot elaborate, fails too. The
sign-off command's crossing check only follows the raw reset into the
synchronizers, so it does not cover this. The target first runs the script on
release 1.3's RTL, kept in ``tests/cases/reset_use_release13``, and requires
it to fail there on ``ch_rst_core`` of the partition and ``cfg_rst`` of the
top::

   reset-use: cseq_chan: FAIL: u_clk_rst.u_ch_rst_core.rst_out (ch_rst_core) drives logic (10 cells) into 34 registers: col_head_select, core_gate_enable, evt_col_drop, evt_col_par, ...
   reset-use: cseq_top: FAIL: u_clk_rst.u_cfg_rst.rst_out (cfg_rst) drives logic (25 cells) into 8 registers: axi_arready, axi_bresp, axi_bvalid, axi_rresp, ...

Note that a register counts once whatever its width, so the eight bits of
``core_rst_sync`` in ``top_clk_rst`` pass as one register.

``make top-ci`` (the top's placement, early sign-off on the placed DEF and the
top's layout check with its spoiled copy) runs outside CI. The layout check is
described in *Kythnos-CSEQ top floorplan*, section Checks.

Port drivers and loads
======================

Every data input is driven by a ``BUFx2_ASAP7_75t_R``, the clock ports by a
``BUFx4_ASAP7_75t_R``, and every output sees 5 fF, at both levels. The partition
ports face a register or a repeater of the top within a few tens of microns, and
5 fF covers that wire on M4 to M6 (about 0.18 fF/um) and one buffer input.

Make targets and variables
==========================

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``synth-chan``, ``synth-top``
     - ``build/synth/<top>/<top>.v``, with ``cells.rpt``, ``area.rpt`` and
       the synthesis stages
   * - ``chan-floorplan``
     - partition stages 1 and 2 (floorplan, power grid)
   * - ``chan-place``
     - stages 3 to 6 (scan swap, global placement, scan stitch, detailed
       placement)
   * - ``chan-timing``
     - ``build/cseq_chan/reports/timing_func.rpt`` and ``timing_shift.rpt``,
       placed timing at SS
   * - ``build/cseq_chan/7_cts.odb`` to ``10_eco.odb``
     - the back-end stages (clock trees, routing, hold on extracted wires, ECO)
   * - ``chan-report``
     - ``build/cseq_chan/reports/final_<mode>_<corner>.rpt`` and
       ``clock_latency.txt``, with the SPEF, netlists and resolved
       constraints in ``build/cseq_chan/views``
   * - ``chan-abstract``
     - ``build/cseq_chan/abstract/cseq_chan.lef``, ``cseq_chan_SS.lib``,
       ``cseq_chan_TT.lib``, ``cseq_chan_FF.lib``
   * - ``chan-gds``, ``chan-handoff``
     - ``build/cseq_chan/cseq_chan.gds``, the partition's hand-off set
   * - ``chan-ci``
     - the four CI pieces of section Checks in CI
   * - ``top-floorplan``, ``top-ir``, ``top-place``
     - top stages 2 and 3 (``2_floorplan``, ``3_5_place_dp``) and the drop
       estimate ``reports/ir_floorplan.rpt``
   * - ``top-signoff-config``
     - ``signoff/cseq_top.toml``, with the bump feed points of the present
       outline
   * - ``top-layout-check``, ``top-early``, ``top-ci``
     - the placed top's checks
   * - ``top-cts``, ``top-route``, ``top-finish``, ``top-eco``
     - the top's back-end stages ``4_cts``, ``5_route``, ``6_final`` and
       ``7_eco``, each with its database, DEF and netlist
   * - ``top-gds``, ``top-handoff``
     - ``build/cseq_top/cseq_top.gds``, the top's views and hand-off set
   * - ``handoff``
     - both levels' hand-off sets
   * - ``top-clock-check``
     - the clock check and its run on the placed layout
   * - ``scan-sim-chan``, ``scan-sim-top``, ``scan-sim-placed``
     - the shift check of each level's final netlist, or of both placed
       layouts
   * - ``figures-clocks``, ``figures-flat-timing``, ``figures-area-power``,
       ``top-own-hold``
     - the own checks that section Main sizes and margins quotes
   * - ``top-balance``, ``top-mend``
     - the top's stages ``8_balance`` and ``9_mend``
   * - ``chan-spares``, ``top-spares``
     - each level's last stage, ``11_spares`` of the partition and
       ``10_spares`` of the top, whose databases every view is written from
   * - ``figures-cells``
     - placed cells by kind and unit at both levels, with the spares' ties
       and reach
   * - ``signoff``
     - both levels to GDS with their hand-off sets, the sign-off command at
       each level, then the own checks
   * - ``doc/images/cseq_chan_placed.png``, ``cseq_chan_routed.png``,
       ``cseq_top_routed.png``
     - the pictures of the layouts

The top's make include (``flow/top/top.mk``) uses these variables, which the
Makefile and the tools' make include set before it is read:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``PLATFORM_DIR``, ``TECH_LEF``, ``CELL_LEFS``, ``VT``
     - kit folder, technology LEF, cell LEFs of the Vts in ``VT``
   * - ``LIBS_SS``, ``LIBS_FF``, ``LIBS_TT``
     - cell Liberty files of each corner
   * - ``SRAM_LEF``, ``SRAM_LIB``
     - ``fakeram7_256x32`` views
   * - ``DONT_USE``
     - cells barred from synthesis and repair
   * - ``TOP_NETLIST``
     - the top's synthesized netlist
   * - ``CHAN_LEF``, ``CHAN_LIB_SS``, ``CHAN_LIB_FF``, ``CHAN_ABSTRACT``
     - partition abstract
   * - ``CHAN_CLOCK_LATENCY``
     - the partition's mean clock arrival at SS and FF, for the top's trees
       and the clock check
   * - ``CHAN_GDS``, ``CELL_GDS``, ``KLAYOUT_TECH``, ``PYTHON_EXE``
     - the GDS merge
   * - ``LAYOUT``, ``ROUTED_REPAIR_HOOK``, ``ROUTER_CHECK_HOOK``
     - the layout command and the two hooks of ``tools/``
   * - ``BUILD``, ``stamp``
     - build folder, recipe that writes a content stamp of its prerequisites

A stage depends on a stamp file that holds the SHA-256 of its inputs (the
previous database, its scripts, the constraints) and its settings. The stamp
is rewritten only when that content changes, so a stage reruns on new content
and never on a new date alone. For example, a comment edited in the RTL gives
the same netlist and floorplan database, and the power grid and scan swap are
then not rerun. The partition's stages run on ``THREADS`` (8) and the top's on
``TOP_THREADS`` (4).

What is not done yet
====================

* The PHY feed-throughs at the top. Each PHY port touches its partition pin on
  the south edge, so the 624 nets have no wire and no parasitics, the 616 data
  and reset ports have no buffer, and their hold is checked against the
  partition's registers about 355 ps behind its ch_clk pin while the budget
  counts from ch_clk at the port (-262.2 ps at SS, -146.3 ps at FF,
  ``top_signoff2``). Sign-off fails all three as "tool:" rows. Flat timing
  bridges those nets at zero length, counts the budget from the partitions'
  registers and meets hold at +18.9 ps (SS) and +6.2 ps (FF) (``flat_timing2``).
* core_clk skew in release 1.1. With every gate at the root the gated trees
  hang off long trunks, and the leaf balance of the tree stage works on
  placement estimates, so release 1.1's top spreads its registers over
  106.0 ps and its sinks with the SRAM clock pins over 152.4 ps. Release 1.2's
  balance on the routed top takes them to 58.0 ps at SS and 43.4 ps at FF
  (section Release 1.2: core_clk balanced on release 1.1's top, run
  ``release12_final``), so this item is closed in release 1.2.
* The top is timed in shift mode against views of the partition written in
  functional mode, so sign-off at the top does not see the shift paths between
  the partitions and the top. Flat timing does, and meets their hold at
  +41.9 ps (SS) and +13.4 ps (FF) (``flat_timing2``).
* The ECO stages judge the number of misses, not their size, so a repair that
  makes the worst slack worse while it mends others passes. The partition's
  ECO stage does not stop on router violations, which only sign-off judges.
* The partition and top outlines have no room left under their area limits
  (section Main sizes and margins).
