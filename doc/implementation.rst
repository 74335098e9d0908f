===============================
Kythnos-CSEQ implementation
===============================

The channel partition ``cseq_chan`` is synthesized once, laid out once and
placed eight times in the top. Its flow is a short row of layout stages, each a
plain OpenROAD Tcl script in ``flow/chan/`` that reads the database of the stage
before, adds one thing and saves a database and a DEF. The commands of the
installed tools, and which tool runs each step, are in ``tools/`` (see its
README). This document explains the stages, where their sizes and margins come
from, and what the top's flow can take from them.

Synthesis
=========

Both levels are synthesized from the RTL at the SS corner (0.63 V, 100 C) with
the LVT and RVT libraries mixed freely. SLVT is not used. The partition met its
clock at placement without it, so the SLVT share is 0% of the 32% allowed. The
Makefile writes the file lists (``build/synth/cseq_chan.f`` and
``cseq_top.f``) from ``rtl/common``, ``rtl/chan``, ``rtl/top`` and
``rtl/macro``, with packages first. The top is built with ``cseq_chan`` and
``fakeram7_256x32`` as black boxes, and the SRAM's Liberty is read after the
cells'.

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
   * - ``cseq_chan``
     - 23,628
     - 4,904
     - 3,313
     - 605 (2.6%)
   * - ``cseq_top`` (partitions as black boxes, 16 SRAMs)
     - 36,080 (36,056 without the macros)
     - 8,793
     - 10,615
     - 3,239 (9.0%)

These are the netlists of the routed runs ``chan_route4`` and ``top_route8``.
The partition is under the requirements' estimate of 27,000 cells, and routed
it places 26,386 (run ``cells1``), so ``QUEUE_DEPTH`` stays 8. The top's own
36,056 cells are twice its estimate of 18,000 and inside the 54,000 that the
size check allows. Routed, it places 52,460, of which 16,522 come from the back
end. The specification derives the planned counts from these figures
(*Kythnos-CSEQ design specification*, section *Sizes*).

Partition floorplan
===================

The core is sized from the synthesized netlist as it will be after the scan
swap, so that the scan netlist and the taps fill exactly 60% of it. The
settings are in ``flow/chan/settings.tcl``.

.. list-table:: Core size of the current netlist
   :header-rows: 1

   * - Step
     - Value
   * - Synthesized cell area
     - 3,297.3 um2
   * - Scan swap, 4,894 flops at 0.0729 um2 each (SDFHx1 over DFFHQNx1)
     - +356.8 um2, 3,654.1 um2 in all
   * - Taps per row (two end taps, one every 25 um), 0.108 um wide
     - 4, so 0.8% of each row
   * - Core area at 60% less the tap share
     - 3,654.1 / 0.592 = 6,171 um2
   * - Width at a height of twice the width, on 0.054 um sites
     - 55.566 um
   * - Height on 0.27 um rows
     - 111.240 um (406 rows)
   * - Die, with 0.54 um between core and die edge
     - 56.646 x 112.320 um

Taps are ``TAPCELL_ASAP7_75t_R`` at both ends of each row and every 25 um,
inside the kit's 30 um limit. The 0.54 um margin keeps every cell off the die
edge where the pins stand.

Pins
----

The pins are found by query and spread evenly along their edge on M5, which
runs across the edge. The south edge carries the 78 PHY pins in data-flow
order, west to east: ``phy_row``, ``phy_row_par``, ``ch_rst_n``, ``ch_clk``,
``phy_alert``, ``phy_ref_mark``, ``phy_col_par``, ``phy_col`` (0.70 um apart).
Every other port, 367 in all, is on the north edge (0.150 um apart, about three
M5 tracks). A port belongs to PC 0 or PC 1 by the digit after its family name
(``slot0``, ``act1_row``, ``rsv_gnt0_delay``) or by its bit of ``ref_tick``. PC 0
stands in the west half (``slot``, ``act``, ``trr``, ``rsv_req``, ``rsv_gnt``,
``ref_tick[0]``), the shared core_clk ports in the middle (``cfg_*``, ``evt_*``,
``pd_state``, ``core_rst_sync``, ``core_clk``, the scan ports) and PC 1 in the
east half in mirror order. A port that fits no group stops the floorplan with
an error, so a new port can't be placed by accident.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um, 5.4 um pitch) join them,
and M6 straps (0.288 um, 5.4 um pitch) carry the supply pins, on which the
top's M7 straps land. Signals route from M2 to M6.

