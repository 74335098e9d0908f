===============================
Kythnos-CSEQ integration notes
===============================

Kythnos-CSEQ is the command decoder and pseudo-channel timing sequencer for
eight channels of an HBM4 base die. The hard block we hand over is the top
level ``cseq_top``. It holds eight copies of the hardened channel partition
``cseq_chan`` (``u_chan0`` to ``u_chan7``, one per channel) and the 16 SRAMs of
the activation tracker. The base die carries four copies of ``cseq_top`` for
its 32 channels. Each copy meets the PHYs of its eight channels on its south
edge, the TSV drivers of its 16 core-die command slots and four return buses
on its north edge, the management controller on its east edge and the tester
on its west edge.

What happens at the pins and the register map are given in *Kythnos-CSEQ
interface*, and the design itself in *Kythnos-CSEQ design specification*. The
partition passes its whole sign-off and the top does not yet, so the block as
a whole is not signed off. Section Estimates and open items says which check
stands in for each open item meanwhile.

This is release 1.5. Its RTL is that of release 1.4, which mends the faults of
release 1.3 listed in *Design review findings*, section Faults found in release
1.3. Both levels were laid out again from it inside release 1.3's floorplans,
outlines and pin order, with two changes to the flow. The partition's hold
repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), and the
top's core_clk balance aims at 629.2 ps in a 40 ps window, takes delay buffers
out of late subtrees and sizes cfg_clk's leaf buffers (*Kythnos-CSEQ
implementation*, section Release 1.5: thin figures of release 1.4). The
layouts, views and figures below are those of run ``rel18``, one
``make signoff`` on a clean checkout of commit 9da3cf1 (sign-off version 1.6d).
A figure that ``rel18`` did not measure names the earlier run and release that
it comes from. *Kythnos-CSEQ release notes* give the earlier releases and what
each of them changed.

Every measured figure names the run that made it, by the names of the
project's run tables, and was read from that run's reports. Figures of the top
will move when the top is routed again, so they sit in tables with a run
column. The views have not been read into a separate integration flow.

Hand-off views
==============

``make handoff`` writes both sets, the partition's to
``build/handoff/cseq_chan`` (``make chan-handoff`` alone) and the top's to
``build/handoff/cseq_top`` (``make top-handoff``). ``make signoff`` builds
both on its way, each before that level's sign-off. Every view is written from
the level's last stage, the spare stage, which is ``11_spares`` of the
partition in ``build/cseq_chan`` and ``10_spares`` of the top in
``build/cseq_top``. The timing views and parasitics are written one corner and
one mode per session. Make builds release 1.5 alone. Release 1.4 builds at
commit 4313a13, and releases 1.0 to 1.3 build at commit 0900f0f, where the make
variables ``SPARES=``, ``BALANCE=`` and ``ECO=`` select them. In the table,
``<level>`` is ``cseq_chan`` or ``cseq_top``.

Release 1.5 is a new layout of both levels, so the GDS files, the routed DEFs,
the Liberty views, the netlists, the parasitics and the resolved constraints of
both sets are new. The outlines, pins and pin order of release 1.3 are kept.
Both abstracts, both pin order files, the bump map and the committed
constraints of ``rel18`` are equal, byte for byte, to those of ``rel17``
(release 1.4). On the files of ``rel18`` we also checked the following:

* The partition's pin order file is equal, row for row, to the pin order
  that its floorplan reads (``flow/chan/release1_pins.csv``, written from
  release 1.0 and kept by releases 1.1 to 1.3), and its die is
  58.428 x 115.830 um.
* The top's die, its pin counts and layers per edge, the places of
  ``core_clk``, ``core_rst_n``, the east and west pins and the eight
  partitions are those of section Outline, pins and layers. Each of its 624
  south pins stands at the x of the partition pin that it touches.

The top's pin order was not compared file to file with release 1.3's, of
which the repository keeps no copy, and neither abstract was compared with
release 1.3's. The sign-off configurations of release 1.5 have no frozen
table, so sign-off's frozen check does not apply to them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner and mode
     - Contents
   * - Layout
     - ``<level>.gds``
     - none, from the routed DEF
     - Routed layout with the kit's cell layouts. The top's file also holds the
       partition's GDS. The kit ships no layout of ``fakeram7_256x32``, so the
       16 SRAMs appear in the top's GDS as their LEF outline and pins only.
   * - Routed DEF
     - ``<level>.def``
     - none
     - The routed layout as placed cells and wires, with every spare cell by
       name and place (section Spare cells)
   * - Abstract
     - ``<level>.lef``
     - written in the SS functional session
     - Outline, signal and supply pins, and an obstruction over the whole area
       of every layer the level uses (M1 to M6 for the partition, M1 to M8 for
       the top), and at the top the M9 supply straps as pins
   * - Timing views
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), functional
       mode
     - Timing models, each written with that corner's extracted parasitics and
       the functional constraints without their port drivers
   * - Netlists
     - ``<level>.v``, ``<level>.pg.v``
     - written in the SS functional session
     - Without and with supply pins. The top's netlist instantiates
       ``cseq_chan`` and ``fakeram7_256x32`` as cells.
   * - Parasitics
     - ``<level>_SS.spef``, ``<level>_FF.spef``
     - SS and FF, functional mode
     - The level's own wires. The top's file stops at the partition pins.
   * - Constraints as committed
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - both modes
     - Copies of the files in ``constraints/``
   * - Constraints as resolved
     - ``<level>.func.resolved.sdc``, ``<level>.shift.resolved.sdc``
     - SS alone, both modes
     - The same constraints read on the routed layout and written out, each
       port delay with the register pin it counts from
   * - Pin order
     - ``<level>.pins.csv``
     - none, from the routed DEF
     - One row per pin: edge, order along the edge, pin, direction, layer and
       centre (``x_um``, ``y_um``). South and north run west to east, west and
       east run south to north.

The set in ``build/handoff`` comes from ``rel18``. Its two GDS files have the
checksums that the two sign-off runs recorded for their inputs, and so have its
two DEFs. Its ``MANIFEST.sha256`` names commit 9da3cf1 "with local changes".
Before the set is written, ``make signoff`` draws the partition's routed
picture (``doc/images/cseq_chan_routed.png``) again, and the partition's
sign-off records its figures in ``runs/signoff.csv``. Both files then differ
from the ones committed at 9da3cf1.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout of run
     - Judged in run
     - Verdict
   * - ``cseq_chan``
     - ``rel18`` (stage ``11_spares``)
     - ``rel18``
     - SIGNOFF PASS, 27 checks pass (7 do not apply)
   * - ``cseq_top``
     - ``rel18`` (stage ``10_spares``)
     - ``rel18``
     - SIGNOFF OPEN, 26 checks pass (5 do not apply), open on parasitics,
       slack and electrical, its three "tool:" rows (see open items)

