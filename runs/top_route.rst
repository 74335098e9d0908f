===============================
Top routing and finishing
===============================

The top was taken from placement to a routed, filled layout and a GDS five
times before global routing came out clean, and three more times after. Every run below starts from the
same synthesized netlist, with the partition's routed abstract (58.266 x
115.56 um from the third run on), at four threads.

Global routing overflow
=======================

The first route (``top_route1``) stopped in global routing with 3,989
congested cells, half of them at the mouth of the 6 um channel east of
``u_chan7``. The placer and the repairs had put 1,843 cells into that channel,
below the band, and about as many into each channel between partitions. A
channel there can only be left upward, since the partitions block M1 to M6 on
both sides, so every net of those cells turned at the channel's top end:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:20 usage:32 congestion:12
       bbox = (527.8200, 112.2900) - (528.3900, 112.8600)

Soft blockages over the channels (``top_route2``) kept global placement out,
but legalization still put the AXI slave's logic into the east channel. The
global router warned that 336 nets had to leave the channel (x from 527.2 to
534.4 um, up to y = 111.7 um) across an edge where it counted only 251 tracks.

Hard blockages (``top_route3``) cleared the channels, but the AXI guide region
was then 60 um wide, over the whole band of the last partition. The placer
keeps other cells out of a region, so the trackers of channel 7 went into the
10 um gap between the SRAMs of channels 6 and 7, and 1,621 nets needed 1,485
tracks there. The same run also showed that the ch_clk ports' buffers, which
the tree builder adds, now stood in the band 112 um above their partition pins.
The fourth run narrowed the AXI region to the strip east of the last SRAM and
took the ch_clk buffers out, and global routing finished without overflow.

The fourth run's detailed route left 264 markers, all on M4 at the east and
west pins (``Rect Only``, ``RightWayOnGridOnly`` and ``Min Area``): the side
pins were drawn 0.024 um wide and 0.4 um tall on a layer that runs along x.
Turning them cleared every marker (``top_route5``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Router markers
   * - ``top_route1``
     - none
     - 3,989 congested cells
     - not reached
   * - ``top_route2``
     - soft blockages in the channels
     - 336 nets over 251 tracks, east channel
     - not reached
   * - ``top_route3``
     - hard blockages, AXI region 60 um wide
     - 1,621 nets over 1,485 tracks, SRAM gap of channels 6 and 7
     - not reached
   * - ``top_route4``
     - AXI region 6.3 um wide, no ch_clk buffers
     - clean
     - 264 on M4 side pins
   * - ``top_route5``
     - side pins turned along M4
     - clean
     - 0

Routed result
=============

The layout of ``top_route5`` was finished with fillers and merged into a GDS
with the kit's cells and the routed partition. The SRAM has no layout in the
kit and keeps its LEF outline in the GDS.

.. list-table::
   :header-rows: 1

   * - Stage (our own timer, SS setup, SS and FF hold)
     - Setup WNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
   * - Clock trees, placement parasitics
     - +26.2
     - +6.8
     - 51,240
     - 7,178.0
   * - Global route, repaired
     - +37.6
     - +8.6
     - 53,849
     - 7,342.8
   * - Detailed route, repaired on extracted wires
     - +50.0
     - +11.5
     - 54,405
     - 7,390.7
   * - Final, fillers and a fresh extraction
     - +105.3
     - -4.9
     - 54,405
     - 7,390.7

Hold here leaves out the PHY feed-throughs (below). The last row's -4.9 ps is
at ``u_chan3/cfg_trp[2]`` at FF. Sign-off, which extracts on its own, reads
every one of the top's own endpoints at +11.5 ps or better (the worst is
``u_track1/trr_row[7]`` at FF, in both modes), so no ECO round was run for it. Hold repair added 5,059 cells, 337.6 um2, which
is 4.6% of the standard-cell area against the 10% budget. There were no router
markers, antenna violations or wiring faults.

Sign-off timing on the routed layout
====================================