Scan
====

Right after the floorplan every ``DFFHQNx1/2/3`` is rebuilt as the
``SDFHx1/2/3`` of its Vt under the same name, with ``SE`` on ``scan_en``. The
two flops of each reset synchronizer have an asynchronous reset, have no scan
twin, and stay off the chains. ASAP7's scan flop has only ``QN``, so each chain
inverts at every flop.

After the first global placement the flops are stitched into eight chains by
location. Each flop is sorted onto its clock tree, named by the first cell
before its clock pin that is no buffer (a root mux or a root gate). The
partition has five trees:

.. list-table::
   :header-rows: 1

   * - Tree
     - Domain
     - Scan flops
   * - ``u_clk_rst/u_core_mux`` (ungated core_clk)
     - core_clk
     - 287
   * - ``u_clk_rst/u_core_gate0``
     - core_clk
     - 1,629
   * - ``u_clk_rst/u_ch_mux`` (ungated ch_clk)
     - ch_clk
     - 161
   * - ``u_clk_rst/u_ch_gate``
     - ch_clk
     - 1,188
   * - ``u_clk_rst/u_core_gate1``
     - core_clk
     - 1,629

Each tree's flops are put in a snake order through stripes of eight rows, and
chain *k* takes the *k*-th eighth of every tree, in the order of the table. So
each chain covers one band of the core, changes tree four times and starts and
ends in core_clk, like the north-edge ports it sits between. A negative-level
``DLLx1`` on the clock of the flop before it sits at every change of tree (32
latches). No chain may end on a synchronizer's first stage, which we recognize
as a flop whose data cone holds exactly one flop of the other domain. Should
the last flop be one, an earlier flop of the same tree takes its place. The
port buffer that synthesis left on each ``scan_out`` takes the last flop in
place of its tie cell.

``scan_en`` drives every scan flop. Placement buffers it as a tree (six levels,
at most 47 loads a net), and a fanout limit of 16 on the port alone makes sure
of that before legalization, without touching the data nets.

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
chain that does not pass ``u_chan0`` to ``u_chan7`` in that order, each on its
chain *k*.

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
of each chain. Its last line starts with
``pass:`` or ``FAIL:``, and a failure names the chains at fault. Each target
then ties low the ``SI`` pin of the middle flop of chain 3 (``SCAN_SPOIL_CHAIN``)
in a copy of the netlist, and fails unless the check fails on chain 3 and
passes the other seven.

.. list-table:: Shift check on the placed netlists
   :header-rows: 1

   * - Chain
     - Partition
     - Top
   * - 0
     - 611, inverting
     - 5,986, non-inverting
   * - 1
     - 613, inverting
     - 6,003, inverting
   * - 2
     - 612, non-inverting
     - 5,994, non-inverting
   * - 3
     - 613, inverting
     - 6,003, inverting
   * - 4
     - 612, non-inverting
     - 5,994, non-inverting
   * - 5
     - 613, inverting
     - 6,003, inverting
   * - 6
     - 612, non-inverting
     - 5,994, non-inverting
   * - 7
     - 614, non-inverting
     - 6,011, inverting

Lengths are in flops and scan_clk cycles. The partition's 4,900 scan flops and
32 lockup latches are all on its chains. A top chain holds about 1,100 of the
top's 8,788 scan flops, then chain *k* of every partition, with 41 lockup
latches in all (32 inside the partitions, 9 at the top). The partition takes
5 s and the top 25 s (2,712 and 24,300 cycles, at most 3 threads), and the run
on the cut netlist as long again.

The simulation has no delays. It proves the connections, the polarity and the
number of cycles of every chain, but not the hold margin of the links between
clock trees, which is left to the shift-mode timing of sign-off.

Placement
=========

Global placement is timing driven with a target density of 0.70, at SS with
ideal clocks. The scan flops, the clock gates, the derates and the uncertainty
are all in. Detailed placement then legalizes the lockup latches and the
buffers.

