=============================
Kythnos-CSEQ top floorplan
=============================

The top is a wide, low block. Its eight channel partitions stand in one row on
the south edge, where each meets its own PHY, and everything the top owns sits
in a band above them, under the TSV drivers of the north edge. Data flows from
south to north: a PHY word enters partition *i* from below, its commands leave
the partition at its north edge, and the slot registers of channel *i* drive
the core-die pins straight above it. Configuration and the return-slot grants
run east to west along the band. The floorplan rules themselves are those of
*Kythnos-CSEQ design specification*, section Floorplan.

Every size below is computed by the floorplan script when it runs, from the
partition's LEF and the settings of the top's make include, so a new partition
outline moves the whole top without edits. The figures quoted are those of the
present partition abstract, written from its routed layout (58.428 x 115.83 um).

Outline
=======

The width is set by the partition row and the height by the partition plus
the band:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Partition (*w* x *h*)
     - From its LEF
     - 58.428 x 115.830 um
   * - Partition pitch *p*
     - *w* + 10 um channel, rounded to the 0.432 um placement grid
     - 68.256 um
   * - Channels between partitions
     - *p* - *w*
     - 9.828 um
   * - End channels
     - 6 um each, the remainder split by the grid
     - 6.048 and 6.372 um
   * - Die width
     - 8 *w* + 7 (*p* - *w*) + 2 x 6 um, rounded up to the grid
     - 548.640 um
   * - Band start
     - *h*, rounded up to 2.16 um
     - 116.64 um
   * - SRAM row
     - band start + 4 um gap, rounded up to 2.16 um
     - 120.96 um
   * - Die height
     - SRAM row + 42 um SRAM + 10 um north strip, rounded up to 2.16 um
     - 174.96 um
   * - Band height
     - die height - band start
     - 58.32 um

Macros are placed on a grid of 0.432 um in x and 2.16 um in y. In x that is the
common multiple of the site (0.054 um) and the M5 pitch (0.048 um), so every
partition pin lands on an M5 track of the top. In y it is the common multiple of
the row (0.27 um) and the M4 and M6 pitches, so the SRAM pins on M4 stay on
track too. The 4 um gap under the SRAMs leaves rows for the partitions' port
buffers and room for the north-edge nets to turn, and the 10 um strip above
them holds the slot output registers.

The core spans the whole die, so the partitions abut the south edge. In run
``release1`` the top had 6,233 um2 of standard cells after the scan swap, and
the rows that the macros leave free (about 36,200 um2) were 17.2% used at
floorplan. After detailed placement the same run held 6,971 um2 of movable
cells, about 19% of those rows. The band is sized by the SRAM height, not by
cell area, and there is room for the clock tree and hold repair of later
stages.

Partitions and the band
=======================

The partitions ``u_chan0`` to ``u_chan7`` are placed west to east in channel
order, unturned (R0), so their PHY pins face south and their core_clk ports
north. The script finds them by instance name and rejects a netlist that does
not hold exactly eight.

Over partition *i* the band holds:

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - SRAM of tracker 2\ *i* (PC 0 of channel *i*)
     - West side, flush with the partition's west edge
     - MY, pins facing east
   * - SRAM of tracker 2\ *i* + 1 (PC 1)
     - East side, flush with the partition's east edge
     - R0, pins facing west
   * - Trackers 2\ *i* and 2\ *i* + 1
     - Between the two SRAMs
     - placed freely
   * - Slot output registers of PCs 2\ *i* and 2\ *i* + 1
     - North strip above the SRAMs
     - guided

The SRAMs are found by their hierarchy (``u_track<n>/u_sram/u_macro``), and the
tracker number picks the partition and the side. Both SRAMs of a channel face
their trackers, so the 75 signal pins of each macro meet short wires.

The placer needs help with the slot output registers and the AXI slave. Left
alone it puts the slot registers halfway between the partitions' slot pins and
the north pins, which times but crowds the band's middle, where the trackers
are. An inclusive region over the north strip holds the 796 cells of
``u_slot_out`` there. The AXI slave's 156 registers are the only ones on
cfg_clk, and the placer spread them from the east edge to the register file in
the middle, about 480 um. The cfg_clk tree over that span reached them at
657 ps against the 420 ps target (run record *Top clock trees: first trials*).
A second region holds them in the strip between the last SRAM and the east
edge (about 7 x 46 um), beside their pins and ``cfg_clk_out``. Its logic is not
named after the slave and places freely. The placer keeps other cells out of
both regions, so the AXI region is no wider than that strip: a 60 um region
over the last partition pushed the trackers of channel 7 into the gap between
the SRAMs of channels 6 and 7, which the router could not clear.

