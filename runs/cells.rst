=================================
Placed cells by kind and by unit
=================================

The specification's first estimate puts the partition at 27,000 cells and the
top at 18,000 cells of its own, about 234,000 placed cells in all. The top
synthesized to twice its estimate, so we counted what was actually placed at
both levels and where it comes from.

Run ``cells1`` is ``make figures-cells`` at commit f5ee378. It reads the routed
partition of ``chan_route4`` (``build/cseq_chan/9_post_route.def``) and the
routed top of ``top_route8`` (``build/cseq_top/6_final.def``) without changing
them, together with the synthesized netlists they were built from and the
partition's abstract. Each level takes a few seconds.

How cells are sorted
====================

A cell whose name is in the synthesized netlist is logic from synthesis, even
where the flow resized it or rebuilt it as its scan twin. Every other cell gets
its kind from the name that the flow gave it (``port_buffer_*``, ``hold*``,
``clkbuf_*``, ``scan_lockup_*``, ``rebuffer*`` and so on) and from what it
drives. Repair buffers that drive a clock net count as clock-tree cells, and
those in scan_en's tree count as scan cells. Taps, end cells, fillers, decaps
and macros are counted apart and are not placed cells, as the run table counts
them. A cell that fits no kind fails the count.

The top's units come from the RTL's instance names. Registers, SRAMs and the
wrappers' cells carry their unit in their names, but synthesis names the
combinational cells only by number. Such a cell is given to the unit whose
registers it feeds, through any gates and buffers, and where that is none or
several modules, to the unit that feeds it. The repair, hold and port buffers
on a unit's paths are counted with it, and clock-tree and scan cells are left
out of the units.

Cells by kind
=============

.. list-table:: Placed cells of ``cseq_chan`` (``chan_route4``) and ``cseq_top`` (``top_route8``), run ``cells1``
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - Logic from synthesis
     - 23,567
     - 35,938
   * - Port buffers
     - 217
     - 0
   * - Repair buffers (setup, slew, load)
     - 1,059
     - 11,026
   * - Gates remapped or cloned by repair
     - 2
     - 329
   * - Clock-tree buffers, inverters and clones
     - 288
     - 422
   * - Hold buffers
     - 1,019
     - 3,631
   * - Lockup latches and scan_en buffers
     - 232 (32 and 200)
     - 1,112 (72 and 1,040)
   * - Tie cells split per load
     - 2
     - 2
   * - **Placed cells**
     - **26,386** (3,939.6 um2)
     - **52,460** (7,288.8 um2)
   * - Tap and end cells, apart
     - 1,277
     - 14,706
   * - Fillers and decaps, apart
     - 26,388
     - 616,708
   * - Macros, apart
     - none
     - 16 SRAMs, 8 partitions

Synthesis gave 23,628 cells for the partition and 36,056 standard cells for
the top (36,080 instances with the 24 macros). The flow took 61 and 118 of them
out again (idle ties, buffers, cells that repair remapped), so the logic rows
above are what is left.

.. code-block:: text

   estimate: 26386 placed cells are 97.7% of the estimate of 27000, 23567 from synthesis 87.3%
   estimate: 52460 placed cells are 291.4% of the estimate of 18000, 35938 from synthesis 199.7%

Whole block
===========

.. list-table:: Eight partitions and the top, run ``cells1``
   :header-rows: 1

   * - Count
     - Cells
     - Share of the estimate of 234,000
   * - Placed cells (8 x 26,386 + 52,460)
     - 263,548
     - 112.6%
   * - Logic from synthesis alone (8 x 23,567 + 35,938)
     - 224,474
     - 95.9%
   * - Back end's cells (8 x 2,819 + 16,522)
     - 39,074
     - 16.7%

The tap and end cells add 24,922 more (8 x 1,277 + 14,706).

The partitions meet their estimate. Each is 614 cells under 27,000, so the
queue depth of 8 stays, as the queue-depth record asked (*Queue depth against
partition size*). The top alone is 34,460 cells over its estimate, and the
partitions give back 4,912 of that.

Units
=====

.. list-table:: The top's cells by unit, run ``cells1``
   :header-rows: 1

   * - Unit
     - Copies
     - Sequential
     - Logic
     - Repair
     - Hold
     - Other
     - Total
     - Per copy
   * - ``top_rsv_sched``
     - 4
     - 2,144
     - 13,192
     - 1,355
     - 610
     - 274
     - 15,431
     - 3,857
   * - ``top_act_track``
     - 16
     - 3,280
     - 12,807
     - 2,498
     - 1,261
     - 13
     - 16,579
     - 1,036
   * - ``top_cfg_regs``
     - 1
     - 1,346
     - 5,256
     - 2,423
     - 191
     - 35
     - 7,905
     - 7,905
   * - ``top_slot_out``
     - 1
     - 796
     - 1,837
     - 2,171
     - 1,139
     - 0
     - 5,147
     - 5,147
   * - ``top_cfg_dist``
     - 1
     - 1,020
     - 1,947
     - 1,687
     - 72
     - 7
     - 3,713
     - 3,713
   * - ``top_axi_slave``
     - 1
     - 156
     - 404
     - 289
     - 339
     - 0
     - 1,032
     - 1,032
   * - ``top_clk_rst``
     - 1
     - 22
     - 170
     - 153
     - 4
     - 2
     - 329
     - 329
   * - ``top_ref_timebase``
     - 1
     - 49
     - 257
     - 47
     - 4
     - 0
     - 308
     - 308
   * - Ports and partitions only
     -
     - 0
     - 0
     - 170
     - 2
     - 0
     - 172
     -
   * - Several units
     -
     - 0
     - 68
     - 233
     - 9
     - 0
     - 310
     -