.. list-table:: Placed partition at SS, ideal clocks
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization (cells and taps over the core)
     - 61.5%
   * - Setup WNS / TNS, functional mode
     - +138.6 ps / 0 ps
   * - Setup WNS / TNS, shift mode
     - +1,096.7 ps / 0 ps
   * - Hold WNS before the clock tree (repaired later)
     - -5.7 ps
   * - Worst path
     - ``u_seq1/ref_bank[2]`` to ``u_seq1/slot[0]``, 23 cells, in ``chan_bank_seq``

The target at this stage is a WNS no worse than -56 ps (5% of the period).
An earlier build limited the fanout of every net before legalization, which
buffered the data nets that placement had already sized and gave -54.6 ps.
Limiting only ``scan_en`` brought it to +65.6 ps on the same netlist.

Clock trees
===========

The tree builder works on the placed database with BUFx4, BUFx8 and BUFx12,
a BUFx12 at each root and a skew limit of 60 ps, which includes its own
reserve for routing. Clock wires are estimated on M5, because the platform's
default of 51 ohm/um is nearly three times what M5 and M6 have, and routed on
M4 to M6. The settings are in ``flow/chan/back_end.tcl``.

Before the tree, every input that still meets logic directly gets a BUFx2 at
its port, so that the top's driver sees one pin. ``ch_rst_n`` needed it most:
synthesis leaves it on the four flops of its two reset synchronizers.

ch_clk must reach the registers 350 ps after its pin, to match the PHY, and
the tree alone arrives about 100 ps early. We add BUFx4 cells between the port
and the root mux, one at a time, until the mean arrival at the registers (the
mean of early and late, as sign-off measures it) reaches the target on the
clock tree stage's estimates.
Four were needed. Padding at the root moves the whole tree together, so it
costs no skew. core_clk needs no padding, since the top's trunk is built to
whatever the partition measures. The constraints are then read again with the
tree in place, so that the port budgets count from the mean arrival, and setup
and hold are repaired at SS and FF with margins of 15 ps and 12 ps.

Routing
=======

Global routing uses M2 to M6 with the kit's capacity adjustment of 0.25. Setup
and hold are repaired again on the global routes, the fillers and decaps
(both Vt flavours) are placed, and the detailed router routes to M6. The
kit has no antenna rules, so the antenna check after each route finds nothing
by construction.

A last stage repairs hold on extracted parasitics. The estimates of the route
stage missed the spread between the gated branches of core_clk by up to
40 ps, so the stage extracts, removes the fillers, repairs hold with the same
12 ps margin, routes the new buffers incrementally and places the fillers
again. In the second run it added 316 buffers (0.6% of the area) and left no
router violations.

.. list-table:: Routed partition, run ``chan_route2`` (extracted, one corner and mode a session)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS, functional mode
     - +80.2 ps
     - +379.8 ps
   * - Hold WNS, functional mode
     - +39.8 ps
     - +14.4 ps
   * - Setup WNS, shift mode
     - +800.9 ps
     - +949.9 ps
   * - Hold WNS, shift mode
     - +39.2 ps
     - +14.4 ps
   * - Mean ch_clk arrival at the registers
     - 357.8 ps
     - 188.7 ps
   * - Mean core_clk arrival at the registers
     - 252.6 ps
     - 133.2 ps

Shift mode has to be timed in a session of its own. The constraints of two
modes read into one session add up, and the functional case analysis then
left no scan path timed.

ECO on the routed database
--------------------------

The partition's last stage (``flow/chan/eco.tcl``, ``10_eco``) is the ECO
stage that both levels share in form. It reads the routed database, removes
the fillers, extracts, and counts the misses by kind: pins over their slew,
load or fanout limits, and endpoints that miss setup or hold at either corner.
``test_mode`` and ``scan_en`` are constants in every mode, so repairs would
pass over their nets, while sign-off holds every pin on them to the kit's
limits; their case analysis is lifted for the count and the repair. Slew and
load are then repaired with a 20% margin, because sign-off extracts on its own
and read two pins of the top 7% over the limit where our extraction read them
under it. Setup and hold are repaired only where they miss, since on a layout
that meets setup the repair would size every cell again for area. The changed
nets are routed again incrementally, the misses are counted a second time on
a fresh extraction, and the stage fails if any kind grew. It then places the
fillers again and writes the database, the DEF and the SPEF. On the partition
of ``chan_route5`` it found no miss and changed nothing, so its DEF equals that
of the stage before.