The schedulers and the timebase need no guide. Each scheduler's cells center
within 30 um of the channel between its two partitions, whose request and
grant pins it serves, and the timebase spreads from the center toward the
partitions that its ticks reach.

Below the band the channels between and beside the partitions carry no logic.
A channel there can only be left upward, because the partitions block M1 to M6
on both sides, and the logic that the placer and the repairs put there (1,843
cells in the 6 um east channel in run ``top_route1``) overflowed its mouth in
global routing. Each channel has a placement blockage from the south edge to
the band, short of the tap cells at the ends of its rows. The PHY wires cross
the south edge straight into the partitions and need no cell there.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Order
   * - South
     - ``phy<i>_*``, ``ch_clk<i>``, ``ch_rst_n<i>`` (624)
     - as the partition pin, M5
     - Each straight below the partition pin it reaches, same x and width
   * - North
     - ``tsv_slot<p>`` (768)
     - M5
     - Bits of PCs 2\ *i* and 2\ *i* + 1 spread over partition *i*
   * - North
     - ``tsv_ret<b>_sel``, ``tsv_ret<b>_vld`` (12)
     - M5
     - Over the channel between partitions 2\ *b* and 2\ *b* + 1
   * - North
     - ``core_clk``, ``core_rst_n``
     - M5
     - Die center, within 1 um
   * - East
     - ``axi_*``, ``cfg_clk_out``, ``cfg_rst_n`` (108)
     - M4
     - Spread over the band's height
   * - West
     - ``scan_*``, ``test_mode`` (19)
     - M4
     - Spread over the band's height

A south pin is placed by following its port's net, through port buffers if
there are any, to the partition pin, and copying that pin's x and width. The
PHY connection is then a straight M5 stub. The 96 slot pins over a partition
stand about 0.56 um apart, nearly twelve M5 tracks. A port that matches no edge
stops the floorplan, so a new port cannot slip through unplaced.

Every pin is 0.024 um wide and 0.4 um deep, on a track of its layer, but for
the PHY pins on the south edge, which copy their partition pin's shape (0.084
um deep). On the east and west edges that shape lies along x, because M4 runs
along x. Drawn upright, as in run ``top_route4``, the side pins broke M4's
right-way, rectangle and minimum-area rules, and the router left 264 markers on
them.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch per net pair
     - Joins
   * - M1, M2
     - Rails on the rows
     - 0.018 um
     - 0.54 um
     - M1 to M2, M2 to M5
   * - M5
     - Vertical straps
     - 0.12 um
     - 4.32 um
     - M5 to M6
   * - M6
     - Horizontal straps
     - 0.288 um
     - 4.32 um
     - M6 to M7 (cut pitch 0.078 um)
   * - M7
     - Vertical straps over everything
     - 0.544 um
     - 8.64 um
     - M7 to M8
   * - M8
     - Horizontal mesh
     - 1.6 um
     - 8 um
     - M8 to M9 (cut pitch 0.114 um)
   * - M9
     - Vertical mesh under the bumps
     - 1.6 um
     - 8 um
     - feed points

The partitions carry their own grid up to M6 straps, which are their supply
pins. The top's M7 straps cross every partition and drop onto those pins
through V6 arrays at a cut pitch of 0.078 um, because pdngen's default pitch
breaks the deck's V6 spacing. The same holds for V8 between M8 and M9 at
0.114 um.

The SRAM supply pins are horizontal M4 bars across the macro. A macro grid lays
M5 straps every 2.16 um over each SRAM and joins them down to the bars and up to
the band's M6 straps. The layout check confirms that every SRAM has V4 cuts of
both nets inside its outline.

The M8 and M9 mesh repeats every 8 um, one fifth of the bump pitch, with VDD
and VSS 4 um apart. VDD and VSS bumps sit 20 um apart in each direction, two and
a half mesh pitches, so a strap of each net runs exactly through the middle of
every bump of that net.

Bump map
========

VDD and VSS bumps each stand on a 40 um grid. VDD bumps are at (10 + 40 *m*,
10 + 40 *n*) um from the block's origin and VSS bumps at (30 + 40 *m*, 30 + 40
*n*), so the two grids are offset by 20 um in both directions, each bump's four
nearest neighbors are of the other net, and no point of the die is more than
28 um from a bump of each net.