The release bars (``make release`` on the same checkout, run ``rel18_bars``)
pass the partition (SIGNOFF PASS, 28 checks pass) and fail the top on its
three "tool:" rows alone (SIGNOFF FAIL, 27 checks pass; failed: parasitics,
slack and electrical), as in releases 1.3 and 1.4.

Limits of the views
-------------------

Each of these was checked in the hand-off files of ``rel18`` and the logs of the
sessions that wrote them.

* The top's timing views relate every AXI arc to core_clk (setup and hold on
  the 65 AXI inputs, clock to output on the 41 AXI outputs), because cfg_clk is
  generated inside the block and has no pin of its own. ``cfg_clk_out`` is an
  output pin with no timing arc at all. A tool that reads only these views
  therefore checks AXI against every core_clk edge instead of every second one,
  and cannot find the controller's clock. The AXI interface has to be timed
  from the netlist, the parasitics and the resolved constraints, in which
  cfg_clk and ``cfg_clk_out`` are generated clocks (section The forwarded
  cfg_clk and AXI).
* Both abstracts were written with ``write_abstract_lef
  -bloat_occupied_layers``, so an obstruction covers the whole outline on
  every layer the level uses, M1 to M6 in the partition and M1 to M8 at the
  top. The top's obstructions reach 0.023 um past the south and north edges,
  where its M5 straps end. No die wiring can cross the block.
* At the top, M9 holds nothing but the supply mesh, so the hand-off abstract
  carries the 69 VDD and 68 VSS straps on M9 as supply pins (1.6 um wide,
  VDD at x = 2 + 8k um from y = 1.2 to 170.8 um, VSS at x = 6 + 8k um from
  y = 5.2 to 174.8 um) in place of an M9 obstruction. ``make handoff`` adds them to the written
  abstract from the routed DEF (``scripts/top/lef_supply_pins.py``), since the
  abstract writer gives the supplies only stubs at the west and east edges (the
  ends of the M1 and M2 rails and of the M6 and M8 straps), which were not fed
  in our drop analysis and are not a supply connection. The integrator lands
  the die's VDD and VSS bumps on these pins as in section Bumps and grid.
  Inside the top, the partition's M6 supply pins lie in the partition's M6
  obstruction and are reached by the top's M7 straps through V6 arrays.
* Every Liberty view and every parasitics file was written in a session that
  loaded the libraries of one corner alone, because a second corner in the
  session gives the fast view the slow clock-to-output. The netlists and the
  resolved constraints come from the SS session. The SRAM has a typical view
  only, so the top's SS and FF views carry its typical timing with the 10%
  derate. The reference register of each port delay in the resolved
  constraints was chosen as the one nearest the mean at SS, and at FF it stands
  up to 4.3 ps away from the mean (table below).
* The timing views of both levels and the top's resolved constraints were
  written from the functional constraints without their ``set_driving_cell``
  lines, so that no library buffer is counted into the arcs. They keep the
  5 fF loads. The integrator has to set its own drivers, or the
  ``BUFx2_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_R`` of section Neighbours,
  because without a driver the resolved constraints switch every input of the
  top with an ideal edge. The partition's resolved copies keep the drivers of
  the committed files.
* The committed constraints source procedures of the sign-off command to find
  the register that each port delay counts from. They find it only on a layout
  with clock trees, read with the Tcl variable ``clock_tree_built`` set to 1,
  which also propagates the clocks. A tool without that command should read the
  resolved copies, in which every reference pin and delay is written out.
* Extraction uses the kit's one set of rules at every corner, so the SS and FF
  parasitics of a level hold the same extraction. In ``rel18`` they differ in
  21 values in the partition and 22 at the top, none by more than 0.5%. For
  flat timing, each partition copy takes the partition's file under its
  instance name, as our flat timing check does.

.. list-table:: Reference registers of the resolved constraints, arrival less the mean over the level's registers (ps, ``rel18``, against ``make figures-clocks``)
   :header-rows: 1

   * - Level
     - Clock
     - Reference register
     - SS
     - FF
   * - ``cseq_chan``
     - ch_clk
     - ``u_col_queue1/storage[110]``
     - 0.0
     - +0.9
   * - ``cseq_chan``
     - core_clk
     - ``u_rsv0/grant_delay[4]``
     - +0.3
     - −0.2
   * - ``cseq_chan``
     - scan_clk
     - ``u_rsv1/due[35]``
     - +0.1
     - −0.1
   * - ``cseq_top``
     - core_clk
     - ``u_sched1/queue_space[62]``
     - −1.2
     - +1.7
   * - ``cseq_top``
     - scan_clk
     - ``u_sched1/in_early[13]``
     - 0.0
     - −4.3

At the top the PHY ports and ``ch_rst_n{i}`` count from the ``ch_clk{i}`` pin,
because the top has no ch_clk register, and the AXI ports count from
``cfg_clk_out`` at its pin.

Outline, pins and layers
========================

Both outlines are locked. The partition is twice as tall as wide, and the
top's width is set by the row of eight partitions and their channels.

.. list-table::
   :header-rows: 1

   * - Item
     - ``cseq_chan``
     - ``cseq_top``
   * - Die
     - 58.428 x 115.830 um
     - 548.640 x 174.960 um
   * - Core
     - 57.348 x 114.750 um, 0.54 um inside the die edge
     - the whole die
   * - Signal routing
     - M2 to M6, clock nets M4 to M6
     - M2 to M7, clock nets M4 to M7
   * - Power grid
     - M1 and M2 rails, M5 and M6 straps
     - M1 and M2 rails, M5 and M6 straps in the band and the channels, M7
       straps over everything, M8 and M9 mesh
   * - Supply pins
     - M6 straps, 0.288 um wide at a 5.4 um pitch per net
     - the M9 straps of the mesh (section Limits of the views)
   * - Signal pins
     - M5, 78 on the south edge and 367 on the north edge
     - M5 on the south (624) and north (782) edges, M4 on the east (108) and
       west (19) edges

The partitions stand unturned in one row on the top's south edge, in channel
order from west to east. Partition *i* has its lower left corner at
x = 6.048 + 68.256 *i* um, y = 0. The channels between partitions are 9.828 um
wide, and the end channels 6.048 um (west) and 6.372 um (east). The band above
the partitions, from y = 116.64 um up, holds the SRAMs and the top's logic.