Views and GDS
=============

Every view comes from the last stage's database. The top reads the partition
as a LEF and one Liberty view per corner, each written in a session that loads
one corner alone and the extracted parasitics, from the functional constraints
less their ``set_driving_cell`` lines. A driver of the slow library would be
counted into every arc, and a second corner in the session would give the fast
view the slow clock-to-output, which hides hold misses at the top.

The GDS is the routed DEF streamed with the kit's cell layouts by
``scripts/gds_merge.py`` in KLayout, which fails on any master without a
layout. ``make chan-handoff`` collects the integrator's set in
``build/handoff/cseq_chan``: GDS, LEF, Liberty at SS, TT and FF, the netlist
with and without supply pins, SPEF at SS and FF, the committed constraints of
both modes and copies with every reference pin and delay resolved, and the pin
order (``cseq_chan.pins.csv``: edge, position along it, pin, direction, layer
and centre).

Top back end
============

The top continues from its placed database (*Kythnos-CSEQ top floorplan*,
section Placement) through four more stages in ``flow/top/``, each saving a
database and a DEF: clock trees (``cts.tcl``), routing (``route.tcl``),
finishing (``finish.tcl``) and an ECO on the routed database (``eco.tcl``). A
make rule then merges the ECO's DEF into a GDS. From the clock trees on, every
stage loads the SS and FF views of the cells, the partition and the SRAM, and
both sets of constraints, as four scenes (``func_ss``, ``func_ff``,
``shift_ss`` and ``shift_ff``). Each repair then sees every check that sign-off
makes. The scenes are defined before the constraints are read, because the
port budgets look up their registers' arrival in them while they are read. The
settings are in ``flow/top/top.mk``.

Clock trees
-----------

The stage takes the SRAM clock pins off their nets first. Left on, the tree
builder puts them on a tree of their own and clocks them well before the
registers around them. It then moves every clock gate of the top (the four bus
gates, the four port gates, the register-file gate and the copy gate) beside
the core_clk root mux
and fixes them there while the trees are built, so that the tree each gate
serves is built entirely below it and stops with it in power-down. Left to the
placer and the tree builder, a gate sits among its registers, and the trunk out
to it keeps running. It then builds the trees of the functional clocks:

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
  away, so the stage takes it out again.
* ``scan_clk`` gets its own tree in shift mode, on its own net, from the west
  edge to both root muxes and every partition.
* The divider flop and its buffer, RVT kit cells of the RTL, are swapped for
  their LVT twins to take time off cfg_clk's source.

Each SRAM clock pin then joins the net that feeds the leaf buffer nearest to it
among those behind its own clock gate, so the SRAM sees the edge one buffer
ahead of its tracker's registers. That gives the 50 ps hold of every SRAM
input some room, and the SRAM's read path some time.

The trees alone bring core_clk to the top's registers at about 400 ps
(``top_route8``: 399.8 ps at SS), 195 ps short of the 595 ps that the TSV
drivers and the partitions' ports assume. The partition's own pin-to-register
latency is 254 ps (``chan_route4``, SS), and the tree brings each partition pin
to within its skew of the top's registers less that latency. A delay at the
root, between the core_clk mux and the tree, therefore moves the registers of
both levels together. It takes 595 - 400 = 195 ps, which is seven or eight LVT
``BUFx4`` at about 26 ps each at SS. The stage adds them one at a time until the
mean arrival over a sample of 200 core_clk registers is within half a buffer of
595 ps.

The divider and the lockup latches that leave cfg_clk's tree take core_clk
ahead of that delay, from a ``BUFx24`` of their own beside the mux and a small
tree to the east end, where they stand. cfg_clk therefore keeps its own 420 ps
target, and the 175 ps between the two targets is the specification's offset
between cfg_clk and core_clk. The cfg_clk registers are brought to 420 ps the
same way if the tree leaves them short.

