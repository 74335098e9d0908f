=====================================================
Release 1.1: the refresh fix on release 1.0's layouts
=====================================================

Release 1.0 (commit cb2c852) carries the two refresh deadlocks of review rows
21 and 22. Laid out from scratch (``fix_signoff2``), the fix moved the
partition's outline, which the floorplan derived from the cell area, and the
top, whose RTL had not changed, came out of its tree stage with twice the hold
repair. A signed-off block takes a late change as an ECO, so release 1.1
starts from release 1.0's layouts and keeps what the fix does not need to
touch. The runs below were made on one machine with the sign-off command's
version 1.6d, the partition's stages at 8 threads and the top's at 4.

Release 1.0 kept as built
=========================

The RTL, the bench and the partition's tree script went back to release
1.0's, and the fix became patches in ``eco/`` that make applies to a copy of
the sources (``build/eco/src``):

#. ``1_refresh_fix.patch``, the RTL fix and the bench steps that show it.
#. ``2_port_gate_run.patch``, the bench step of review row 20.
#. ``3_port_buffer_freeze.patch``, the tree stage's freeze of a buffer that
   stands alone on an input (run record *Refresh fix laid out: fix_signoff1,
   fix_signoff2*), which only a new layout of the partition needs.

The partition's floorplan now takes release 1.0's core size (57.348 x 114.750
um) from its settings and stops on any pin that is not where release 1.0's pin
order puts it (``flow/chan/release1_pins.csv``, written by
``scripts/pin_order.tcl`` from that layout). The netlist must fill the core to
within 3 points of 60%. A copy of the order with ``phy_row[3]`` moved by 0.36
um stopped the stage::

   Error: floorplan.tcl, 125 pin phy_row[3] at 3.516 0.042, release 1.0 has it at 3.876 0.042

With release 1.0's netlist the stage writes a floorplan equal to release
1.0's byte for byte, and the whole layout of both levels rebuilds exactly:
``10_eco.def`` of the partition hashes to b7de3619 and ``7_eco.def`` of the
top to dcbf7eb1, as in ``release1_bars``.

How large the change is
=======================

The fixed RTL synthesizes to 23,596 cells and 4,906 registers (23,336 and
4,904 before). ``make eco-compare`` compares the new netlist with the netlist
of release 1.0's routed partition by function: every net is simulated over
98,304 random patterns with the registers and ports as free inputs, and again
with each new register held at 0 and at 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Register inputs whose function changes
     - 344 of 5,137, and 2 new registers (``row_discarded`` in each bank
       sequencer)
   * - Gates in the fan-in cones of those inputs, in the new netlist
     - 6,262 of 18,687
   * - Signals where the new register enters and one gate on an old signal
       suffices
     - 9 (13 cells)
   * - Register inputs rebuilt from the new netlist's cones
     - 132
   * - Cells of the patch by signal matching
     - 1,503

The change reaches past the two new terms because ``ref_clear`` feeds every
bank's issue logic and the command slot, and synthesis built the new logic
differently around it, so little of the old netlist's structure could be
reused.

The patch by signal matching was tried on the routed partition
(``eco_patch1``, ``eco_patch2``, in a development build): the new cells placed
at the middle of their pins and legalized with every old cell fixed, the dead
logic swept, the changed nets routed incrementally and setup and hold repaired,
in about a minute. Both met timing in the flow (setup +22.3 ps at SS, hold +16.8
ps at FF for the second) and both failed sign-off's equivalence proof:

.. list-table::
   :header-rows: 1

   * - Run
     - Patch made on
     - Cells added, removed
     - Own check
     - Sign-off ``equiv``
   * - ``eco_patch1``
     - the synthesized netlist of release 1.0
     - 1,252, 392
     - fails (25 register inputs differ)
     - 729 registers differ; gate simulation fails with bad slot parity
   * - ``eco_patch2``
     - the netlist of the routed layout
     - 1,505, 455
     - passes on all 5,137 register inputs
     - 913 registers differ

