==============================================
Flat timing across the hierarchy: flat_timing1
==============================================

``make figures-flat-timing`` times the top's netlist with all eight copies of
the partition inside it, at SS and FF in both modes. Run ``flat_timing1`` read
the netlists and SPEF of the sign-off runs ``chan_route4`` and
``top_signoff1`` (``build/signoff/``), the top's DEF from ``top_signoff1``,
the top's merged GDS and the partition's LEF. The last three are the files that
``top_signoff1`` read, as the input hashes in its report show. The scripts are
those of commit ``8379805``, run at four threads.

Before this run the check failed with six misses, in two groups:

.. code-block:: text

   func   SS           54.0         0.0      40.7        0.0           76
   shift  SS          713.3         0.0    -364.5  -145790.5           75
     func SS: 76 loaded nets without parasitics
     shift SS: hold slack -364.5 ps, u_chan0/u_seq0/act_row[1]$_SDFF_PP0_/QN to u_track0/act_in_row[1]$_DFF_P_/D
   FLAT TIMING FAIL: 6 misses

Abutted PHY nets
================

The PHY abuts each partition's south edge, so the top has no wire on the 78
nets of each copy there (the PHY words and parities, ``phy_alert``,
``phy_ref_mark``, ``ch_clk`` and ``ch_rst_n``). The partition's SPEF holds
the wire from its pin to its port buffer, but nothing joins that wire to the
top port, so the timer keeps the net only partly annotated. Its annotation
report counts such nets for the copy read last only, which is why the check
saw 76 nets of ``u_chan7`` (75 in shift, where ``ch_clk`` is held) while all
624 were in that state. Reading the copies in reverse order moved the 76 to
``u_chan0``.

The check now finds these nets in the layout. A new step reads the top's DEF
with the partition's LEF and lists every pin on a copy's south edge, and every
net that joins a top port straight to a partition pin. Each pair must be one
port and one pin whose shapes overlap or share an edge on the same layer. The
same pairs are then looked up in the merged GDS, where the partition pin must
also sit where the DEF puts it. All 624 overlap on M5 in both views, and no
other net joins a top port straight to a partition pin:

.. code-block:: text

   pin  phy0_row[0]  phy0_row[0]  u_chan0/phy_row[0]  input  south  M5:7.392,0.000,7.416,0.084  M5:7.392,0.000,7.416,0.084  overlap
     DEF and LEF: 624 overlap
     merged GDS:  624 overlap

For each net that touches in both views, a bridge file gives the timer the
whole net: the partition's own section of its SPEF, with the partition's port
node taken as the top port. The top segment therefore has zero length and the
partition's wire to its port buffer is kept. Coupling to the partition's other
nets is grounded, as the timer does for every SPEF here. The session then looks
for every abutted net by name in the bridge file, and any that is missing is
named and failed, whatever the annotation report says. The wire adds 0.1 ps
at the PHY port registers (port hold of each copy at SS, 82.0 to 81.9 ps), and
the clock check's four misses for nets without parasitics are gone.

Shift mode
==========

In shift the tester holds ``scan_en`` and ``test_mode`` at 1, so every scan
flop stores SI and its D pin cannot change what it stores. The check now finds
the role of each end pin from the library. It reads the next-state function of
each sequential cell in the Liberty files and evaluates it with the constants
that the mode's case analysis puts on the cell's other pins. ``SDFHx1`` stores
``!((!D * !SE) + (!D * !SI) + (SE * !SI))``, which with ``SE=1`` ignores D, so
D is set apart and SI is judged. A clock gate stores its enable or its test
pin, so with ``SE=1`` its enable is set apart. Functional output ports are set
apart as well, since the tester samples only ``scan_out``, and so are the SRAM
inputs, because no judged end pin reads an SRAM. Scan links, lockup latches,
the reset synchronizers and the divider flop, resets and the scan ports stay
judged. The report lists every cell pin with its role, its constants and its
worst path, for example at SS:

.. code-block:: text

   SS     hold  ignored    apart  SDFHx1_ASAP7_75t_R/D               SE=1       47522  1047   -364.5
   SS     hold  latch_data judged DLLx1_ASAP7_75t_L/D                -            175    25   -319.2
   SS     hold  port       apart  port                               -            838     8   -296.6
   SS     hold  ignored    apart  ICGx2_ASAP7_75t_R/ENA              SE=1          44     2   -109.8
   SS     hold  scan_link  judged SDFHx1_ASAP7_75t_R/SI              SE=1       47522     0     40.7

With the D pins apart, shift still fails, now on paths that shifting uses. At
SS 30 lockup latches and at FF 35 miss hold, all of them top-level latches
(``scan_lockup_K_N``) behind the last flop of a chain in ``u_chan0`` to
``u_chan3`` (``u_chan4`` too at FF):

