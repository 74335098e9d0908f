===============================
Top routing and finishing
===============================

The top was taken from placement to a routed, filled layout and a GDS five
times before global routing came out clean. Every run below starts from the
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
but legalization still put the AXI slave's logic into the east channel:

.. code-block:: text

   [WARNING GRT-1285] 336 nets must cross the edge of the area from (527.2, 0.0)
   to (534.4, 111.7) um, but at these settings the router counts 251 tracks across it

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
``top_route5`` passed setup in both modes at every corner and hold in shift, and
failed three items, all on the PHY feed-throughs:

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
against the top's registers, but at its own estimate of the wires, which put
core_clk near 600 ps in the first trials and 435 ps in the last one. Routed
and extracted, the top's registers come out at 408 ps and the partitions' 87
ps later, inside the 100 ps limit across levels but far from the 20 ps that the
specification plans. One try added buffers at the root, behind the core mux,
until the estimate read 595 ps, and took the divider back ahead of them. The
estimate then jumped to 708 ps and cfg_clk to 602 ps, and setup failed by 98 ps
at the clock tree stage, so that try was dropped. The insertion of core_clk,
the skew of the gated branches and the SRAMs that trail their trackers by up to
11 ps are open.