``signoff run signoff/cseq_top.toml --only timing`` on the final DEF of
``top_route5`` passed setup in both modes at every corner (+59.1 ps at func
SS), hold in shift, and its clock, constraint and exception checks, and failed
three items, all on the PHY feed-throughs:

.. code-block:: text

   fail SS: 624 of 57703 loaded nets have no or partial parasitics (unrouted or open?): ch_clk0, ...
   fail port_buffers: 616 ports meet logic with no buffer or pad between: ch_rst_n0, ...
   fail hold/func/SS: -0.2558 ns (at least 0), phy0_row[37] to u_chan0/phy_row[37]; 592 of 20055 endpoints miss

Each PHY port stands on the south edge exactly below its partition pin, and the
partition abuts the edge, so the two shapes touch and the net has no wire, no
parasitics and no cell. Its hold is checked against the partition's view, whose
PHY registers sit behind the partition's own 355 ps of ch_clk insertion, while
the PHY's data counts from ch_clk at the port: the top has no ch_clk register
whose mean arrival the budget could count from. No repair at the top can add
delay to a net that has no room for a cell. The way out is a change of the
floorplan or of the budget (a strip of rows under the partitions for port
buffers and hold delay, or the PHY budget counted from the partition's
registers), which the specification's floorplan and port rules would have to
take first.

Clock targets
=============

``make top-clock-check`` on the final DEF and its SPEF, at SS:

.. code-block:: text

   FAIL core_clk insertion 408.5 ps over 8698 registers, target 595 within 30 ps
   FAIL core_clk skew 96.7 ps (360.7 to 457.4 ps), at most 80 ps
   pass cfg_clk insertion 449.1 ps over 166 registers, target 420 within 30 ps
   pass cfg_clk skew 23.9 ps (444.8 to 468.7 ps), at most 80 ps
   pass core_clk across levels: partition registers +87.3 ps from the top's mean (pin-to-register latency 252.6 ps), at most 100 ps
   FAIL SRAM clock pins -11.2 to 20.3 ps ahead of their trackers' registers, at most 60 ps
   pass cfg_clk_out at 453.8 ps, cfg_clk registers at 449.1 ps, within 30 ps

The tree builder balances the partitions' pins, with the latency of their view,
against the top's registers, but at its own estimate of the wires, which read
core_clk about 25 ps later than the extracted layout here. Routed and
extracted, the top's registers come out at 408 ps and the partitions' 87 ps
later, inside the 100 ps limit across levels but far from the 20 ps that the
specification plans.

Root delay for core_clk
-----------------------

Run ``top_route6`` tried to reach the insertion target with delay at the root.
After the tree, LVT ``BUFx4`` cells went between the core mux and the tree until
the placement estimate read 620 ps (nine of them), and the divider got a
``BUFx24`` of its own beside the mux, fed ahead of them, so that cfg_clk kept
its short insertion. A first version that hung the divider's clock pin itself
on the mux's output put a 245 um wire on the root net, and every register moved
100 ps later. The clock check passed every item on the routed layout:

.. code-block:: text

   pass core_clk insertion 624.5 ps over 8698 registers, target 595 within 30 ps
   pass core_clk skew 79.9 ps (591.0 to 670.9 ps), at most 80 ps
   pass cfg_clk insertion 407.7 ps over 166 registers, target 420 within 30 ps
   pass core_clk across levels: partition registers +79.0 ps from the top's mean (pin-to-register latency 254.1 ps), at most 100 ps
   pass SRAM clock pins 0.0 to 24.5 ps ahead of their trackers' registers, at most 60 ps
   pass cfg_clk_out at 407.8 ps, cfg_clk registers at 407.7 ps, within 30 ps

