=============================
Top sign-off: run top_signoff1
=============================

The first whole sign-off of the routed top (layout of run ``top_route8``,
configuration and sources of commit ``cb4ad36``) ended ``SIGNOFF FAIL
cseq_top: 24 passed; failed: equiv, rtl, parasitics, slack, electrical``. Its
figures are recorded in ``runs/signoff.csv``. Bench, coverage, gate-level runs,
mutants, crossings, DRC, LVS, drop, power, the clock, constraint and exception
checks, and the levels check against the partition's passing run all pass.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 624 of 55805 loaded nets have no or partial parasitics (unrouted or open?): ch_clk0, ...
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer10811/A 0.3433 ns (at most 0.32)
           fail port_buffers: 616 ports meet logic with no buffer or pad between: ch_rst_n0, ...
   FAIL  slack        39 of 42 items passed
           fail hold/func/SS: -0.25564 ns (at least 0), phy0_col[23] to u_chan0/phy_col[23]; 592 of 20055 endpoints miss
           fail hold/func/FF: -0.14907 ns (at least 0), phy0_col[23] to u_chan0/phy_col[23]; 592 of 20055 endpoints miss
   FAIL  equiv        5 of 6 items passed
           fail macros: 64 of 2448 macro inputs differ from the synthesised netlist: u_chan7/scan_in[0], ...
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, SS)
     - +54.6 ps
   * - Hold slack, shift at FF / func at FF
     - +12.5 ps / -149.1 ps (PHY inputs)
   * - Static drop
     - 0.75% (limit 2.0%)
   * - Placed cells, cell area (own logic)
     - 52,460, 7,288.8 um2
   * - Router and DRC violations
     - 0, 0
   * - Mutants caught, all / control
     - 26 of 30, 18 of 20
   * - Lines and branches covered
     - 99.8%, 99.8%
   * - Power on the workload (TT), SRAMs included
     - 169.3 mW

What each failure is, and what followed:

* ``equiv`` and ``rtl`` compared each partition's ``scan_in``, which only the
  stitched chains drive, with the tied input of the RTL. Holding those pins
  at 0, as scan_en is, made both pass (commit ``7be0b17``; ``--only equiv``
  6 of 6, and ``--only rtl`` found nothing failing, after the run).
* ``parasitics``, ``port_buffers`` and the functional hold misses all sit on
  the PHY ports, which touch their partitions' pins. The net has no wire, the
  partition's port buffer sits inside its abstract, and the top has no ch_clk
  register from which the PHY budget could count, so the budget counts from the
  port while the partition's registers see ch_clk 364 ps later. Flat timing
  (``make figures-flat-timing``) counts it from those registers and meets
  functional hold at +40.7 ps (SS) and +12.5 ps (FF). These stand in the
  pending list as faults of the command's view of a hardened block.
* The two slew pins are on test_mode's buffer chain, which no repair looks at
  because test_mode is a constant in both modes. No repair round was run.

The own checks on this run's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim-top``
     - pass, 8 chains of 5,986 to 6,011, and the cut copy fails on chain 3 alone
   * - ``figures-flat-timing``
     - fail: shift-mode hold -364.5 ps on scan flops' D pins across the
       partition boundary, 76 abutted nets without parasitics
   * - ``figures-clocks``
     - fail: core_clk 399.8 ps at the top's registers against 595 ps; skew
       73.0 ps, across levels 96.1 ps, cfg_clk 421.0 ps, ch_clk 363.5 ps pass
   * - ``figures-hold-area``
     - pass: 2.29% in the partition, 4.33% at the top
   * - ``figures-vt``
     - pass: no SLVT cell at either level
   * - ``figures-utilization``
     - pass: partition 60.43%, widest channel 9.83 um
   * - ``figures-idle-power``
     - fail: partition 10.95%, top's own cells 33.76%, whole block 15.74% at TT