Each bump is modeled by its 16 um pad rather than by one point, because M9 is
thin (0.4 ohm a square) and a single point crowds all of a bump's current into
one strap. The pad covers three M9 straps of its own net (through the center
and at the pad's two edges), and each gets five feed points at -6, -3, 0, 3
and 6 um from the bump's center, fifteen points a bump. Points that fall off the
mesh, where a bump overhangs the die's edge beyond the last strap, are dropped,
and so is a bump that keeps none.

On the present outline (548.640 x 174.960 um) the bump map gives 966 VDD and
780 VSS feed points. The bump map script writes these points into the sign-off
configuration as the power sources, and one source file per net for the
floorplan's drop analysis. The layout check reads the points back and fails if
any of them lies off a strap of its net.

Static drop
===========

The specification allows 3% static drop per rail and shares it as 1.0% inside
the partition and 2.0% at the top, because the two drops add (*Kythnos-CSEQ
design specification*, section IR drop). The top's analysis therefore includes
the partitions' current, which enters its grid at their M6 pins.

A first estimate is run at floorplan (``make top-ir``), at the typical corner
(0.7 V), fed at the bumps. The macros take fixed powers. The top's standard
cells get a rough placement and share their total power evenly, because before
the clock tree the root mux alone carries the power of every clock pin and
shows a hot spot that the tree will remove.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Basis
   * - 16 SRAMs
     - 40 mW
     - 2.5 mW each, as the specification counts them
   * - 8 partitions
     - 96 mW
     - 12 mW each: 11 mW from the placed partition at activity 0.2, plus its
       clock tree
   * - Top standard cells
     - 30 mW
     - Computed at activity 0.2
   * - Total
     - 166 mW
     -

.. list-table:: Worst drop at floorplan, commit f449fac
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the supply
     - Limit
   * - VDD
     - 3.5 mV
     - 0.50%
     - 2.0%
   * - VSS
     - 3.3 mV
     - 0.47%
     - 2.0%

These figures were measured at commit f449fac, on the earlier outline of
534.384 x 170.640 um. They are not a row of the run table, and the estimate
has not been repeated on the present outline. They are estimates in any case.
The partitions' power rests on their own placement without a clock tree, the
SRAM figure is the specification's, and the cells' activity is assumed. The
drop that counts is sign-off's, on the routed layout at the workload's power,
fed at the same points (0.77% at the top in run ``top_signoff2``).

Scan
====

The top's own flops are swapped for their scan twins after the floorplan
(DFFHQN to SDFH, DFFLQN to SDFL, same drive), which turns 8,802 flops into scan
flops (run ``release1``). The four flops of the two reset synchronizers have an
asynchronous reset and no scan twin, and the cfg_clk divider flop is kept off
by name, since it makes a clock.

After the first global placement the chains are stitched by location. The flops
of each clock tree are cut by height into eight stripes of equal count, one per
chain, and each stripe runs from west to east. The core_clk tree, the larger,
goes first, from the west edge where ``scan_in`` is. cfg_clk's tree, which holds
only the AXI slave at the east end, goes last, beside ``u_chan7``. The chain
then turns back west through the partitions and ends at ``scan_out`` beside
where it began. Chain *k* runs::

    scan_in[k] -> core_clk slice k -> cfg_clk slice k -> u_chan7 chain k -> ... -> u_chan0 chain k -> scan_out[k]

A tree is named by the net at its root, found by walking back from a flop's
clock pin through buffers, inverters and clock gates to the net that a clock mux
drives. The top has two trees, behind the core_clk root mux (the clock gates
included) and behind the cfg_clk mux. A negative-level latch (``DLLx1``) sits
wherever a chain changes tree and at every partition boundary, since each
partition has trees of its own. A latch is clocked by the tree that the chain
leaves. The stitch joins a latch behind a partition to the core_clk root net,
and the clock tree stage then balances it as one of the top's registers, up to
685 ps at SS against 607 to 627 ps at the partitions' registers. In shift the
partitions take scan_clk through their own ``scan_clk`` pins. The latch can
therefore close up to about 80 ps (functional) or 110 ps (shift) after the
launching partition flop's clock, and hold on these 64 links rests on hold
repair, which flat timing judges (run ``flat_timing2``). Hanging each latch on
its partition's core_clk pin net after the tree would give about 250 ps of
hold margin in both modes and take the latches out of the skew figure. That
is not done yet.

The latch from cfg_clk's tree into ``u_chan7`` is the exception. cfg_clk's
falling edge is a core_clk rising edge, so in functional mode a latch on cfg_clk
would open just as the partition's registers capture, and give no half cycle.
That latch takes core_clk's early edge instead, the one that clocks the
divider, ahead of the root delay (*Kythnos-CSEQ implementation*, section Clock
trees of the top). It closes before any cfg_clk register launches and opens
half a core_clk cycle later. That makes nine latches per chain and 72 in all,
with about 1,100 top flops per chain.

A chain may not end its top part on a synchronizer's first stage, whose output
would then feed a latch. A flop whose data comes straight from a flop of
another tree counts as one, and the stitch moves it off the end. Apart from
its reset synchronizers, which stay off the chains, the top has no synchronizer
(its cfg_clk to core_clk transfers are timed both ways), but the rule still
keeps such flops off the ends. scan_en reaches the scan enable pins through a
buffer tree that the slew repair builds.

Placement
=========

Placement runs in these steps, each saving a database and a DEF:

1. Global placement without timing, for the chain order.
2. Scan stitching.
3. Timing-driven global placement at a target density of 0.6.
4. Slew, capacitance and fanout repair.
5. Detailed placement.
6. Setup repair with ideal clocks, then detailed placement again.

Timing uses the partition's slow Liberty view and the SRAM's typical view,
which the constraints derate by 10%. The routing layers are M2 to M7.

The setup repair in step 6 is needed for the band's long hops. The register
file sits near the center, and the first configuration copy of each bus sits
between its two partitions, up to 260 um away. Scan links are timed in
functional mode too, and the hop from ``scan_in`` to the first flop of a chain's
cfg_clk part crosses to the AXI slave at the east end. The slew repair buffers
such wires with small buffers every 15 um or so, which took up to 1.5 ns. In
run ``top_place1`` (commit 1543df1) the only misses left after the repair were
the scan outputs. The timing before the repair was not recorded.

.. list-table:: Placed timing at SS after step 6, run ``top_place1``
   :header-rows: 1

   * - Endpoints
     - Worst slack
     - Total negative slack
     - Failing endpoints
     - Worst endpoint
   * - All
     - -104 ps
     - -575 ps
     - 8
     - ``scan_out[2]``
   * - Scan outputs aside
     - +27 ps
     - 0 ps
     - 0
     - ``u_sched1/gnt_delay[0]``

The eight misses were the functional-mode budget of ``scan_out[k]`` (555 ps of
output delay against core_clk) in the first chain order, in which each chain
ended in ``u_chan7`` at the east end, while its output pin is on the west edge.
The path crossed the whole die: the partition's own 208 ps from clock to pin,
then about 550 um of buffered wire (419 ps). Shift mode times the same paths
against a 10 ns scan_clk with 4 ns of output delay and meets them by far. The
chains now end in ``u_chan0`` beside ``scan_out``, and in functional mode, where
no register takes SI and nothing samples ``scan_out``, the constraints make
setup from ``scan_in`` and to ``scan_out`` false and keep their hold checks.

These figures are with ideal clocks, the partition's abstract from its placed
database and a typical-only SRAM view, so they are estimates.

Checks
======

The layout check holds the placed DEF to the floorplan:

* eight partitions on the south edge, unturned, in channel order, with every
  channel and end channel at most 12 um;
* sixteen SRAMs, each over its partition's correct side, in the band, with its
  pins facing the trackers;
* every port on its edge and layer, PHY ports straight below their partition
  pins, slot and return pins over their partitions, core clock and reset at the
  center;
* the flow's top routing layer equal to the locked limit, no pin above it;
* every instance placed, no cell within 0.5 um of a macro, and the utilization
  of the free core at most 0.6;
* both supply nets joined to every SRAM;
* every bump feed point of the sign-off configuration on an M9 strap of its net;
* eight chains from ``scan_in`` through the top's flops and ``u_chan7`` down
  to ``u_chan0`` to ``scan_out``, with a lockup latch at every tree change and
  partition boundary, every top scan flop on exactly one chain, and no top part
  ending on a synchronizer's first stage;
* scan_en driving at most 50 pins itself.

The same make target then spoils a copy of the layout (the SRAM of tracker 0
unmirrored, ``u_chan3`` moved 3 um east) and requires the check to fail it on
the channel and SRAM items, so that the check is seen to catch a fault each
time it runs.

Sign-off's early run (``make top-early``: constraints in both modes,
exceptions, taps and the lock) read SIGNOFF PARTIAL with no failing item on the
placed DEF at commit 1543df1, which is the placement of run ``top_place1``.
Run ``top_place3`` records the same result on the synthesized netlist. No
early run on the present placement has been recorded. The run's configuration,
with the bump feed points as power sources, is written by the bump map's
companion script from the floorplan and must be regenerated whenever the
outline moves.

Not checked here: routing, the clock tree and hold, which later stages own, and
the drop at sign-off's power.