Logic and sequential columns are cells from synthesis, the sequential ones
including clock gates. Other is remapped gates and ties. The 1,534 clock-tree
and scan cells are outside the table, so its total is 50,926 of the 52,460.

Three units make up 87% of the top's logic. Each scheduler lets every one of
its four PCs search 29 wheel entries in the same cycle, against both the
earliest issue time and the spacing after the last read, because the grant must
stay a one-cycle loop. That is 232 comparators, four prefix searches and a
51-entry wheel per bus, about 3,300 cells each. The trackers are small (about
800 cells each, with 205 flops, most of them in the four-entry input FIFO and
the read-modify-write pipeline), but there are 16 of them. The register file
holds 40 saturating 16-bit event counters, five per channel, and the read
multiplexer over the registers.

The back end adds 16,522 cells at the top against 2,819 in the partition. Most
of them are repair buffers, and 10,788 of those were placed by the
timing-driven global placement (none in ``3_2_scan.def``, 10,788 in
``3_3_place_gp.def``), whose log reads:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 997.34 (+18.39%)

The unit table shows where they went. Most serve the units whose paths
cross the 549 um wide top: the register file (event counts from all eight
partitions), the configuration copies (to all eight), the trackers and the
slot registers (fed from the partitions across the SRAM band). The partition's
own timing-driven placement added 1,340 (its log reads +2.84% of area).

.. list-table:: The partition's cells by unit, run ``cells1``
   :header-rows: 1

   * - Unit
     - Copies
     - Logic
     - Total
     - Per copy
   * - ``chan_bank_seq``
     - 2
     - 14,473
     - 15,441
     - 7,720
   * - ``chan_cmd_queue``
     - 4
     - 3,999
     - 4,380
     - 1,095
   * - ``chan_rsv_client``
     - 2
     - 3,092
     - 3,307
     - 1,653
   * - ``chan_pd_ctrl``
     - 1
     - 993
     - 1,266
     - 1,266
   * - ``chan_phy_in``
     - 1
     - 493
     - 902
     - 902
   * - ``chan_clk_rst``
     - 1
     - 16
     - 19
     - 19
   * - Several units
     -
     - 501
     - 551
     -

The two bank sequencers hold 61% of the partition's logic (16 banks' open rows
and timers each, and the order check between the queues). The decoders have no
registers of their own, so their gates are counted with the queues that they
write.

Checks
======

The count was seen to fail on a copy of the partition's layout with one extra
buffer, ``spare_buffer``, of a name that the flow never gives:

.. code-block:: text

   FAIL partition: every placed cell has a kind (1 of unknown kind: spare_buffer (BUFx2_ASAP7_75t_R))
   pass cells.tcl fails the spoiled layout on its planted cell

On the real layouts every cell has a kind, every clock net is driven by a
clock-tree cell, logic, a macro or a port, and every logic cell falls in
exactly one unit row.

The unit split rests on connectivity. As a check outside the make target, we
synthesized three units alone with the project's synthesis script and a
constraint file holding only their clocks. The figures agree within 2%.

.. list-table:: One copy synthesized alone against its share of the top
   :header-rows: 1

   * - Unit
     - Alone
     - Share of the top's logic, per copy
   * - ``top_rsv_sched``
     - 3,315
     - 3,298
   * - ``top_act_track``
     - 792 and one SRAM
     - 800
   * - ``top_cfg_regs``
     - 5,313
     - 5,256

Not checked: the split of the 310 cells shared by several units, and whether
the top's repair buffers are all needed. The top meets setup at sign-off with
+54.6 ps, so a leaner placement setting might save some of them, but no such
run was made.

The hold-area figure (``make figures-hold-area``) counts every HB delay cell as
a hold buffer. At the top, 1,422 buffers that repair made for setup and load
are HB1 cells (1,407 of the placement's buffers, resized from the clock-tree
stage on, and 15 added by the routed repair), so that figure (4.33%) is about
1.1 points above the hold buffers that hold repair made (3,631 cells, 3.19%).
Both are well under the 10% limit.

Final layouts: run cells2
=========================

Run ``cells2`` is ``make figures-cells`` at commit ac829da on the final routed
layouts, ``10_eco`` of ``chan_route6`` and ``7_eco`` of ``top_route10``. The
count first failed on the top with 254 cells of unknown kind: the root, leaf
and scan_clk delay buffers and the early-edge buffer that the clock-tree stage
now adds, and the port buffers of the ECO stage. Their names were added to the
script's list, and the count then passes with every cell sorted.

.. list-table:: Placed cells, ``cells1`` against ``cells2``
   :header-rows: 1

   * - Kind
     - Partition, cells1
     - Partition, cells2
     - Top, cells1
     - Top, cells2
   * - Logic from synthesis
     - 23,567
     - 23,303
     - 35,938
     - 35,862
   * - Port buffers
     - 217
     - 216
     - 0
     - 2
   * - Repair buffers and remapped gates
     - 1,061
     - 1,141
     - 11,355
     - 12,572
   * - Clock-tree cells
     - 288
     - 255
     - 422
     - 904
   * - Hold buffers
     - 1,019
     - 948
     - 3,631
     - 6,312
   * - Lockup latches and scan_en buffers
     - 232
     - 246
     - 1,112
     - 1,230
   * - Placed cells
     - 26,386
     - 26,111
     - 52,460
     - 56,884

The whole block now places 265,772 cells, 13.6% over the first estimate of
234,000, and 222,286 without the back end's cells (95.0%). The top's clock
cells doubled with the root delay, the leaf balance and the early edge, and its
hold buffers grew by 2,681. The hold buffers by source of ``idle_power2``
(*Kythnos-CSEQ implementation*, section Hold budget at FF) put the scan links
between trees first at the top. No breakdown by source was made for
``cells1``, so the growth is not split by source.