Pins of the top by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and shape
     - Order
   * - South
     - ``phy{i}_row``, ``phy{i}_row_par``, ``phy{i}_col``, ``phy{i}_col_par``,
       ``phy{i}_alert``, ``phy{i}_ref_mark``, ``ch_clk{i}``, ``ch_rst_n{i}``
       (78 per channel)
     - M5, the partition pin's shape (0.024 x 0.084 um)
     - Each pin at the x of the partition pin it touches. Per partition, west
       to east and 0.72 um apart (0.768 um at six places): ``phy_row[0]`` to
       ``[39]``, ``phy_row_par``, ``ch_rst_n``, ``ch_clk``, ``phy_alert``,
       ``phy_ref_mark``, ``phy_col_par``, ``phy_col[0]`` to ``[31]``
   * - North
     - ``tsv_slot{p}`` (768)
     - M5, 0.024 x 0.4 um
     - The 96 bits of PCs 2\ *i* and 2\ *i* + 1 spread over partition *i*
   * - North
     - ``tsv_ret{b}_sel``, ``tsv_ret{b}_vld`` (12)
     - M5, 0.024 x 0.4 um
     - Over the channel between partitions 2\ *b* and 2\ *b* + 1
   * - North
     - ``core_clk``, ``core_rst_n``
     - M5, 0.024 x 0.4 um
     - Die centre, x = 273.804 and 274.812 um
   * - East
     - AXI4-Lite, ``cfg_clk_out``, ``cfg_rst_n`` (108)
     - M4, 0.4 x 0.024 um
     - Sorted by name from south to north, y = 117.1 to 173.7 um
   * - West
     - ``scan_clk``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to
       ``[7]``, ``test_mode`` (19)
     - M4, 0.4 x 0.024 um
     - In that order from south to north, y = 118.3 to 172.5 um

The exact position of every pin is in the pin order file. Inside the
partition, the north edge carries the PC 0 ports in its west half, the shared
ports (``cfg_*``, ``evt_*``, ``pd_state``, ``core_rst_sync``, ``core_clk`` and
the scan ports) in the middle, and the PC 1 ports in its east half in mirror
order.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Edge
     - Pins
     - What the block expects
   * - PHY of channel *i*
     - South, under ``u_chan{i}``
     - ``phy{i}_*``, ``ch_clk{i}``, ``ch_rst_n{i}``
     - The PHY abuts the south edge and its pins meet ours at the same x. The
       top has no wire and no cell on these nets, so the partition's port
       buffer is the first cell the PHY drives. The PHY's registers are taken
       to see ch_clk 350 ps after our ``ch_clk{i}`` pin.
   * - TSV drivers
     - North
     - ``tsv_slot{p}``, ``tsv_ret{b}_sel``, ``tsv_ret{b}_vld``
     - Registers taken to see core_clk 595 ps after our ``core_clk`` pin,
       which use 450 ps of the cycle for themselves
   * - Base-die PLL
     - North, centre
     - ``core_clk``, ``core_rst_n``
     - 900 MHz, also the TSV slot clock
   * - Management controller
     - East
     - AXI4-Lite, ``cfg_rst_n``, ``cfg_clk_out``
     - An AXI4-Lite master clocked by ``cfg_clk_out`` as it leaves our pin,
       taking 1.2 ns of the cycle each way
   * - Tester
     - West
     - scan ports, ``test_mode``
     - Shift at 100 MHz (section Scan)

All timing assumes that every data input is driven by a ``BUFx2_ASAP7_75t_R``,
every clock input by a ``BUFx4_ASAP7_75t_R``, and that every output, including
``cfg_clk_out``, drives 5 fF. A neighbour that drives more weakly, or loads a
pin more than that, is outside what was timed.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion target
     - Reaches
   * - ``ch_clk0`` to ``ch_clk7``
     - South, one per channel
     - 1111 ps
     - 350 ps
     - The front end and queue write side of one partition
   * - ``core_clk``
     - North, centre
     - 1111 ps
     - 595 ps
     - The top's logic, the SRAMs and the back end of every partition
   * - ``cfg_clk``
     - Divided by two from core_clk inside the top
     - 2222 ps
     - 420 ps from the ``core_clk`` pin
     - The AXI slave, and ``cfg_clk_out`` on the east edge
   * - ``scan_clk``
     - West
     - 10 ns
     - none
     - Every flop in shift mode, through the root muxes

Each ch_clk is asynchronous to core_clk and to the other channels. The PHY must
keep ``ch_clk{i}`` running while channel *i* is in power-down, because the port
logic watches for the exit word there and keeps ``phy{i}_ref_mark`` going. The
sustained command rate holds only while ch_clk is no faster than core_clk.
cfg_clk and core_clk are timed against each other both ways, with no
exception.

Inside the top, every clock gate (the four bus gates, the four port gates, the
register-file gate and the copy gate) stands beside the core_clk root mux, so
each gated tree is built entirely below its gate and stops with it. After the
mux, a chain of LVT buffers delays core_clk for the whole block, the partitions
included, to bring its registers near the 595 ps that the TSV drivers and the
partition ports assume. On the routed top the core_clk balance then aims every
core_clk sink of the top (its registers and the SRAM clock pins) at 629.2 ps at
SS, in a 40 ps window from 609.2 to 649.2 ps placed against the partitions'
registers, so that both sides of a partition port see nearly the same edge
(*Kythnos-CSEQ implementation*, section Release 1.5: thin figures of release
1.4). The divider and the lockup latches that leave cfg_clk's tree take an
early core_clk edge ahead of that delay, which is why cfg_clk arrives about
170 ps before core_clk. In shift, each partition's ``scan_clk`` pin has delay
buffers so that its registers see scan_clk together with the top's.

What the port budgets assume
----------------------------

A port budget counts from the mean arrival of its clock at the level's own
registers, not from the clock pin. Our trees are built so that this arrival
comes close to the insertion that the neighbour's registers are taken to have,
counted from the clock pin at our edge: 350 ps for ch_clk, 595 ps for
core_clk, and 420 ps for cfg_clk from the ``core_clk`` pin. The top's core_clk
registers stand later than 595 ps, because the balance aims them at 629.2 ps
(section Clocks). The budgets hold as stated when the neighbour's registers
see the same edge at the same moment as ours.

Where the two differ at a corner by *d*, with the neighbour's registers *d*
later than ours, every path through the port moves by *d*. On our outputs the
neighbour gains *d* of setup slack and loses *d* of hold slack. On our inputs
we lose *d* of setup slack and gain *d* of hold slack. For example, sign-off
measures the partition's ch_clk at 354.9 ps at SS (``rel18``, the mean over
its 76 port registers). A PHY built to 350 ps has *d* = −4.9 ps, so the PHY
inputs keep 69.9 − 4.9 = 65.0 ps of hold slack at SS, and the PHY gains
4.9 ps of hold on ``phy_alert`` and ``phy_ref_mark``. The port slacks for such
sums are in section Port budgets and constraints. The insertion targets are set
at SS, so at FF the neighbour's FF insertion has to be set against ours (table
below).

