===============================
Top clock trees: first trials
===============================

The first trees were built on the placed top of run ``top_place4`` with the
tree builder's defaults, at SS with placement parasitics, before the clock
tree stage was written. Three things decided the stage as it now stands: the
buffer flavor, where the AXI slave's registers sit, and the forwarded clock.

Buffers
=======

With RVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``) and no skew limit the
builder spent skew on timing, and core_clk landed between 590 and 791 ps.
A limit of 40 ps brought the spread down but not the depth: 14 levels of
``BUFx12`` at about 50 ps each, 700 to 777 ps at the registers, more than 100
ps over the 595 ps target. The same tree in LVT buffers is one level shorter
and each stage about 15 ps faster.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Skew limit
     - core_clk latency (ps)
     - Builder's skew (ps)
   * - RVT
     - none
     - 590 to 791
     - 201
   * - RVT
     - 40 ps
     - 700 to 777
     - 77
   * - LVT
     - 40 ps
     - 597 to 659
     - 62

The stage builds its trees in LVT. The SLVT limit is not touched, and LVT
clock buffers are a few hundred cells.

cfg_clk and the AXI slave
=========================

In the first run of the stage (``top_cts1``) cfg_clk reached the AXI
registers at 657 ps on average against a target of 420 ps. The placer had
spread the slave's 156 registers from x = 50 um to the east edge at 530 um,
most of them near the register file in the middle, so the cfg_clk tree was
seven levels deep behind a source that is already about 330 ps late (the
divider's clock, its flop, its buffer and the root mux). A guide region now
holds the slave's registers in the strip east of the last SRAM, beside the
AXI pins. That brought cfg_clk to between 443 and 530 ps in later runs,
depending on how wide the region was (see the routing record). The divider
flop and its buffer are also swapped for their LVT twins in the stage.

The forwarded clock had the opposite problem. ``cfg_clk_out`` leaves the
divider through one buffer and reached its pin at 448 ps at SS, about 200 ps
before the registers, so every AXI input needed about 180 ps of hold delay
at FF (five ``HB4`` cells an input in the trial). The stage now adds buffers
ahead of the port until the pin sees the edge within half a buffer of the
registers' mean:

.. code-block:: text

   cts: cfg_clk_out at 466.1 ps with 2 buffers, cfg_clk registers at 462.2 ps

Constraints in shift mode
=========================

Two shift-mode paths could not be repaired and held up the whole repair in
``top_cts1``, which resized 19,401 cells trying:

* The reset ports' input delay counted from scan_clk's mean register
  arrival, about 1.1 ns behind the port, inside a ``set_max_delay`` of
  1111 ps. The recovery check of ``u_core_rst`` missed by 137 ps. The delay
  now counts from the clock's edge at the port, which is what a bound on the
  wire means.
* ``cfg_clk_out`` in shift is the divided scan_clk, taken from an early branch
  of the tree, and missed a hold check of 0 ps at its pin by 202 ps. Nothing
  samples it in shift, so the constraints give it 200 ps of outside hold
  slack, and the sign-off configuration the same budget.

A third fault was in our own stage script: it defined the shift-mode scenes
after reading the shift constraints, so their port budgets found no register
arrival and counted from the bare clock. ``scan_in`` then looked 385 ps short
of hold at the first AXI flop. Defining the scenes first cleared it.

What is not checked here
========================

These trees were timed with placement parasitics only. The routed figures
and the targets check are in *Top routing and finishing*.
