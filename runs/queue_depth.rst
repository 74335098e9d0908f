=====================================
Queue depth against partition size
=====================================

The specification sizes the channel partition at about 27,000 placed cells and
lets the queue depth move between 6 and 12 to get there. We synthesized and
placed ``cseq_chan`` at four depths with the same flow (commit 5a007ef, eight
threads for synthesis, four for layout), with ``make BUILD=build/qdN
CHAN_PARAMETERS=QUEUE_DEPTH=N chan-place``. Cells are counted in the placed DEF
without tap cells, before the clock tree and before hold repair.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Synthesized cells
     - Registers
     - Placed cells
     - Die (um)
     - Placed WNS at SS (ps)
   * - 6
     - 20,721
     - 4,602
     - 21,818
     - 54.1 x 107.2
     - +78.3
   * - 8
     - 23,228
     - 4,898
     - 24,512
     - 56.6 x 112.3
     - +138.6
   * - 10
     - 26,394
     - 5,232
     - 27,870
     - 59.6 x 118.3
     - +38.2
   * - 12
     - 28,287
     - 5,528
     - 30,080
     - 62.0 x 123.1
     - +57.6

Each step of two entries adds about 2,700 placed cells: the entries
themselves (two queues of 32 and 38 bits per PC) and the sequencer's
row-against-column order check, which grows with the square of the depth.

We keep the depth of 8 that the specification plans. The specification's 27,000
counts every placed cell of the finished partition, and the clock tree, hold
buffers and timing repair are still to come. With about 4,900 flops those
typically add 1,500 to 2,500 cells, which brings depth 8 to about 26,000 to
27,000 and depth 10 to about 30,000. The figure is checked again on the routed
partition, and the depth is revisited then if depth 8 ends more than 1,500
cells away.

Depths 6, 10 and 12 were not taken further than detailed placement. Their
slack is not comparable with depth 8's, because placement was seeded alike
but the netlists differ.

Bench at depth 12
=================

Run ``depth12`` (commit eb57614, a clean checkout, four threads, nothing
else running) made ``make bench-depth-check``: the bench's twelve runs in the
four-state simulator on the RTL with all eight partitions at ``QUEUE_DEPTH``
12, and ``workload`` at that depth on a copy of ``chan_cmd_queue`` whose
pointer decode reads ``code = gray | GRAY_ZERO`` instead of ``gray ^
GRAY_ZERO``. It took 25.7 s.

- On the RTL every run passed, and ``errors`` found 12 words in the row
  queue and 12 in the column queue before each overflowed.
- On the copy, ``workload`` failed with ``BENCH FAIL: ch0: phy_alert 1,
  expected 0 (row 1ca8cb0000 par 1 reason 0, col 2e870033 par 0 reason 0)``.

The same checkout was then run by hand, outside make:

- The copy at depth 12 failed 11 of the 12 runs. ``latency`` passed, and the
  others failed on an alert for a word that the host was free to send
  (``workload``, ``random``, ``contention``, ``resets``, ``axi``, ``idle``,
  ``order``), a refresh missing from its window (``errors``, ``powerdown``,
  ``refresh``) or a PRE that passed an older column command to its bank
  (``sequencer``).
- Without the second top, so at depth 8, the RTL and the copy both passed
  ``errors`` and ``workload``, and ``errors`` found 8 words in each queue.
  At depth 8 the offset's code ``GRAY_ZERO`` is 0 and the copy equals the
  RTL, which is why no earlier run showed the fault, and the check's two
  depth lines would fail if the override did not take effect.
