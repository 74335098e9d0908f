=================================
Partition route 1: first sign-off
=================================

The first routed partition came out of the new back-end stages at commit
``d8ba4ec``: clock trees with ch_clk padded at its port, hold repair at SS
and FF, routing to M6, and a hold round on extracted wires. We then ran the
whole sign-off on it. Timing, routing, DRC, LVS, drop, equivalence,
coverage and power pass. Five checks fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func)
     - +59.7 ps
   * - Hold slack, worst (shift at FF)
     - +3.7 ps
   * - ch_clk arrival, SS / FF
     - 352.9 / 185.5 ps (target 350 at SS)
   * - core_clk arrival, SS / FF
     - 247.9 / 131.9 ps (share inside the partition 245)
   * - Clock skew
     - 44 ps
   * - Router violations, DRC violations
     - 0, 0
   * - Static drop
     - 0.24% (limit 1.0%)
   * - Utilization (cells and taps over the core)
     - 63.6% (target 60%)
   * - Cells placed, cell area
     - 25,307, 3,893 um2
   * - Power on the workload
     - 8.73 mW at TT

What failed, and what follows:

* ``gatesim``: every run failed on both netlists from random starts. The bench
  judged ``phy_alert`` at time 0, before any reset, and the grant
  assertions were live while the registered reset still held its power-up
  value. Both now wait for the first reset (commit ``c276dcb``, then a
  count of four reset cycles, because a random start can hold the reset high
  for a cycle or two by chance).
* ``crossings``: no entries. The queue pointers, event counts and power-down
  flags are listed as synchronizers, the queue storage as qualified data and
  ``ch_rst_n`` and the core reset as resets.
* ``electrical``: ``ch_rst_n`` met the four reset synchronizer flops with no
  buffer at the port. The clock tree stage now buffers every input that
  still meets logic directly.
* ``mutants``: 23 of 30 caught at the partition (bar 26); worked on in the
  bench.
* ``record``: no row in the run table of sign-off figures yet.

Utilization ends 3.6 points over the 60% target, because the clock trees,
port, repair and hold buffers add 6% to the placed scan netlist. The
floorplan now sizes the core for that growth.

Second run
==========

Run ``chan_route2`` (commit ``9165964``) took in the fixes above: the
crossing entries, a buffer at every input that met logic directly, and a core
sized for the back end's growth (58.266 x 115.560 um). Crossings and
electrical now pass, and utilization came out at 60.6%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - Setup slack (SS)
     - +59.7 ps
     - +89.2 ps
   * - Hold slack (worst)
     - +3.7 ps
     - +14.0 ps
   * - Utilization
     - 63.6%
     - 60.6%
   * - Clock skew
     - 44 ps
     - 48 ps
   * - ch_clk arrival (SS)
     - 352.9 ps
     - 356.3 ps
   * - Static drop
     - 0.24%
     - 0.19%
   * - Sign-off checks passed
     - 22
     - 24

Three checks still fail. ``gatesim`` passes 18 of 20: the random run fails
on both netlists from some random starts, and also in RTL with random initial
values, so the cause sits in the RTL or the bench and not in the netlist.
``mutants`` is at 23 of 30 and ``record`` has no row yet.
