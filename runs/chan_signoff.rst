===================================
Partition sign-off: run chan_route4
===================================

The fourth routed partition (commit ``0ac2be3``) is the first to pass the
whole sign-off: ``SIGNOFF PASS cseq_chan: 26 passed``, with frozen, macros,
antenna, rebuilt, levels, goals, faults and record not applicable. Its figures
are recorded in ``runs/signoff.csv``. The report gives the reason for each
check that did not apply:

.. list-table::
   :header-rows: 1

   * - Check
     - Why it did not apply
   * - frozen
     - The partition's configuration freezes nothing, since it is not an ECO.
   * - macros
     - The partition holds no macro.
   * - antenna
     - The kit has no antenna rules.
   * - rebuilt
     - The check compares committed views with fresh builds, and no view of
       the partition is committed.
   * - levels
     - No block is hardened below the partition.
   * - goals
     - The configuration gives no goal a bound.
   * - faults
     - The configuration lists no planted fault for the command to find. The
       project's own checks plant their faults themselves.
   * - record
     - The run wrote its 19 figures to ``runs/signoff.csv`` (``--record``)
       instead of comparing them with the ones there.

Two faults stood between the second run and this one.

* The random run failed from some random starts, in RTL as in both netlists.
  A NOP word decodes to PC 0, and while PC 0's row or column queue was full
  the port rejected the NOP, counted it as a drop and set PC 0's loss flag,
  after which PC 0 discarded commands. A host whose ch_clk started high saw a
  falling edge at time 0 and ran one cycle ahead, which sent NOPs into a full
  queue. The drop terms now leave NOPs out (commit ``861d5c2``), and the
  errors run fills both of PC 0's queues and sends NOPs into them (commit
  ``d8af5ba``, after this run), which fails on every channel with the fix
  reverted.
* The port buffer on ``ch_rst_n`` was taken out again by repair in the third
  run, so the electrical check failed once more. The buffers are now kept.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS cseq_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, SS)
     - +100.0 ps
   * - Hold slack, worst (shift, FF)
     - +12.2 ps
   * - ch_clk arrival at SS / FF
     - 364.1 / 191.5 ps
   * - core_clk arrival at SS / FF
     - 252.4 / 134.0 ps
   * - Clock skew, port skew
     - 44.3 ps, 6.8 ps
   * - Utilization (cells and taps over the core)
     - 60.4%
   * - Placed cells, cell area
     - 26,386, 3,939.6 um2
   * - Static drop
     - 0.22% (limit 1.0%)
   * - Power on the workload (TT)
     - 8.76 mW
   * - Mutants caught, all / control
     - 28 of 30, 19 of 20
   * - Lines and branches covered
     - 100%, 100%

The bench gained the NOP phase after this run. The RTL and the layout are
unchanged by it, and the checks that run the bench were repeated on the final
bench (commit ``a08d765``):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