The first failed because the layout's repair had rewired its inverters: a
buffer inverter (``rebuffer746``) now drives the original inverter
``_24520_``, so the layout's net ``_05852_`` carries the register's output
where the synthesized netlist's carries its complement, and instance names no
longer name signals. (A second patch on that netlist, with the new registers
also held at each value in the simulation, still left 8 register inputs
different by our own check, and was not signed off.) The second matched signals that agree on every random
pattern but are not equal; the proof's counterexample sets only a few bits,
where the bank and age comparisons of the queues decide. A patch that needs no
proof copies the whole fan-in cones, 6,262 gates, a third of the partition's
logic. That is too large for an ECO, so the partition is laid out again from
the new netlist inside release 1.0's floorplan, and the top takes the change as
an ECO.

Run release11
=============

Run ``release11`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout with an empty build folder. Its first attempt, on commit ae2614a,
built every layout and failed the partition's sign-off on its frozen check
alone::

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/cseq_chan/10_eco.def

The partition's new layout does not need release 1.0's, so make built release
1.0's partition only later, for the top, while the partition's sign-off was
already running. Commit 2d79a81 builds it first. The run was stopped, the
checkout pulled to 2d79a81 and ``make signoff`` run again on it. No input of a
layout stage had changed, so the layouts of the first attempt stood (every
stage is stamped by the content of its inputs), and the sign-off runs and own
checks below are the second attempt's. An attempt before that, on commit
c1ab5a2, had been killed when the machine ran out of memory with CI running
beside it (``release11_try``).

Release 1.0 rebuilt
-------------------

Release 1.0's layouts came out equal byte for byte to release 1.0's
(``build/cseq_chan/10_eco.def`` and ``build/cseq_top/7_eco.def``). The
partition's floorplan stage read the frozen core and the committed pin order.

The partition
-------------

The fixed netlist (23,596 cells, 4,906 registers) fills release 1.0's core to
59.8% at the floorplan and to 60.15% once routed. Its LEF is equal byte for
byte to release 1.0's, and its pin order too.

.. code-block:: text

   SIGNOFF PASS cseq_chan: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed, 173 s

.. list-table:: The partition, release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - ``release1``
     - ``release11``
   * - Verdict
     - PASS, 27 checks
     - PASS, 28 checks (frozen added)
   * - Frozen outline, pins, pin order
     -
     - pass
   * - Cells added, removed, resized, moved against release 1.0; nets
       rerouted
     -
     - 1,126, 1,029, 16,831, 25,082; 27,333
   * - Setup at SS, hold (worst of both modes and corners)
     - +128.7 ps, +9.1 ps
     - +107.4 ps, +10.5 ps
   * - Synthesized cells, placed cells
     - 23,336, 26,111
     - 23,596, 26,208
   * - Die, aspect, utilization
     - 6,767.7 um2, 1.982, 60.38%
     - 6,767.7 um2, 1.982, 60.15%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Power on the workload, static drop
     - 8.72 mW, 0.20%
     - 8.74 mW, 0.22%
   * - Mean core_clk and ch_clk arrival at the registers, SS, by sign-off
     - 251.1, 355.4 ps (``release1_bars``, the same layout)
     - 252.2, 357.0 ps

The top
-------

The top's stages up to ``7_eco`` read release 1.0's partition views and
rebuilt release 1.0's layout. ``8_fix`` read it with the new views. Read in a
session of its own, release 1.0's routed top shows 82 hold misses to our timer
with the scan constants lifted (592 more at the PHY pins, counted apart), with
release 1.0's partition views as with the new ones (a trial with release 1.0's
views added 2 buffers), where ``7_eco`` had left 1 in its own session. The
stage mended them with 8 hold buffers and left the one miss that ``7_eco``
also left (``cfg_clk_out`` in shift)::

   eco: before: slew 0 capacitance 0 fanout 0 setup 0 hold 82 hold_apart 592
   eco: after: slew 0 capacitance 0 fanout 0 setup 0 hold 1 hold_apart 592
   eco: setup WNS 13.8 ps, TNS 0.0 ps, hold -36.4 ps, PHY feed-through hold -257.1 ps, 56892 cells, 7645.5 um2

.. code-block:: text

   SIGNOFF OPEN cseq_top (not signed off): 27 passed; open: parasitics, slack, electrical; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       6 of 6 items passed, 501 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s

The open items are the three "tool:" rows, with the PHY hold at -257.1 ps
(SS), -188.1 ps (TT) and -146.7 ps (FF) against -262.2, -190.3 and -146.3 ps
in release 1.0, since the partition's input paths changed. Frozen: 8 cells
added, none removed, resized or moved, 16 nets rerouted.

.. list-table:: The top and the own checks, release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - ``release1``
     - ``release11``
   * - Top verdict
     - OPEN, 26 checks pass
     - OPEN, 27 checks pass (frozen added)
   * - Top setup at SS; mutants, all and control
     - +11.1 ps; 26 of 30, 18 of 20
     - +11.1 ps; 26 of 30, 18 of 20
   * - Top cells, static drop, power on the workload
     - 56,884, 0.77%, 167.4 mW
     - 56,892, 0.77%, 167.5 mW
   * - Flat timing func: setup SS, hold SS / FF
     - +3.6, +18.9 / +6.2 ps
     - +3.6, +18.1 / +6.4 ps
   * - Flat timing shift: hold SS / FF
     - +41.9 / +13.4 ps
     - +36.9 / +9.1 ps
   * - Hold-buffer area, partition and top
     - 2.10%, 7.48%
     - 2.19%, 7.49%
   * - SLVT share; partition utilization
     - 0%; 60.38%
     - 0%; 60.15%
   * - Partition skew, ch_clk and core_clk; ch_clk insertion
     - 16.4, 6.5 ps; 355.1 ps
     - 13.1, 8.1 ps; 356.4 ps
   * - core_clk at the top's registers, partitions' registers, skew
     - 603.3, 607.1 to 626.5, 106.0 ps
     - 603.3, 607.3 to 626.8, 106.0 ps
   * - SRAM clock pins more than 80 ps ahead
     - 3 (88.7 to 135.1 ps)
     - 3 (88.7 to 135.1 ps)
   * - Top's own hold, func SS / FF, shift SS / FF
     - +41.9 / +13.4, +40.5 / +13.4 ps
     - +41.9 / +13.4, +40.6 / +13.4 ps
   * - Idle power ratio, partition, top's own cells, whole block (TT)
     - 10.86%, 12.71%, 11.22%
     - 10.84%, 12.71%, 11.21%
   * - Scan shift, four-state check
     - pass, pass
     - pass, pass

``make signoff`` took 2 h 10 min (7,794 s) in its second attempt and failed
only where release 1.0's run did: ``figures-clocks`` (the listed core_clk
skew) and the top not signed off while its "tool:" rows stand.

Release bars: release11_bars
============================

``make release`` on the same checkout (commit 2d79a81, after ``make signoff``),
in the next session, with the sign-off command's version 1.6d. Each level's
bars (``signoff run --release``), last lines of each log::

   SIGNOFF PASS cseq_chan: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cseq_top (not signed off): 28 passed; failed: parasitics, slack, electrical; not applicable: antenna, rebuilt, faults
   make release: not released: cseq_top

The partition passes the bars with its frozen check (3 of 3) and its record
check (22 of 22 figures equal to ``runs/signoff.csv`` within 2%). The top fails
them on its three "tool:" rows alone, as ``release1_bars`` did, since the bars
allow nothing open; its frozen check (6 of 6), goals (7 of 7), levels and
record check (21 of 21) pass. The "tool:" rows were run again in these bars
and read as in ``release11``. The top's run took 4,136 s, the partition's
1,252 s.

Release 1.1 is declared on this run: commit a29f057, the last commit before
the clock balance of release 1.2, whose layouts, views and hand-off set are
those of this checkout (``build/handoff``, whose ``MANIFEST.sha256`` names
commit 2d79a81; the commits between change documents and run records only).