In shift, the top's registers take scan_clk through the core mux, the root
delay and the core_clk tree, and each partition takes it at its own scan_clk
pin. The partitions' views give those pins no latency, so without help their
registers arrived up to 419 ps ahead of the top's (flat timing of
``top_signoff1``), and the lockup latch behind each partition, clocked from the
top's tree, closed after the partition's data had moved. The stage therefore
adds LVT ``BUFx4`` at each partition's scan_clk pin until the pin's arrival plus
the partition's core_clk pin-to-register latency (both clocks enter its tree at
its root mux) reaches the top's mean in shift.

``cfg_clk_out`` leaves the divider through one buffer and would reach its pin
about 200 ps before cfg_clk reaches the AXI registers. Because the AXI budgets
count from that pin, every AXI input would need that much hold delay. The stage
adds LVT buffers ahead of the port until its arrival is within half a buffer of
the registers' mean at SS.

The constraints are then read again with propagated clocks, so the port
budgets count from the trees. Setup is repaired with a 10 ps margin and hold
with 5 ps, both over all four scenes, with the HB delay cells freed for hold
alone. The rule against the kit's thinnest drives (``*xp*``) would bar them,
and they give the most delay for their area.

Routing and finishing
---------------------

Signals route on M2 to M7 and clock nets on M4 to M7, with the kit's capacity
adjustment of 0.25 on every layer. Global routing is followed by setup and
hold repair on its parasitics, legalization and a second global route, then
detailed routing. The routed layout is extracted and repaired again on the
extracted wires, routing where a repair changed anything. These rounds extract
exactly and keep 5 ps of hold margin, because a quicker extraction left hold
misses that the final one found. scan_en's case analysis is lifted for them:
it is a constant in both modes, so no repair would look at the slew of its
buffer tree, while sign-off holds it to the kit's limit. The kit's technology
LEF has no antenna rules, so the antenna checks after global and detailed
routing can only confirm that none is broken. Finishing fills the rows with the
kit's fillers of both Vts, connects their supplies, checks the routing, the
antennas and the wiring, and writes the SPEF and the netlist.

The GDS holds the kit's cell layouts and the partition's routed GDS. The kit
ships no layout of ``fakeram7_256x32``, so the SRAMs keep their LEF outline
and pins in the top's GDS.

ECO
---

The top's ECO stage (``eco.tcl``, ``7_eco``) does what the partition's does,
on the finished layout, and counts the PHY feed-throughs' hold apart (see Open
at the top). It also checks the routing, antennas and wiring again after the
incremental route and fails on any fault. Its DEF, SPEF and netlist are the
top's final ones: the GDS, the views and sign-off read them.

Results
-------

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
     - DRC and LVS pass
   * - Cells, cell area (without taps and fillers)
     - 56,884 cells, 7,645.0 um2
     -
   * - Hold buffers
     - 6,281 cells, 436.4 um2, 5.72% of the standard-cell area (limit 10%)
     - 7.48% by ``make figures-hold-area``, which counts every HB cell,
       those of setup and load repair too

Our timer's worst hold is ``cfg_clk_out`` in shift, whose path runs through the
divided clock. With both corners in one session the divided clock takes the
slow corner's latency up to its divider at FF too, so the path looks worse
than it is. Sign-off times one corner at a time and finds it met by 40.5 ps.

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
     - a little ahead
     - -22.4 to 132.1 ps
   * - ``cfg_clk_out`` against the AXI registers
     - within 30 ps
     - -9.6 ps

The clock check reads the ECO's DEF and SPEF with the partition's SS
pin-to-register latency from its routed reports (252.3 ps). The figures rest on
the partition's abstract and the SRAM's typical view, so they are estimates.
The run record *Top closure: chains, gates at the root, root delay* gives the
runs that led here.

Clock check
-----------

``scripts/top/check_clocks.tcl`` holds the trees to the targets that sign-off
does not measure: the insertion of core_clk and cfg_clk at the top's own
registers within 30 ps of 595 and 420 ps, at most 80 ps of skew in each, the
partitions' registers (pin arrival plus their own latency) within 100 ps of
the top's mean, every SRAM clock pin ahead of its tracker's registers by at
most 60 ps, and ``cfg_clk_out`` within 30 ps of the AXI registers. The divider
flop is a source of cfg_clk and is left out of core_clk. The same make target
then runs the check on the placed layout, which has no tree, and requires it to
fail on the insertion of core_clk:

.. code-block:: console

   $ make top-clock-check TOP_CLOCK_CHECK_DEF=build/cseq_top/3_5_place_dp.def TOP_CLOCK_CHECK_SPEF=
   FAIL core_clk insertion 17832.5 ps over 8698 registers, target 595 within 30 ps

Open at the top
---------------

* The PHY feed-throughs. Each PHY port touches its partition pin on the south
  edge, so the 624 nets have no wire and no parasitics, the 616 data and reset
  ports have no buffer, and their hold is checked against the partition's
  registers about 355 ps behind its ch_clk pin while the budget counts from
  ch_clk at the port. Sign-off fails all three as "tool:" rows. Flat timing
  bridges those nets at zero length and meets them.
* core_clk skew. With every gate at the root the gated trees hang off long
  trunks, and the tree builder brought them in about 130 ps after the
  registers on the free clock. The leaf balance after the root delay closes
  most of that on placement estimates, but the extracted layout still spreads
  the top's registers over 106 ps, against 80. The next step is the same
  balance on extracted parasitics in the ECO stage, with the lockup latches
  at the partition boundaries left out of the balanced sinks.
* SRAM clock pins. The level walk keeps the best of the levels it tries, but
  three pins ended more than 80 ps ahead of their trackers' registers on the
  extracted layout.

.. list-table:: Make targets of the top's back end
   :header-rows: 1

   * - Target
     - Result
   * - ``top-cts``
     - ``build/cseq_top/4_cts.odb`` and ``.def``, with
       ``reports/4_cts_timing.rpt``
   * - ``top-route``
     - ``5_1_global_route``, ``5_2_detail_route`` and ``5_route`` (odb, def),
       with the congestion and router reports
   * - ``top-finish``
     - ``6_final.odb``, ``.def``, ``.v`` and ``.spef``, with
       ``reports/6_final_timing.rpt``
   * - ``top-eco``
     - ``7_eco.odb``, ``.def``, ``.v`` and ``.spef``, the top's final
       database, with ``reports/7_eco_timing.rpt``
   * - ``top-gds``
     - ``build/cseq_top/cseq_top.gds``
   * - ``top-clock-check``
     - the clock check and its run on the placed layout
   * - ``top-signoff-config``
     - ``signoff/cseq_top.toml``, judging the ECO's DEF and the GDS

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
     - stages 1 and 2 (floorplan, power grid)
   * - ``chan-place``
     - stages 3 to 6 (scan swap, global placement, scan stitch, detailed
       placement)
   * - ``chan-timing``
     - ``build/cseq_chan/reports/timing_func.rpt`` and ``timing_shift.rpt``
   * - ``build/cseq_chan/7_cts.odb``, ``8_route.odb``, ``9_post_route.odb``
     - the back-end stages (clock trees, routing, hold on extracted wires)
   * - ``chan-report``
     - ``build/cseq_chan/reports/final_<mode>_<corner>.rpt`` and
       ``clock_latency.txt``, with the SPEF, netlists and resolved
       constraints in ``build/cseq_chan/views``
   * - ``chan-abstract``
     - ``build/cseq_chan/abstract/cseq_chan.lef``, ``cseq_chan_SS.lib``,
       ``cseq_chan_TT.lib``, ``cseq_chan_FF.lib``
   * - ``chan-gds``
     - ``build/cseq_chan/cseq_chan.gds``
   * - ``chan-handoff``
     - ``build/handoff/cseq_chan``, the integrator's set
   * - ``chan-ci``
     - the four CI pieces below
   * - ``doc/images/cseq_chan_placed.png``, ``cseq_chan_routed.png``
     - the pictures of the placed and the routed partition
   * - ``scan-sim-chan``, ``scan-sim-top``
     - ``build/scan/cseq_chan/scan_shift.rpt`` and ``cseq_top/scan_shift.rpt``,
       the shift check of each level's final netlist
   * - ``scan-sim-placed``
     - the shift check of both levels on the placed layouts