Insertion and skew
------------------

Arrival is the mean over the domain's registers of the midpoint of early and
late arrival, from the clock's pin (from the ``core_clk`` pin for cfg_clk).
Skew is the largest register latency less the smallest. The skew limits
(80 ps per domain within a level, 100 ps for core_clk across the levels) apply
at both corners, and release 1.5 meets them at both. The insertion targets
apply at SS, and the FF arrivals are given for the neighbours' sums. The
figures come from ``make figures-clocks`` in ``rel18``, on sign-off's
extraction, the partition alone and the top with the eight partitions timed
flat inside it. The SRAM clock pins are judged against the mean of their
trackers' registers.

.. list-table:: Partition clocks, ``rel18`` (``make figures-clocks``, partition alone, ps)
   :header-rows: 1

   * - Clock
     - Target
     - Arrival SS
     - Arrival FF
     - Skew SS
     - Skew FF
   * - ch_clk
     - 350
     - 354.4
     - 186.8
     - 10.6
     - 7.6
   * - core_clk, inside the partition
     - 245 of the 595
     - 247.0
     - 131.8
     - 7.5
     - 6.5
   * - scan_clk, shift mode
     - none
     - 261.4
     - 138.9
     - 23.2
     - 13.9

.. list-table:: Top clocks, ``rel18`` (``make figures-clocks``, partitions flat inside the top, ps)
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - core_clk at the top's registers (mean; range)
     - 595
     - 623.5; 608.6 to 646.7
     - 374.5; 358.9 to 397.9
   * - core_clk skew, top registers and SRAM clock pins
     - at most 80
     - 48.8 (38.1 at the registers alone)
     - 41.2 (39.1 at the registers alone)
   * - core_clk at the partitions' registers (mean of each copy)
     - 595
     - 629.7 to 653.5
     - 361.6 to 381.6
   * - core_clk trunk, ``core_clk`` pin to the partition pins
     - 350 planned
     - 382.7 to 406.5
     - 229.8 to 249.7
   * - core_clk at the registers of both levels (mean)
     - 595
     - 640.9
     - 373.2
   * - Top's mean less the partitions' mean
     - within 20 planned
     - −22.7
     - +1.8
   * - core_clk skew over all sinks of both levels
     - at most 100
     - 49.4
     - 41.2
   * - core_clk at the SRAM clock pins
     - within 80 of the tracker's registers
     - 608.2 to 657.0 (19.5 ahead to 37.8 behind)
     - 356.7 to 394.1 (17.5 ahead to 19.2 behind)
   * - cfg_clk at the AXI registers; skew
     - 420; at most 80
     - 451.6; 3.3
     - 278.8; 3.9
   * - ch_clk{i} at the partition registers; skew
     - 350; at most 80
     - 354.4; 10.6
     - 186.8; 7.6
   * - scan_clk, shift mode, at the top's registers (mean)
     - none
     - 1,029.4
     - 592.2

The insertion at every domain's registers is within 80 ps of its target at
SS. The top's registers stand 22.7 ps ahead of the partitions' at SS on
average, more than the 20 ps planned. The skew over both levels stays within
its limit, and flat timing meets every path across the levels (section
Estimates and open items). At SS the SRAM clock pins range from 19.5 ps ahead
of their trackers' registers (``u_track4``) to 37.8 ps behind them
(``u_track11``). Sign-off's timing in ``rel18`` puts ``cfg_clk_out`` at its pin
at 440.3 ps at SS and 268.2 ps at FF, 11.4 and 10.7 ps ahead of the AXI
registers as sign-off measures them (451.7 and 278.8 ps).

The flow's own clock check (``make top-clock-check``) did not run in
``rel18``. It reads the partitions through their abstract and counts the
lockup latches at the partition boundaries in core_clk's skew. On release
1.0's top (``top_route10``) it read core_clk at 602.7 ps over the top's
registers at SS and a skew of 135.1 ps, against 106.0 ps without the latches
(``clocks2``).

A ``ch_clk{i}`` pin of the top touches the partition's ``ch_clk`` pin, so the
top adds nothing to ch_clk and its insertion is the partition's.

The forwarded cfg_clk and AXI
-----------------------------

cfg_clk is divided from core_clk by a flop in ``top_clk_rst`` and taken from the
buffer after it (``u_clk_rst/u_cfg_div/u_buf``). The same buffer drives
``cfg_clk_out`` through a short chain of buffers, which the clock tree stage
adds until the edge reaches the east pin together with the mean arrival at the
AXI registers. The balance after it sizes cfg_clk's leaves, so in ``rel18`` the
pin leads those registers by 11.4 ps at SS (table above). The AXI budgets count
from ``cfg_clk_out`` at that pin:

* Inputs from the controller may arrive up to 1.2 ns after the edge at our pin
  and may change from that edge on (minimum delay 0).
* Outputs to the controller are valid 1.2 ns before the next edge at our pin,
  2222 ps later, and may change from the edge on (minimum delay 0).

The controller's clock delay after our pin and its own hold time therefore
come out of its 1.2 ns share. ``cfg_clk_out`` stops while the core side is in
reset, because the divider is held then. In shift mode it carries scan_clk
divided by two, and nothing may sample it. Each copy of the block forwards its
own ``cfg_clk_out``, so a controller that serves several copies gets one clock
from each.

Port budgets and constraints
============================

"Registers" in the tables below means the mean arrival of the clock at that
level's registers. The resolved constraints name it for each port delay as a
reference pin, the register whose latency is nearest the mean at SS (section
Limits of the views). A minimum delay of 0 ps makes the neighbour responsible
for its own hold time.