.. code-block:: text

   shift  SS     hold    -319.2  u_chan0/u_pd/ref_win[7]$_DFF_P_/QN -> scan_lockup_7_65/D
   shift  FF     hold    -205.7  u_chan0/u_pd/ref_win[7]$_DFF_P_/QN -> scan_lockup_7_65/D

These latches hang on the top's clock tree, which delivers scan_clk about 420
ps later than ``u_chan0``'s tree at SS (table below). The bit that ``u_chan0``
launches therefore reaches the latch while it is still open, so the latch
guards nothing. The top's sign-off does not see these links, because the
partition's timing views are written from its functional constraints and have
no scan_clk arcs. The next partition's first flop takes the latch's output on
its own, earlier tree, so whether a shift still works depends on the path
through the open latch, which no check here times. The fix belongs in the
top's scan stitching: clock each boundary latch from the tree of the partition
that launches into it. That change was not made here.

scan_clk offset
===============

The scan flops of each level are the flops whose cell the library gives a scan
multiplexer. Their scan_clk arrival, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Late mean, SS
     - Offset to the top, SS
     - Late mean, FF
     - Offset to the top, FF
   * - ``cseq_top`` (8,788 flops, spread 18.4 / 8.6)
     - 851.8
     - 0
     - 490.5
     - 0
   * - ``u_chan0``
     - 432.9
     - -418.9
     - 244.4
     - -246.1
   * - ``u_chan1``
     - 569.2
     - -282.6
     - 322.8
     - -167.7
   * - ``u_chan2``
     - 667.9
     - -183.9
     - 373.7
     - -116.8
   * - ``u_chan3``
     - 690.4
     - -161.4
     - 384.6
     - -105.9
   * - ``u_chan4``
     - 809.6
     - -42.2
     - 452.6
     - -37.9
   * - ``u_chan5``
     - 931.9
     - +80.1
     - 516.0
     - +25.5
   * - ``u_chan6``
     - 969.4
     - +117.6
     - 535.6
     - +45.1
   * - ``u_chan7``
     - 1045.3
     - +193.5
     - 573.0
     - +82.5

Each partition has 4,900 scan flops with a spread (one sigma) of 4.6 ps at SS
and 1.7 ps at FF. scan_clk reaches the partitions through one string of
buffers from west to east, so the offset grows along the row. A capture mode
would meet these offsets on every path between the levels.

Spoiled inputs
==============

Each new part of the check was seen to fail on a spoiled copy made in the
build folder, and ``figures-flat-timing`` repeats these runs every time:

.. list-table::
   :header-rows: 1

   * - Spoiled input
     - What the check reported
   * - DEF with ``phy3_col[5]`` moved 0.5 um along x
     - ``abutted net phy3_col[5]: port phy3_col[5] and pin u_chan3/phy_col[5]
       do not touch in the DEF (apart)`` and ``func SS: 1 loaded nets without
       parasitics``, naming ``phy3_col[5]``
   * - Merged GDS with the same port's pin box and label moved
     - ``... do not touch in the GDS (apart)``
   * - Shift constraints with ``scan_en`` held at 0
     - the D pins turn judged (``SDFHx1_ASAP7_75t_R/D SE=0``, 1,047 misses) and
       the hold miss of -364.5 ps on ``u_track0/act_in_row[1]`` fails the check
   * - Shift figures without the scan_clk lines
     - ``shift SS: no scan_clk arrival at scan flops``
   * - Partition SPEF with its busiest clock leaf 200 times heavier (kept)
     - setup -789.7 ps and hold -802.7 ps at func SS

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before
     - flat_timing1
   * - Nets without parasitics
     - 76 (func), 75 (shift), ``u_chan7`` only
     - 0; 624 abutted nets bridged
   * - func setup, SS / FF
     - +54.0 / +252.7
     - +54.0 / +252.7
   * - func hold, SS / FF
     - +40.7 / +12.5
     - +40.7 / +12.5
   * - shift hold judged, SS / FF
     - -364.5 / -230.1 (every end pin)
     - -319.2 / -205.7 (30 / 35 lockup latches)
   * - shift hold set apart, SS / FF
     -
     - -364.5 / -230.1 (1,061 / 1,271 end pins)
   * - Verdict
     - FAIL, 6 misses
     - FAIL, 2 misses

What was not checked
====================

* Hold through an open lockup latch into the next partition's first flop. The
  timer checks the latch's own D pin and paths launched when the latch opens,
  not the path through it.
* TT, and any capture mode, which the project does not define.
* The touch test reads pin shapes only. Drawn metal, DRC and LVS at the
  boundary are left to sign-off.
* Nets on the partitions' other edges join the top's SPEF and the partition's
  at the partition pin. Their annotation is judged by the timer's report,
  which counts partly annotated nets for the copy read last only, so a fault
  there in ``u_chan0`` to ``u_chan6`` would not show.
