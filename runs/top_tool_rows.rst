===================================
The top's 'tool:' rows in sign-off
===================================

The sign-off command times the top with each partition copy as its abstract:
a LEF outline with pins and a Liberty view whose arcs start at the partition's
ports. Three items of ``top_signoff1`` fail only on the PHY side of the
partitions, and stand in the pending list as faults of that view:

.. list-table::
   :header-rows: 1

   * - Pending key
     - What the command reports
   * - ``cseq_top:parasitics:*``
     - 624 of 55,805 loaded nets have no parasitics, at SS, TT and FF
   * - ``cseq_top:electrical:port_buffers``
     - 616 ports meet logic with no buffer or pad between
   * - ``cseq_top:slack:hold/func/*``
     - 592 endpoints miss hold, -255.6 ps at SS and -149.1 ps at FF, all from
       a PHY input into its partition's pin

Below, each row is set against what the project's own checks measure on the
same layout, so that the rows can be seen to hide nothing else.

Parasitics and port buffers
===========================

The command lists its nets without parasitics in its timing table
(``unannotated`` rows of ``timing/func/SS/sta.tsv``). They are the same 624
nets that the flat check finds abutted, with each top port overlapping its
partition pin on M5 in the DEF and in the merged GDS (run record *Flat timing
across the hierarchy: flat_timing1*, Abutted PHY nets). The two lists were
compared by net name, and neither holds a net that the other lacks. Such a net
has no wire at the top, so there is nothing to extract.

The 616 ports of the second row are these 624 less the eight ``ch_clk``
clock ports. Each one meets a buffer right behind the partition's pin
(``u_chan0/port_buffer_phy_col_23_1638`` in the path below), which the
partition's own sign-off sees. Its ``port_buffers`` item in ``chan_route4``
passes with 0 ports without a buffer.

PHY hold: where the budget counts from
======================================

The PHY input budget is 400 ps of input delay against ch_clk, counted from the
mean clock arrival at the registers behind the port, as the specification's
port rule has it. Those registers sit inside the partition. The command's
view of the top has no ch_clk register at all, so the mean arrival falls back
to the clock at the port itself, and the budget counts from 0 ps. The
partition's abstract then adds its whole internal clock insertion to the
library hold time of its pin. For ``phy0_col[23]`` at SS, from
``timing/func/SS/hold.rpt`` of ``top_signoff1``:

.. code-block:: text

   Startpoint: phy0_col[23] (input port clocked by ch_clk0)
   Endpoint: u_chan0 (rising edge-triggered flip-flop clocked by ch_clk0)
                                 0.0000    0.0000   clock ch_clk0 (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 v input external delay
        1    0.4264    0.0101    0.0013    0.0013 v phy0_col[23] (in)
                       0.0101    0.0000    0.0013 v u_chan0/phy_col[23] (cseq_chan)
                                           0.0013   data arrival time
        1    0.6093    0.0133    0.0013    0.0013 ^ ch_clk0 (in)
                       0.0133    0.0000    0.0013 ^ u_chan0/ch_clk (cseq_chan)
                                 0.0080    0.0093   clock uncertainty
                                 0.2476    0.2569   library hold time
                                          -0.2556   slack (VIOLATED)

The flat check times the same port into the register itself. The budget now
counts from ch_clk0's mean arrival at the partition's registers, 337.3 ps,
taken at the register nearest that mean (``flat/func_SS.rpt`` of
``flat_timing1``, clock tree lines left out):

.. code-block:: text

   Startpoint: phy0_col[23] (input port clocked by ch_clk0)
   Endpoint: u_chan0/u_phy_in/col_word[23]$_DFF_P_
            30.8    0.6  337.3 ^ u_chan0/u_col_queue0/storage[214]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                    0.0  337.3 ^ input external delay
      0.4    9.8    1.5  338.8 ^ phy0_col[23] (in)
      3.1   29.0   30.2  369.0 ^ u_chan0/port_buffer_phy_col_23_1638/Y (BUFx2_ASAP7_75t_R)
      0.5   13.0   29.8  465.6 ^ u_chan0/hold1914/Y (BUFx4_ASAP7_75t_R)
            13.0    0.0  465.6 ^ u_chan0/u_phy_in/col_word[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            30.2    0.8  387.1 ^ u_chan0/u_phy_in/col_word[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    8.0  395.1   clock uncertainty
                  -11.5  383.7   library hold time
                         81.9   slack (MET)

Both describe the same port buffer, hold buffers and capture register, which
the abstract folds into its hold time. They differ by the edge that the budget
counts from:

.. list-table::
   :header-rows: 1

   * - ``phy0_col[23]`` into ``u_chan0``
     - SS
     - FF
   * - Sign-off, budget from the port (``top_signoff1``)
     - -255.6 ps
     - -149.1 ps
   * - Flat, budget from the partition's registers (``flat_timing1``)
     - +81.9 ps
     - +29.0 ps
   * - Difference
     - 337.5 ps
     - 178.1 ps
   * - ch_clk0 mean arrival at the partition's registers (``flat_timing1``)
     - 337.3 ps
     - 178.1 ps

At SS 0.2 ps is left between the abstract's hold time and the flat path. In
flat timing no hold path through a copy's ports is worse than +81.9 ps at SS
and +29.0 ps at FF, so every PHY input that misses in the command meets hold
when its budget counts from its registers.

The top's own hold
==================

``make top-own-hold`` reads the command's timing table and hold report of a
sign-off output folder and gives the worst hold of every end that does not
start at a PHY input. A PHY input is an input port whose loads are all macro
pins with no buffer between. Here they are the 592 PHY data inputs and the
eight ``ch_clk`` and eight ``ch_rst_n`` ports, 608 in all. On
``top_signoff1``:

.. code-block:: text

   mode   corner  all ends    PHY       PHY   PHY       own    own  own worst path
                     worst  ports     worst  fail     worst   fail
   func   SS        -255.6    608    -255.6   592      40.7      0  u_regs/event_last[52]$_DFF_P_/QN -> u_slot_out/g_slot[8].slot[37]$_DFF_P_/SI (hold)
   func   FF        -149.1    608    -149.1   592      12.5      0  u_sched2/queue_space[47]$_DFFE_PP_/QN -> u_sched2/queue_space[40]$_DFFE_PP_/SI (hold)
   shift  SS          40.7    608         -     0      40.7      0  u_regs/event_last[52]$_DFF_P_/QN -> u_slot_out/g_slot[8].slot[37]$_DFF_P_/SI (hold)
   shift  FF          12.5    608         -     0      12.5      0  u_sched2/queue_space[47]$_DFFE_PP_/QN -> u_sched2/queue_space[40]$_DFFE_PP_/SI (hold)
   OWN HOLD PASS

Every hold miss of the command starts at a PHY input. The top's own ends meet
hold by 40.7 ps at SS and 12.5 ps at FF in both modes, so the hold row hides
no other miss. The script fails when a report is missing or a row of the table
cannot be read. A copy of the table with one row cut short was seen to fail
(``unparsed slack row``), and ``make top-own-hold`` repeats that run before
reading the real folder.

One gap is not covered by these rows. In shift the command cannot time the
scan links between the partitions and the top, because the partition's
abstract has no scan_clk arcs. Flat timing times them and finds hold misses
of up to -319.2 ps at the top's lockup latches (run record *Flat timing across
the hierarchy: flat_timing1*, Shift mode).

Tried again with version 1.6d
=============================

The sign-off command's version 1.6d came with a note to try every "tool:" row
again. Run ``release1_bars`` judged the release's layout with it (the routed
DEFs of ``release1``, equal byte for byte), and the three items fail as
before, with the same counts (excerpt of its log, the net lists shortened):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 624 of 60207 loaded nets have no or partial parasitics (unrouted or open?): ch_clk0, ch_clk1, ... and 619 more
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 616 ports meet logic with no buffer or pad between: ch_rst_n0, ch_rst_n1, ... and 611 more
   FAIL  slack        39 of 42 items passed
           fail hold/func/SS: -0.26222 ns (at least 0), phy0_col[2] to u_chan0/phy_col[2]; 592 of 20089 endpoints miss
           fail hold/func/TT: -0.19028 ns (at least 0), phy0_col[2] to u_chan0/phy_col[2]; 592 of 20089 endpoints miss
           fail hold/func/FF: -0.14632 ns (at least 0), phy0_col[2] to u_chan0/phy_col[2]; 592 of 20089 endpoints miss

The figures equal those of ``release1`` to the picosecond at SS and FF. The
command still times the partitions by their abstracts, finds no wire on the
abutted nets and no top buffer at the PHY ports, and counts the PHY budget
from the port, so the rows stand with their reasons unchanged. The same three
items, and no other item of those checks, failed on the two layouts of the
refresh fix (run record *Refresh fix laid out: fix_signoff1, fix_signoff2*).