.. list-table:: Top budgets (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Clock, counted from
     - Input max / min
     - Output max / min
   * - ``phy{i}_row*`` and ``phy{i}_col*`` in, ``phy{i}_alert`` and
       ``phy{i}_ref_mark`` out
     - func
     - ch_clk{i}, the partition's registers (the top reads the pin instead,
       see open items)
     - 400 / 0
     - 400 / 0
   * - ``tsv_slot*``, ``tsv_ret*``
     - func
     - core_clk, the top's registers
     -
     - 450 / 0
   * - ``axi_*``
     - func
     - ``cfg_clk_out`` at its pin
     - 1200 / 0
     - 1200 / 0
   * - ``scan_in`` and ``scan_out``
     - func
     - core_clk, the top's registers
     - 555 / 0, hold only
     - 100 / 0, hold only
   * - ``core_rst_n``, ``cfg_rst_n``
     - func
     - core_clk, the top's registers
     - 0, then at most 1111 from the pin, no hold check
     -
   * - ``ch_rst_n{i}``
     - func
     - ch_clk{i} at its pin
     - 0, then at most 1111 from the pin, no hold check
     -
   * - ``scan_in`` and ``scan_out``
     - shift
     - scan_clk, the top's registers
     - 4000 / 0
     - 4000 / 0
   * - ``phy*``, ``tsv_*``, ``axi_*``
     - shift
     - scan_clk, the top's registers
     - functional values
     - functional values
   * - ``cfg_clk_out``
     - shift
     - scan_clk, the top's registers
     -
     - 1200 / 200
   * - ``core_rst_n``, ``cfg_rst_n``, ``ch_rst_n{i}``
     - shift
     - scan_clk at its pin
     - 0, then at most 1111 from the pin, no hold check
     -