The top's make include (``flow/top/top.mk``) may use these variables, which the
Makefile sets before it includes it:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``PLATFORM_DIR``, ``TECH_LEF``, ``CELL_LEFS``
     - kit folder, technology LEF, cell LEFs of the Vts in ``VT``
   * - ``LIBS_SS``, ``LIBS_FF``, ``LIBS_TT``
     - cell Liberty files of each corner
   * - ``SRAM_LEF``, ``SRAM_LIB``
     - ``fakeram7_256x32`` views
   * - ``DONT_USE``, ``THREADS``
     - cells barred from synthesis and repair, threads of a run
   * - ``CHAN_NETLIST``, ``TOP_NETLIST``
     - synthesized netlists
   * - ``CHAN_PLACED``, ``CHAN_DEF``
     - placed partition, database and DEF
   * - ``CHAN_LEF``, ``CHAN_LIB_SS``, ``CHAN_LIB_FF``
     - partition abstract
   * - ``stamp``
     - recipe that writes a content stamp of its prerequisites

A stage depends on a stamp file that holds the SHA-256 of its inputs (the
previous database, its scripts, the constraints) and its settings. The stamp
is rewritten only when that content changes, so a stage reruns on new content
and never on a new date alone. For example, a comment edited in the RTL gives
the same netlist and floorplan database, and the power grid and scan swap are
then not rerun.

Checks in CI
============

``make chan-ci`` runs four pieces, each failing on failure. From a clean build
directory the flow and the first three take 42 s at 8 threads, and the early
sign-off run 2.6 minutes.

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
     - ``signoff run signoff/cseq_chan.toml --early`` on the placed DEF is not
       PARTIAL.
   * - ``chan-layout-check``
     - ``scripts/check_chan_layout.tcl`` finds the placed DEF off its targets:
       utilization 60% within 3 points, a height of twice the width, a cell in
       the keep-out between core and die edge, a pin on the wrong edge or half
       or off M5, a supply wire above M6 or a supply pin off M6, fewer or more
       than eight chains, a scan flop off the chains, unbalanced chains, a mean
       step between chained flops over 10 um, a change of clock tree without a
       lockup on the clock it leaves (or a lockup without one), or a chain that
       ends on a synchronizer's first stage.

Each was seen to fail. The flow checks failed on ``ch_rst_n``, which had no
input delay in either mode, before the constraints gave it one. The layout check
fails on the global placement's DEF, which has no chains yet:

.. code-block:: console

   $ make chan-layout-check CHAN_CHECK_DEF=build/cseq_chan/4_global_place.def
   FAIL scan flops on the chains: 0 of 4894, chains of 0 0 0 0 0 0 0 0
   FAIL chains ordered by location: mean step 1000000000.00 um, at most 10
   FAIL chain structure: 8 faults {chain 0 does not reach scan_out[0]} ...

The equivalence job, run once without ``scan_en`` held at 0, ended
NOT-EQUIVALENT (exit 1), as it should. The early sign-off run failed on the
port budgets until the partition's configuration gave every port its budget,
driver and load.

Port drivers and loads
======================

Every data input is driven by a ``BUFx2_ASAP7_75t_R``, the clock ports by a
``BUFx4_ASAP7_75t_R``, and every output sees 5 fF, at both levels. The partition
ports face a register or a repeater of the top within a few tens of microns, and
5 fF covers that wire on M4 to M6 (about 0.18 fF/um) and one buffer input.

What is not done yet
====================

* The top is timed in shift mode against views of the partition written in
  functional mode, so sign-off at the top does not see the paths between the
  partitions and the top in shift. Flat timing does, and finds hold misses on
  the D pins of scan flops that take SI while shifting (see the pending list).
* At the top, the PHY ports touch the partitions' pins. Sign-off there reads
  the partitions as abstracts and counts the PHY budget from the port, so it
  finds no wire, no buffer and a hold miss on every PHY input. Flat timing
  counts the budget from the partitions' registers and meets hold.
* core_clk reaches the top's registers at about 400 ps, short of its 595 ps
  target; padding the root broke setup on the functional scan_in paths.
* Two pins on test_mode's buffer chain at the top are over the slew limit.