Timing did not follow. With core_clk 216 ps behind cfg_clk, setup missed by
113.7 ps after the tree on the functional paths from ``scan_in`` into the AXI
slave, whose 555 ps budget counts from core_clk's mean arrival, and repair on
the extracted wires ended at -113.2 ps with 184 pins over their slew or load
limits. Hold missed by up to 76.8 ps on scan links behind the lockup latches
that leave the cfg_clk tree, and ``cfg_clk_out`` missed its shift-mode hold by
58.2 ps. The flow therefore stays with the trees of ``top_route5``. Taking the
root delay needs those scan links and the ``scan_in`` budget settled first, and
an ECO round for the last hold misses.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk (ps)
     - cfg_clk (ps)
     - Across levels (ps)
     - Setup WNS, routed (ps)
     - Hold, own endpoints (ps)
     - Hold buffers
   * - ``top_route5``
     - 408.5
     - 449.1
     - +87.3
     - +50.0
     - +11.5
     - 4.6%
   * - ``top_route6``
     - 624.5
     - 407.7
     - +79.0
     - -113.2
     - -86.1
     - 3.5%

The setup and hold figures are our own timer's after repair on the extracted
wires, and the clock figures ``make top-clock-check``'s, both at SS.

Final layout
============

The partition was routed again while these runs went on, and its abstract grew
to 58.428 x 115.83 um, so the top moved to 548.64 x 174.96 um. Two more changes
followed, both in the repair on the routed layout:

* ``top_route7``: the repair rounds extract exactly and keep 5 ps of hold
  margin, because their quick extraction had left hold misses of up to 13 ps
  that the final extraction found. Sign-off's slack and electrical checks on
  this layout then failed, besides the PHY feed-throughs, on 29 pins of the
  scan_en buffer tree at SS in both modes:

  .. code-block:: text

     fail slew/func/SS: 29 pins over; worst rebuffer787/A 0.4354 ns (at most 0.32)

  scan_en is a constant in both modes, so the repairs never looked at its
  slew. Lifting its case analysis in the clock tree stage's slew repair found
  nothing to do on placement estimates; the routed wires are what break the
  limit.
* ``top_route8``: the case analysis of scan_en is lifted for the repair on the
  routed layout and the constraints are read again after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route5``
     - ``top_route7``
     - ``top_route8``
   * - Setup WNS, sign-off, func at SS (ps)
     - +59.1
     - +54.6
     - +54.6
   * - Hold WNS of the top's own endpoints, sign-off (ps)
     - +11.5 (FF)
     - +12.5 (FF)
     - +12.5 (FF)
   * - Hold WNS of the PHY feed-throughs, sign-off (ps)
     - -255.8
     - -255.6
     - -255.6
   * - Pins over their slew limit, sign-off
     - 0
     - 29
     - 2
   * - Hold buffers
     - 5,059 cells, 337.6 um2, 4.6%
     - 3,631 cells, 232.9 um2, 3.2%
     - 3,631 cells, 232.9 um2, 3.2%
   * - Cells, cell area (um2)
     - 54,405, 7,390.7
     - 52,410, 7,285.1
     - 52,460, 7,288.8
   * - core_clk insertion, skew (ps)
     - 408.5, 96.7
     - 399.9, 74.2
     - 399.9, 74.2
   * - cfg_clk insertion (ps)
     - 449.1
     - 420.5
     - 420.5
   * - Partition registers against the top's (ps)
     - +87.3
     - +77.3
     - +77.3
   * - SRAM clock pins ahead of their trackers (ps)
     - -11.2 to +20.3
     - 0.0 to +25.2
     - 0.0 to +25.2

The two pins left over their slew limit in ``top_route8`` (0.343 ns against
0.32 ns at SS) are on the buffer chain of test_mode to the partitions, which is
a constant in both modes as well and needs the same treatment as scan_en.

Router markers, antenna violations and wiring faults are 0 in all three. Our
own timer still reads hold at -13.2 ps on ``u_axi/axi_rdata[*]``, where
core_clk data enters cfg_clk: with both corners in one session the divided
clock takes the slow corner's latency up to its divider at FF too. Sign-off
times one corner at a time and finds those paths met.

Not run on the final layout: the whole sign-off (routing, DRC, LVS, drop and
power among its checks), equivalence of the routed netlist, and the
exceptions, clock and constraint checks of sign-off's timing group, which took
an hour on ``top_route5`` and passed there.