.. list-table:: Partition budgets (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Clock, counted from
     - Input max / min
     - Output max / min
   * - ``phy_row*`` and ``phy_col*`` in, ``phy_alert`` and ``phy_ref_mark``
       out
     - func
     - ch_clk, the partition's registers
     - 400 / 0
     - 400 / 0
   * - North-edge data ports, ``scan_in`` and ``scan_out`` included
     - func
     - core_clk, the partition's registers
     - 555 / 0
     - 555 / 0
   * - ``ch_rst_n``
     - func
     - ch_clk, the partition's registers
     - 0, then at most 1111 from the pin, no hold check
     -
   * - ``scan_in`` and ``scan_out``
     - shift
     - scan_clk, the partition's registers
     - 4000 / 0
     - 4000 / 0
   * - ``phy_*``, north-edge data ports
     - shift
     - scan_clk, the partition's registers
     - functional values
     - functional values
   * - ``ch_rst_n``
     - shift
     - scan_clk, the partition's registers
     - 0, then at most 1111 from the pin, no hold check
     -

The north-edge budgets of the partition are shared out inside the top and
concern the integrator only through flat timing. In functional mode the top's
scan ports keep their hold checks, but setup from ``scan_in`` and to
``scan_out`` is false. With ``scan_en`` at 0 no register takes its scan input,
and the equivalence check proves this by holding ``scan_en`` at 0 against the
RTL, which has no scan path. The tester reads the chains only in shift.
``cfg_clk_out`` gets 200 ps of hold slack from outside in shift, since nothing
samples it there.

The worst slack at each interface, in functional mode unless noted, shows how
much of a neighbour's insertion difference the block can absorb. The PHY rows
come from the partition's sign-off, since the top's sign-off reads the PHY
ports through the partition's abstract.

.. list-table:: Worst port slack at sign-off (ps)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Hold FF
     - Run
   * - PHY inputs
     - +421.3
     - +69.9
     - +25.4
     - ``rel18``
   * - PHY outputs
     - +482.0
     - +154.5
     - +66.9
     - ``rel18``
   * - TSV outputs
     - +332.1
     - +108.0
     - +41.9
     - ``rel18``
   * - AXI inputs
     - +764.9
     - +79.0
     - +26.1
     - ``rel18``
   * - AXI outputs
     - +30.9
     - +516.5
     - +249.5
     - ``rel18``
   * - ``scan_in``, shift
     - +5,359.7
     - +96.1
     - +34.7
     - ``rel18``
   * - ``scan_out``, shift
     - +5,586.9
     - +274.0
     - +122.4
     - ``rel18``

The TSV rows count from the top's registers, which sign-off finds at 622.3 ps
at SS over the 780 core_clk port registers (623.5 ps over all of them in
``make figures-clocks``). A TSV driver built to 595 ps at SS is therefore about
27.3 ps ahead of them and has about 135.3 ps of hold at SS. At FF the
+41.9 ps is what a TSV driver's registers may lag ours before hold fails. The
figures were taken from every slack line of the sign-off timing tables
(``sta.tsv``) of ``rel18``, grouped by port.

Constraints as delivered
------------------------

Both levels have one constraint file per mode. Beyond the budgets above they
set:

* Clocks. In ``func``, ch_clk and core_clk at 1111 ps, and at the top cfg_clk as
  a clock generated on ``u_clk_rst/u_cfg_div/u_buf/Y`` (core_clk divided by
  two) and ``cfg_clk_out`` as a clock generated on its port from cfg_clk. In
  ``shift``, scan_clk alone at 10 ns.
* Uncertainty of 33 ps for setup and 8 ps for hold on every clock.
* Case analysis. In ``func``, ``test_mode``, ``scan_en`` and ``scan_clk`` are 0.
  In ``shift``, ``test_mode`` and ``scan_en`` are 1, and core_clk and every
  ch_clk are 0, because the PLL and the PHYs hold them low during shift.
* Derates of 0.95 early and 1.05 late on cells and nets, and at the top 0.90
  and 1.10 on the SRAM's cell delays.
* The port drivers and loads named in section Neighbours.
* Exceptions. In the partition, paths between ch_clk and core_clk have a
  maximum delay of 1111 ps without clock latency and no hold check, because
  each ends in a synchronizer or is queue data qualified by a synchronized
  pointer. At both levels, each reset port has a maximum delay of 1111 ps to
  its synchronizer and no hold check. At the top, in ``func``, setup from
  ``scan_in`` and to ``scan_out`` is false (see above). There is no other
  exception.

Resets
======

The block has three kinds of reset, each active low, asserted asynchronously
and released through a two-flop synchronizer in the clock it resets. The
specification asks for no order among them, but two rules follow from the
clocking. A release completes only while its clock runs. cfg_clk is held while
the core side is in reset, so ``cfg_clk_out`` starts, and a release of
``cfg_rst_n`` can complete, only after ``core_rst_n`` has been released.
``core_rst_n`` is synchronized once in the top and reaches every partition as a
registered reset, so the top and all eight partitions leave core reset on the
same edge.

At power-up we start core_clk and every ch_clk, release ``core_rst_n``, and
then release ``cfg_rst_n`` and the ``ch_rst_n{i}``. Any other order ends in the
same state once every clock runs, but until a partition sees the core release
it refuses every PHY word other than NOP and raises ``phy{i}_alert``. The PHY
should therefore send only NOPs until then.

What a reset of one domain alone does at the ports (*Kythnos-CSEQ design
specification*, section Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - At the ports meanwhile
     - Ports accept again
   * - ``ch_rst_n{i}``
     - The ch_clk logic of channel *i*
     - Words on ``phy{i}_*`` are ignored and not counted.
       ``phy{i}_alert`` and ``phy{i}_ref_mark`` are 0 from the second
       ``ch_clk{i}`` edge after ``ch_rst_n{i}`` falls (*Kythnos-CSEQ
       interface*, section Behavior at the PHY port). Channel *i*'s queues
       are emptied and its banks marked lost, but reads already granted and
       commands already in the column pipeline still reach ``tsv_slot``.
       Other channels go on as before.
     - From the fourth ``ch_clk{i}`` rising edge after the release
   * - ``core_rst_n``
     - Every core_clk register of both levels, and the cfg_clk divider
     - Every queue is emptied. Each channel refuses every word but NOP and
       raises ``phy{i}_alert``, and ``phy{i}_ref_mark`` stops
       (*Kythnos-CSEQ interface*, section Behavior at the PHY port). From the
       fourth core_clk edge after ``core_rst_n`` falls no command leaves on
       ``tsv_slot{p}``, every ``tsv_ret{b}_vld`` is 0 and ``cfg_clk_out`` is
       low, so AXI takes nothing. Before that edge commands and return
       selects may still leave, and at power-up these pins show the power-up
       contents of their registers.
     - PHY words from the third ch_clk edge after the partition sees the
       release, at most 5 ch_clk cycles after the release completes in the top.
       AXI from the first cfg_clk edge.
   * - ``cfg_rst_n``
     - The AXI slave alone
     - A transfer in progress is dropped without a response. A register write
       that has reached the register file completes, and no register, timer or
       RL changes.
     - AXI ready from the third cfg_clk rising edge after the release

In test mode the reset synchronizers hold their outputs released, so none of
the three resets acts while ``test_mode`` is 1.

Scan
====

The scan ports stand on the west edge: ``scan_clk``, ``scan_en``,
``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``. To shift, the tester
holds ``test_mode`` and ``scan_en`` at 1 for the whole shift and runs
``scan_clk`` at 100 MHz, while the PLL and the PHYs hold core_clk and every
ch_clk low. Every root mux then passes scan_clk, and every clock gate is open
through its test enable. In functional mode ``test_mode``, ``scan_en`` and
``scan_clk`` stay at 0.

Chain *k* runs from ``scan_in[k]`` west to east through the top's core_clk
flops and then its cfg_clk flops, turns back through chain *k* of ``u_chan7``
down to ``u_chan0``, and ends at ``scan_out[k]``, beside where it began. A
negative-level lockup latch (``DLLx1``) sits wherever a chain leaves one clock
tree for another. That makes 4 latches in each partition chain and 9 in the
top's part (one at the change of tree and one at each partition boundary), 41
per chain. The latch out of cfg_clk's tree takes core_clk's early edge. The
latches add no cycle. The flops of the reset synchronizers are on no chain.
The longest chain takes 5,861 scan_clk cycles, 58.6 us per load.

.. list-table:: Chains, ``make scan-sim-chan`` and ``make scan-sim-top`` on the sign-off netlists of ``rel18``
   :header-rows: 1

   * - Chain
     - Partition length
     - Partition polarity
     - Top length
     - Top polarity
     - Top's own flops
   * - 0
     - 590
     - non-inverting
     - 5,820
     - non-inverting
     - 1,100
   * - 1
     - 593
     - inverting
     - 5,845
     - inverting
     - 1,101
   * - 2
     - 592
     - non-inverting
     - 5,836
     - non-inverting
     - 1,100
   * - 3
     - 593
     - inverting
     - 5,845
     - inverting
     - 1,101
   * - 4
     - 590
     - non-inverting
     - 5,820
     - non-inverting
     - 1,100
   * - 5
     - 593
     - inverting
     - 5,845
     - inverting
     - 1,101
   * - 6
     - 592
     - non-inverting
     - 5,836
     - non-inverting
     - 1,100
   * - 7
     - 595
     - inverting
     - 5,861
     - inverting
     - 1,101

Lengths are in flops, which is also the number of scan_clk cycles. A top
chain holds its own flops and then eight partition chains, so chain 0 is
1,100 + 8 x 590 = 5,820 flops. The top's own split comes from the chain list
that the top's scan stitch writes (8,804 flops in all). Both shift checks
passed on these netlists, each with the simulated length and polarity equal to
the traced ones. The top's simulation shifted all eight chains in 23,700
scan_clk cycles.

The scan ports take 4 ns each way of the 10 ns period, counted from the mean
scan_clk arrival at the top's registers. scan_clk's tree starts at the west
edge, and the delay buffers at each partition's ``scan_clk`` pin bring the
partition's registers to the top's mean, so the chain crossings between the
levels see one edge within a few tens of picoseconds.

.. list-table:: scan_clk between the levels, shift mode (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run and check
   * - Arrival at the top's registers, mean
     - 1,029.4
     - 592.2
     - ``rel18``, ``make figures-clocks``
   * - Arrival at the partition copies, mean of ``u_chan0`` to ``u_chan7``
     - 993.8 to 1,027.7
     - 546.3 to 583.7
     - ``rel18``, ``make figures-clocks``
   * - Offset between the levels at the chain crossings, each copy's late
       mean at its scan flops less the top's
     - −35.4 to −4.7
     - −48.1 to −11.4
     - ``rel18``, ``make figures-flat-timing``

``u_chan4`` and ``u_chan6`` are the earliest copies, and ``u_chan0`` and
``u_chan2`` the latest. Flat timing (``rel18``) meets hold on every scan link
and lockup latch in shift, with the worst at +37.1 ps at SS and +12.4 ps at
FF.

Capture is not a timed mode of this block. The constraints time shift
(``scan_en`` 1) and the functional mode, and nothing times the functional D
paths under scan_clk with ``scan_en`` at 0. In shift, the flat timing check
lists the D pins of scan flops apart and does not judge them, because
``scan_en`` keeps them from capturing. Their worst hold there is −16.4 ps at SS
and −39.3 ps at FF (219 and 707 pins failing, ``rel18``), and those are paths
that a capture cycle would use. The worst at SS is a PHY input into its port
register, and the worst at FF a partition's event count into the top's
register file (``u_regs/event_in``).

The functional outputs toggle while the chains shift. The shift constraints
give them their functional budgets against scan_clk, but the PLL and the PHYs
hold their clocks low in shift and ``cfg_clk_out`` carries divided scan_clk, so
no neighbour is timed against them then. The PHYs, the TSV drivers and the
controller must ignore the block's outputs while ``test_mode`` is 1.

Power
=====

Bumps and grid
--------------

VDD and VSS bumps each stand on a 40 um grid, the two grids offset by 20 um in
both directions. Each bump is modelled by its 16 um pad, fed at 15 points on
the three M9 straps of its net that the pad covers.

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres, from the block's origin
     - Bumps on the outline
     - Feed points
   * - VDD
     - (10 + 40 *m*, 10 + 40 *n*) um
     - 70
     - 966
   * - VSS
     - (30 + 40 *m*, 30 + 40 *n*) um
     - 52
     - 780

The counts are those of the power sources in the top's sign-off configuration
of ``rel18`` and of the bump map in its hand-off set. The VDD row at y = 170 um
overhangs the north edge and keeps nine feed points a bump. The M9 straps run
from y = 1.2 to 170.8 um (VDD, centred at x = 2 + 8 *k* um) and from 5.2 to
174.8 um (VSS, at x = 6 + 8 *k* um). The M8 straps stand at the same offsets in
y.

The drop figures below hold for bumps at these positions on every copy. The
outline is 548.64 by 174.96 um, no multiple of 40 um either way, so copies
placed edge to edge cannot all keep them. Copies placed at a pitch of a
multiple of 40 um (560 by 200 um, for example) do. A copy whose bumps land
elsewhere on its mesh needs its drop analysis run again with the die's bumps.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shape
     - Width
     - Pitch per net pair
   * - Both
     - M1, M2
     - Rails on the rows
     - 0.018 um
     - 0.54 um
   * - Partition
     - M5
     - Vertical straps
     - 0.12 um
     - 5.4 um
   * - Partition
     - M6
     - Horizontal straps, the supply pins
     - 0.288 um
     - 5.4 um
   * - Top, band and channels
     - M5
     - Vertical straps
     - 0.12 um
     - 4.32 um
   * - Top, band and channels
     - M6
     - Horizontal straps
     - 0.288 um
     - 4.32 um
   * - Top
     - M7
     - Vertical straps over everything, landing on the partitions' M6 pins
     - 0.544 um
     - 8.64 um
   * - Top
     - M8
     - Horizontal mesh
     - 1.6 um
     - 8 um
   * - Top
     - M9
     - Vertical mesh under the bumps
     - 1.6 um
     - 8 um

The M8 and M9 mesh has VDD and VSS 4 um apart, so a strap of each net runs
through the middle of every bump of that net.

Static drop
-----------

The specification allows 3% static drop per rail and shares it as 1.0% inside
the partition and 2.0% at the top, because the two drops add. It counts
2.5 mW per SRAM in the top's analysis. Both analyses run at 0.70 V on the
power of the bench's sustained workload. In the top's analysis each partition
draws its workload power from its own sign-off, and each SRAM draws 5.05 mW,
which is its modelled workload power of 2.55 mW with the 2.5 mW added. The
SRAMs' share of the top's drop is therefore on the safe side.

.. list-table:: Worst static drop at sign-off
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Share of 0.70 V
     - Limit
     - Run
   * - Partition
     - VDD
     - 1.53 mV
     - 0.22%
     - 1.0%
     - ``rel18``
   * - Partition
     - VSS
     - 1.49 mV
     - 0.21%
     - 1.0%
     - ``rel18``
   * - Top
     - VDD
     - 5.00 mV
     - 0.71%
     - 2.0%
     - ``rel18``
   * - Top
     - VSS
     - 5.18 mV
     - 0.74%
     - 2.0%
     - ``rel18``

Idle and full-load power
------------------------

Full load is the bench's sustained workload (one column command per
pseudo-channel every two core_clk cycles), and idle is every channel in
power-down with its refresh wake-ups. Both are at TT from netlist simulation
activity on the routed netlists and parasitics.

.. list-table:: ``rel18`` (``make figures-idle-power`` on the sign-off netlists and parasitics, mW, TT)
   :header-rows: 1

   * - Part
     - Idle
     - Full load
     - Idle share
   * - One partition, standard cells
     - 0.911
     - 8.553
     - 10.65%
   * - Top's own standard cells
     - 2.275
     - 18.296
     - 12.44%
   * - Whole block, standard cells
     - 9.564
     - 86.663
     - 11.04%
   * - 16 SRAMs (typical-only model)
     - 3.212
     - 40.762
     - 7.88%
   * - Whole block, sum of the two rows above
     - 12.777
     - 127.424
     - 10.03%

The limit of 15% applies to standard-cell power at each level, and both levels
meet it. In power-down the top's register file, configuration copies and each
bus's port registers stand on gated clocks. Before they did, the top's own
cells drew 6.47 mW in idle on a development layout before release 1.0
(``top_idle_groups1``, on ``top_signoff1``). Sign-off's own power check reports
164.9 mW for the top on the same workload (``rel18``). It adds the partitions
at their own sign-off figure (8.294 mW each, ``rel18``) and 2.5 mW per SRAM on
top of the SRAMs' modelled power, so it does not compare with the table.

Spare cells
===========

Both levels carry spare cells, so that a functional change found later can be
made in the metal layers alone. They sit in clusters on a grid over the logic,
each cluster with a tie-high and a tie-low cell that hold every spare input,
and no spare output is connected. A spare flop's clock, data, scan-in and
scan-enable inputs are tied low, so it is no sink of any clock tree and no
member of a scan chain. The spares and their tie nets are marked dont_touch in
the databases. How the clusters were sized and placed is in *Kythnos-CSEQ
implementation*, section Release 1.3: spare cells for metal-only ECOs.

.. list-table:: Spares per level, counted in the routed DEFs of ``rel18``
   :header-rows: 1

   * - Kind
     - Cell (RVT)
     - ``cseq_chan``, each copy
     - ``cseq_top``
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 84
     - 168
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 56
     - 108
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 56
     - 111
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 56
     - 111
   * - AND-OR-inverter
     - ``AOI22x1_ASAP7_75t_R``
     - 28
     - 54
   * - OR-AND-inverter
     - ``OAI22x1_ASAP7_75t_R``
     - 28
     - 72
   * - AND-OR (a mux with an inverter)
     - ``AO22x1_ASAP7_75t_R``
     - 28
     - 60
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 28
     - 54
   * - Scan flop (QN only)
     - ``SDFHx1_ASAP7_75t_R``
     - 56
     - 126
   * - Spares in all
     -
     - 420 in 28 clusters
     - 864 in 57 clusters
   * - Tie cells
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 56
     - 114

In the partition every cell lies within 18 um (along x plus y) of a cluster's
centre, and at the top within 30 um. The farthest cell is 15.3 um from a
cluster in the partition and 28.8 um at the top (``make figures-cells``,
``rel18``). The top has no clusters in the channels between the partitions,
which hold no cells. Three of the top's clusters, with six flops and six
OR-AND-inverters each, sit at the centres of the configuration registers
(``u_regs``), their distribution (``u_dist``) and the refresh timebase
(``u_timebase``).

A later ECO finds the spares by name in the netlist, the DEF or the database.
Each spare is ``spare_<cluster>_<kind><n>``, for example ``spare_c07_nand2_1``
or ``spare_cfg_u_timebase_flop3``; the kinds are ``inv``, ``buf``,
``nand2_``, ``nor2_``, ``aoi22_``, ``oai22_``, ``ao22_``, ``xor2_`` and
``flop``. The tie cells of a cluster are ``spare_<cluster>_tiehi`` and
``spare_<cluster>_tielo``, on the nets ``spare_<cluster>_hi`` and
``spare_<cluster>_lo``. The partition's clusters are ``c00`` to ``c27``, row
by row from the south-west corner of its core, and the top's ``c000`` to
``c053`` and ``cfg_u_regs``, ``cfg_u_dist`` and ``cfg_u_timebase``. In
OpenROAD, ``get_cells spare_*`` lists them, with their masters and places in
the database. A spare that a change uses leaves its tie net, and its output
is connected to the logic; only the changed nets are routed again.

A change inside the partition uses the partition's own spares and changes
its metal in all eight copies at once, since the copies are one master. A
change at the top uses the top's spares and leaves the partition untouched.

Estimates and open items
========================

Two models stand behind most figures of the top, and the figures that rest on
them are estimates:

* The SRAM has a typical-only timing view. Both modes and both corners use it,
  with a derate of 0.90 early and 1.10 late on its cell delays, twice the
  cells' derate. Its power comes from the same model, so the SRAM rows of the
  power table, the top's static drop and sign-off's power figure are estimates
  too. The kit ships no layout of it, so the top's GDS has none either.
* The top's sign-off reads the partitions as their abstract and timing views.
  Flat timing (``make figures-flat-timing``) and the clock figures (``make
  figures-clocks``), both in ``rel18``, read the partitions' netlist
  and parasitics instead, and stand in where the abstract cannot see a path.

One miss stands on the layouts of ``rel18``. It is the top's three "tool:"
rows in the project's pending list. Every other target that sign-off or our
own checks judge is met.

.. list-table:: Misses (ps unless noted)
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - What stands in
   * - PHY ports at the top. The PHY pins touch the partition pins, so the nets
       have no wire, meet no buffer at the top and are timed from the ch_clk
       pin, since the top has no ch_clk register. Sign-off lists these as its
       three "tool:" rows.
     - 624 nets without parasitics, 616 ports without a buffer, hold −258.2 at
       SS, −189.0 at TT and −147.8 at FF on 592 PHY inputs
     - ``rel18``
     - Flat timing, which bridges the 624 nets at zero length and counts the
       budget from the partitions' registers. In ``rel18`` it meets hold
       through every partition port (+69.7 at SS, +25.6 at FF), hold at every
       functional end pin (+37.1 at SS on a scan link inside a tracker, +12.3
       at FF on a TSV output) and setup on every functional path (+27.3 at
       SS). The partition's own port buffer check (``rel18``). The top's
       layout check and the router's check for opens. The top's own hold apart
       from the PHY inputs (``make top-own-hold`` in ``rel18``) is +37.1 at SS
       and +12.4 at FF in ``func``, and +27.1 at SS and +12.4 at FF in
       ``shift``.

Other open points:

* The top's shift-mode sign-off reads partition views written in functional
  mode, so it does not see the shift paths between the top and the
  partitions. Flat timing stands in and meets them (section Scan).
* The views have the limits listed in section Limits of the views. The top's
  timing views carry no arc to
  ``cfg_clk_out``, and each timing view holds one corner and no port drivers.
  The GDS, the netlist, the parasitics and the resolved constraints stand in.
* Some of sign-off's layout checks are partial because of the kit. Its DRC ran
  on 36 of the partition's 72 windows and 198 of the top's 990 (``rel18``).
  Its LVS traces metal and vias to the cells' pins, because ASAP7 has no LVS
  deck, and takes the SRAMs as their LEF pins. The kit
  has no antenna rules, so no antenna check ran. The integrator's own DRC, LVS
  and antenna runs on the die are the full checks.
* Each level's final database is its spare stage, which follows the routed
  ECO stages (``10_eco`` in the partition, ``7_eco`` and, after the core_clk
  balance, ``9_mend`` at the top). The top's ECO buffers every data port of
  the top that meets logic directly.
* The bench checks neither counter saturation, nor TRK_CLEAR at its reset
  value of 8,192 tREFI, nor whether refused words reach the top's counters
  (*Kythnos-CSEQ testbench*, section What is not checked). At the top the
  bench catches 26 of 30 mutants and 18 of 20 control mutants (``rel18``).
  The survivors are ``u_sched3.wake`` inverted, a tracker's ``fifo_pop`` stuck
  at 0 in its push condition, a partition's ``scan_en`` stuck at 1 in its
  shift enable and a partition's TRR valid with its gate enable inverted, and
  among the control mutants the port gate held open and a constant bit
  inverted in the load of ``xp_wait`` at PDX in ``chan_bank_seq``. The last
  acts only at a tXP of 0, outside the legal range (same section).
* The partition's sign-off (``rel18``) passed its bench and mutant checks,
  with 29 of 30 mutants and 19 of 20 control mutants caught.
* The top's own logic is 36,409 synthesized cells (36,405 without buffers and
  ties, as sign-off counts them) against a first estimate of 18,000, inside the
  sign-off size limit of 54,000 (``rel18``).
* Release 1.0 holds two refresh deadlocks that a review found after the
  layouts were made (*Design review findings*, Review of the later changes).
  A column word that waits behind an older row word, a PDE or an ACT that the
  refresh holds, keeps its bank's refresh waiting and the PC stops
  refreshing. An ACT and a read sent to a bank inside its refresh window are
  enough. Release 1.1 carries the fix. Only a host of release 1.0 must keep
  to this rule: send no row command and column command to the same bank
  inside that bank's refresh idle span, and nothing but PDX after PDE, as the
  interface already requires.
* Two behaviours that a host sees have changed since the previous notes. A
  PDE at the head of the row queue now waits for every pending refresh
  (*Kythnos-CSEQ interface*, section Conflicts), and a new ``REF_INT`` takes
  effect at the next window start of PC 0 (*Kythnos-CSEQ design
  specification*, section Refresh).
