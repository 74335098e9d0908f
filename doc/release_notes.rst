==========================
Kythnos-CSEQ release notes
==========================

Kythnos-CSEQ is released as the routed top level ``cseq_top`` with its eight
copies of the hardened channel partition ``cseq_chan``, and the hand-off set of
both levels. Each release below names the commit that first gave its note, the
runs that made its layouts and figures, what changed since the release before
and what stayed open. The newest comes first. Every release is judged on a
clean checkout by ``make signoff`` and ``make release`` (*Working on
Kythnos-CSEQ*, section Release run).

Changes since release 1.5
=========================

These commits change the bench's own checks alone. No RTL, constraint,
flow script or layout input changed, so release 1.5's layouts, sign-off runs
and figures stand.

- ``make bench-depth-check``, part of ``make bench-checks`` and so of CI,
  runs the bench's twelve runs with all eight partitions at ``QUEUE_DEPTH``
  12 and requires ``workload`` to fail on a copy of ``chan_cmd_queue`` whose
  pointer decode ORs the offset's code where the RTL XORs it. Every earlier
  run placed the partitions at depth 8, where that copy equals the RTL
  (*Design review findings*, section Gaps in the bench after release 1.5,
  row 44; run ``depth12``).

``.ci/run`` passes on a clean clone of commit eb57614 with an empty HOME in
1,081 s (run ``ci37``). The later commits change documents and run records
only.

Release 1.5
===========

Release 1.5 lays both levels out again from release 1.4's RTL and bench, with
three changes to the flow, so that the own figures in which release 1.4 fell
behind release 1.3 come back. It is the commit that first gives this note.
Its layouts, sign-off runs and own checks are those of run ``rel18``, which
``make signoff SIGNOFF_FLAGS=--record`` made from a clean checkout of commit
9da3cf1 on an empty build folder (56 minutes, sign-off version 1.6d). The
commits from there to the release change documents, run records, the pictures
and the reason text of the PHY-hold row in ``signoff/pending``, and no layout
input. The partition passes its whole sign-off (SIGNOFF PASS, 27 checks). The
top is open on its three "tool:" rows alone (26 passed; open: parasitics,
slack, electrical), which were tried again and fail as before. ``make release`` on the same checkout (run ``rel18_bars``,
alone on the machine) passes ``cseq_chan`` (SIGNOFF PASS, 28 checks) and
fails ``cseq_top`` on its three "tool:" rows alone (SIGNOFF FAIL: 27 passed;
failed: parasitics, slack, electrical), as the bars of releases 1.3 and 1.4
did. Every own check of ``make signoff`` passes. ``.ci/run`` passes on a clean
clone of commit 1f64229 with an empty HOME in 1,201 s (run ``ci18``).

What changed since 1.4, and why (*Design review findings*, section Figures of
release 1.4 thinner than release 1.3's):

- The partition's hold repair may use the kit's delay cells ``HB1xp67`` to
  ``HB4xp67`` in every stage (row 43).
- The top's core_clk balance aims at 629.2 ps in a 40 ps window, placed
  against the partitions' registers in the current tree instead of release
  1.1's, takes out a delay buffer that the tree builder or an earlier round
  put ahead of a late subtree, and runs up to ten rounds (row 41).
- The balance sizes cfg_clk's leaf buffers to narrow its spread (row 42).
- The RTL, the bench, the outlines, pins and pin order are release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3 (``release13``)
     - Release 1.4 (``rel17``)
     - Release 1.5 (``rel18``)
   * - core_clk skew, top sinks and across levels, SS / FF
     - ≤ 80 and ≤ 100 ps
     - 58.0 / 43.4 ps
     - 70.6 / 51.3 ps
     - 49.4 / 41.2 ps
   * - cfg_clk skew
     - ≤ 80 ps
     - 3.8 ps
     - 9.3 ps
     - 3.3 ps
   * - Hold-buffer area, partition / top
     - < 8% / < 10%
     - 2.16% / 7.57%
     - 2.51% / 5.34%
     - 1.51% / 6.59%
   * - Idle power ratio: partition, top's cells, block (TT)
     - ≤ 15%
     - 10.84%, 12.86%, 11.24%
     - 10.63%, 12.90%, 11.11%
     - 10.65%, 12.44%, 11.04%
   * - Setup at SS, partition / top's worst between flops
     - ≥ 0
     - +107.4 / +29.1 ps
     - +72.4 / +40.2 ps
     - +72.5 / +44.0 ps (sign-off's top figure +30.9 ps)
   * - Partition hold, SS and FF, both modes
     - ≥ 0
     - +10.5 ps
     - +14.3 ps
     - +14.2 ps
   * - Top's own hold, SS / FF; func and shift
     - ≥ 0
     - +35.1 / +5.8 ps
     - +42.2 / +15.5 ps
     - func +37.1 / +12.4 ps; shift +27.1 / +12.4 ps
   * - PHY inputs' hold at the partitions' pins, SS / TT / FF ("tool:")
     - ≥ 0
     - −257.1 / − / −146.7 ps
     - −259.1 / −190.7 / −148.2 ps
     - −258.2 / −189.0 / −147.8 ps
   * - Flat timing: func setup; func hold SS / FF; shift hold SS / FF
     - ≥ 0
     - +24.7; +32.5 / +5.7; +35.1 / +5.7 ps
     - +30.8; +32.6 / +6.8; +39.3 / +14.3 ps
     - +27.3; +37.1 / +12.3; +37.1 / +12.4 ps
   * - Static IR drop, partition / top
     - 1.0% / 2.0%
     - 0.22% / 0.77%
     - 0.22% / 0.74%
     - 0.22% / 0.74%
   * - Partition utilization
     - 60%, within 3 points
     - 61.04%
     - 58.12%
     - 57.52%
   * - Placed cells: partition / top / whole block
     - about 234,000 for the block
     - 26,684 / 58,256 / 271,728
     - 25,343 / 56,101 / 258,845
     - 25,076 / 57,727 / 258,335
   * - Mutants, partition all / control; top all / control
     - ≥ 85% / ≥ 70%
     - 28 of 30 / 19 of 20; 27 of 30 / 18 of 20
     - 26 of 30 / 18 of 20; 26 of 30 / 16 of 20
     - 29 of 30 / 19 of 20; 26 of 30 / 18 of 20

Against release 1.3, every clock, hold-buffer, idle-power, flat-timing and
drop figure is as good or better. Four figures stay thinner, each within its
limit:

- The partition's setup (+72.5 against +107.4 ps) is set by a sequencer path
  of release 1.4's netlist, as in release 1.4 (+72.4 ps).
- The partition's utilization (57.52 against 61.04%) falls with its cell
  area: release 1.4's netlist is 6% smaller, and the delay cells take less
  area than the buffers that they replace, inside release 1.0's fixed core.
- The top's own hold at SS in shift mode (+27.1 against +35.1 ps) is
  ``cfg_clk_out``'s output hold, which nothing samples in that mode. Its
  budget counts from the mean scan_clk arrival at the top's registers, which
  the balance's higher floor moves later. Every other own endpoint meets
  hold at SS by +37.1 ps or more, and at FF, the corner that binds hold, the
  top's own hold is +12.4 ps against +5.8 ps.
- The top's mutants among all (26 against 27 of 30): the survivor
  ``u_sched3.wake`` is reached only by the forced run's read-ahead exits
  since release 1.4's exact queue order, and the other three survive as in
  release 1.3 (README, Open items).

Open in 1.5, each in ``signoff/pending`` or the README:

- The three "tool:" rows of the top (parasitics of 624 abutted nets, port
  buffers at 616 ports, hold on 592 PHY inputs). Flat timing stands in and
  meets every path.
- Surviving mutants of both levels (README, Open items).

The hand-off set keeps release 1.0's outlines, pins and pin order at both
levels. Its GDS files, routed DEFs, Liberty views, netlists, parasitics and
resolved constraints are new. Both abstracts, both pin order files, the bump
map and the committed constraints are release 1.4's, byte for byte
(*Kythnos-CSEQ integration notes*, section Hand-off views).

Release 1.4
===========

Release 1.4 mends the faults of release 1.3 in the sequencer, the resets and
the queue crossing, and lays both levels out again from the sources. It is the
commit that first gives this note. Its layouts, sign-off runs and own checks
are those of run ``rel17``, which ``make signoff SIGNOFF_FLAGS=--record`` made
from a clean checkout of commit 4313a13 on an empty build folder (62 minutes,
sign-off version 1.6d). The commits from there to the release change
documents, run records, the bench and the reason text of the PHY-hold row in
``signoff/pending``, and no layout input. The partition passes its whole
sign-off (SIGNOFF PASS, 27 checks). The top is open on its three "tool:" rows
alone (26 passed; open: parasitics, slack, electrical), which were tried again
and fail as in release 1.3. ``make release`` on the same checkout (run
``rel17_bars``) passes ``cseq_chan`` (SIGNOFF PASS, 28 checks, its goals and
record checks among them) and fails ``cseq_top`` on its three "tool:" rows
alone (SIGNOFF FAIL: 27 passed; failed: parasitics, slack, electrical), as
release 1.3's bars did. The top's part of that run was killed twice for want
of memory while other simulations ran beside it, and was run again alone with
the same command. Every own check of ``make signoff`` passes.

What changed since 1.3, and why (*Design review findings*, sections Faults
found in release 1.3 and Faults found in the layout flow of release 1.4):

- The order between a PC's row and column queues is kept by the other
  queue's write pointer, recorded with each word, instead of stamps compared
  modulo 512, so it is exact however long a word waits, and the loss barrier
  and the refresh's bank mask use the same relation (row 25).
- A host ACT that finds its bank's refresh pending waits for it instead of
  being discarded (row 26).
- The register file ignores the AXI slave's request at the first core edge
  after core reset, so no register is written at power-up (row 27). Every
  reset synchronizer output is registered once in its receiving clock before
  it fans out, so a channel reset is taken on one edge by every flop (row
  28).
- Row commands issue in the slot cycles that column commands leave free
  (row 29). A targeted refresh request that arrives as its bank's REF issues
  is kept for the next window (row 30).
- ``phy_ref_mark`` marks the first tREFI after a core reset exactly once, for
  one ch_clk cycle, for a ``core_rst_n`` pulse of any length: core reset
  clears the mark's toggle in its first cycle and the PHY side compares it
  with 0 while it sees the reset (row 31).
- The event counters no longer show counts from before a core reset (row 32).
  The queue order waits until the other queue's synchronized pointer has
  reached the recorded one, so it does not depend on when each pointer
  crosses, and the crossing constraint's reason is stated truly (row 33).
- Both levels are laid out again from synthesis in one chain, with spare
  cells at both levels, inside release 1.0's outlines, pins and pin order
  rules. The top's hold is repaired once, after the core_clk balance, on
  extracted wires; the partition's ECO repairs hold in both modes; the top
  keeps a 25 ps setup margin through its ECO stages; the balance runs up to
  six rounds and pads SRAM clock pins no further than the window's centre
  (rows 34 to 40, *Kythnos-CSEQ implementation*, section Hold at the top).
- Each RTL mend has a bench step that fails on release 1.3's RTL and passes
  on release 1.4's (*Kythnos-CSEQ testbench*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3 (``release13``)
     - Release 1.4 (``rel17``)
   * - Setup at SS, partition / top's worst between flops
     - ≥ 0
     - +107.4 / +29.1 ps
     - +72.4 / +40.2 ps (sign-off's top figure +37.3 ps)
   * - Partition hold, SS and FF, both modes
     - ≥ 0
     - +10.5 ps
     - +14.3 ps
   * - Top's own hold, SS / FF, func and shift
     - ≥ 0
     - +35.1 / +5.8 ps
     - +42.2 / +15.5 ps
   * - PHY inputs' hold at the partitions' pins, SS / TT / FF ("tool:")
     - ≥ 0
     - −257.1 / − / −146.7 ps
     - −259.1 / −190.7 / −148.2 ps
   * - Flat timing: func setup; func hold SS / FF; shift hold SS / FF
     - ≥ 0
     - +24.7; +32.5 / +5.7; +35.1 / +5.7 ps
     - +30.8; +32.6 / +6.8; +39.3 / +14.3 ps
   * - core_clk skew, top sinks and across levels, SS / FF
     - ≤ 80 and ≤ 100 ps
     - 58.0 / 43.4 ps
     - 70.6 / 51.3 ps
   * - cfg_clk skew; ch_clk skew in the partition
     - ≤ 80 ps
     - 3.8; 13.1 ps
     - 9.3; 10.1 ps
   * - Hold-buffer area, partition / top
     - < 8% / < 10%
     - 2.16% / 7.57%
     - 2.51% / 5.34%
   * - Idle power ratio: partition, top's cells, block (TT)
     - ≤ 15%
     - 10.84%, 12.86%, 11.24%
     - 10.63%, 12.90%, 11.11%
   * - Static IR drop, partition / top
     - 1.0% / 2.0%
     - 0.22% / 0.77%
     - 0.22% / 0.74%
   * - Partition utilization
     - 60%, within 3 points
     - 61.04%
     - 58.12%
   * - Placed cells: partition / top / whole block
     - about 234,000 for the block
     - 26,684 / 58,256 / 271,728
     - 25,343 / 56,101 / 258,845
   * - Spare and tie cells, partition / top
     - about 1 to 2% of the cell area
     - 420 and 56 / 864 and 114 (58.3 / 123.7 um2)
     - 420 and 56 / 864 and 114 (58.3 / 123.7 um2; spares 1.54% / 1.62% of
       the placed area)
   * - Mutants, partition all / control; top all / control
     - ≥ 85% / ≥ 70%
     - 28 of 30 / 19 of 20; 27 of 30 / 18 of 20
     - 26 of 30 / 18 of 20; 26 of 30 / 16 of 20

Every own check of ``make signoff`` passes on ``rel17``. Against release 1.3,
the top's setup, every hold figure, the flat timing, the top's hold-buffer
area, the block's idle power and the static drop are better. Thinner are the
partition's setup (+72.4 against +107.4 ps, at a sequencer path of the new
netlist), the core_clk spread at the top (70.6 against 58.0 ps: the balance
aims at a 66 ps window of its own timer and left registers about 5 ps beyond
it), the partition's hold-buffer area (2.51 against 2.16%, from the hold that
its ECO now repairs in shift mode), the top's own cells' idle ratio (12.90
against 12.86%), the partition's utilization (58.12%, from the smaller
netlist), and the mutant counts, whose survivors are new mutants drawn from the
new RTL (README, Open items).

Open in 1.4, each in ``signoff/pending`` or the README:

- The three "tool:" rows of the top (parasitics of 624 abutted nets, port
  buffers at 616 ports, hold on 592 PHY inputs). Flat timing stands in and
  meets every path.
- Surviving mutants of both levels (README, Open items). The bench steps
  ``precharge_wait`` and ``row_past_read``, added after run ``rel17``, fail
  six of the new survivors on copies of the RTL; three more cannot break a
  rule of the specification; the top's survivors of release 1.3 still
  want better tests. On the new bench sign-off's mutant check at the top
  catches 26 of 30 and 18 of 20 (run ``ci17``); the partition's has not run
  on it.

The hand-off set keeps release 1.0's outlines, pins and pin order at both
levels. Every file of it is new, since both levels were laid out again
(*Kythnos-CSEQ integration notes*, section Hand-off views). Its
``MANIFEST.sha256`` names commit 4313a13 with local changes (the partition's
routed picture, which ``make signoff`` draws again), at which it was written;
its GDS files have the checksums that the sign-off runs recorded.

Release 1.3
===========

Release 1.3 puts spare cells into release 1.2's routed layouts, so that the
next functional change can be made in the metal layers alone. It is the commit
that first gives this note (tag ``v1.3``). Its layouts, sign-off runs and own
checks are those of run ``release13``, which ``make signoff
SIGNOFF_FLAGS=--record`` made from a clean checkout of commit 5fa6292 on an
empty build folder. The commits from there to the release change documents,
run records, the reason text of the PHY-hold row in ``signoff/pending``, and
the hand-off target, which adds each level's routed DEF to its set. ``make
release`` on the same checkout (run ``release13_bars``, sign-off version 1.6d)
passes ``cseq_chan`` (SIGNOFF PASS, 29 checks, its frozen, goals and record
checks among them) and fails ``cseq_top`` on its three "tool:" rows alone
(SIGNOFF FAIL: 28 passed; failed: parasitics, slack, electrical), as release
1.2's bars did; the top's frozen check, goals and record check pass. The
"tool:" rows were tried again in both runs and fail with release 1.2's
figures. The hand-off set of release 1.3 is that checkout's ``build/handoff``,
written again by ``make handoff`` at this note's commit after the two runs, so
that it holds the routed DEFs. Its ``MANIFEST.sha256`` names that commit, and
its GDS files have the checksums that the sign-off runs recorded.

What changed since 1.2, and why:

- A stage ``11_spares`` follows each level's last routed stage of release
  1.2: the partition's ``10_eco`` and the top's ``10_mend``. It places
  clusters of spare gates and scan flops on the sites of fillers and decaps,
  ties every spare input to its cluster's tie cell, leaves every output open
  and routes only the new tie nets. The partition's views are written again
  from its new database, and the top's stage reads them.
- The partition has 28 clusters on a 4 by 7 grid, the top 54 on 30 x 25 um
  squares over its logic and three at the configuration registers, their
  distribution and the refresh timebase, sized for release 1.4's change of
  REF_WIN (*Kythnos-CSEQ implementation*, section Release 1.3: spare cells
  for metal-only ECOs).
- The bench gains a step in ``powerdown`` (``eco/4_read_gate_run.patch``) in
  which a read request reaches a partition port while the top still sees both
  channels of the pair in power-down. A copy of ``top_clk_rst`` without the
  ``rsv_req_vld`` term in the port gates' enable, which passed every run of
  release 1.2's bench, now fails it (``make bench-read-gate-check``).
- The scan shift check and the clock figures set the spare flops apart, and
  ``make figures-cells``, now among the own checks of ``make signoff``, counts
  the spares as kinds of their own and checks their ties and reach.
- The RTL, the outline, pins, pin order, clock trees and placement of every
  cell are release 1.2's. ``make ... SPARES=`` builds release 1.2 from later
  commits.

.. list-table::
   :header-rows: 1

   * - Frozen check against release 1.2
     - Kept, all passing
     - Cells added, removed, resized, moved
     - Nets rerouted
   * - ``cseq_chan`` (against ``10_eco``)
     - outline, pins, pin order, logic, placement, clock tree
     - 476, 0, 0, 0
     - 116 (56 new tie nets and 60 moved by the router)
   * - ``cseq_top`` (against ``10_mend``)
     - outline, pins, pin order, logic, placement, clock tree
     - 978, 0, 0, 0
     - 464 (114 new tie nets and about 350 moved by the router)

The logic and clock tree items let the spare flops pass under
``frozen.except``, since they count them as added registers although their
inputs are tied and their outputs unread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2 (``release12_final``)
     - Release 1.3 (``release13``)
   * - Spare cells and tie cells, partition / top
     - about 1 to 2% of the cell area
     - none
     - 476 (58.3 um2, 1.47%) / 978 (123.7 um2, 1.58%)
   * - Setup at SS, partition / top
     - ≥ 0
     - +107.4 / +29.1 ps
     - +107.4 / +29.1 ps
   * - Top's own hold, SS / FF, func and shift
     - ≥ 0
     - +35.1 / +5.8 ps
     - +35.1 / +5.8 ps
   * - Flat timing: func setup; func hold SS / FF; shift hold SS / FF
     - ≥ 0
     - +24.7; +32.8 / +5.7; +35.1 / +5.7 ps
     - +24.7; +32.5 / +5.7; +35.1 / +5.7 ps
   * - core_clk skew, top sinks and across levels, SS / FF
     - ≤ 80 and ≤ 100 ps
     - 58.0 / 43.4 ps
     - 58.0 / 43.4 ps
   * - Hold-buffer area, partition / top
     - < 8% / < 10%
     - 2.19% / 7.69%
     - 2.16% / 7.57%
   * - Idle power ratio: partition, top's cells, block (TT)
     - ≤ 15%
     - 10.84%, 12.86%, 11.24%
     - 10.84%, 12.86%, 11.24%
   * - Partition utilization
     - 60%, within 3 points
     - 60.15%
     - 61.04%
   * - Mutants at the top, all / control
     - ≥ 85% / ≥ 70%
     - 26 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Every other timing and clock figure of the README's table is within 0.2 ps of
release 1.2's (cfg_clk's mean insertion is 443.6 against 443.4 ps). The func
hold at SS in flat timing is 0.3 ps lower, on a TSV output
beside nets that the router moved, and the binding hold figure at FF is
unchanged (run record *Spare cells on release 1.2's layouts*).

Closed in 1.3: spare cells at both levels for metal-only ECOs, with their
frozen checks and goals; the bench's blind spot for a read request lost at a
port gate.

Open in 1.3, each in ``signoff/pending`` or the README:

- The three "tool:" rows of the top (parasitics of 624 abutted nets, port
  buffers at 616 ports, hold on 592 PHY inputs at −257.1 ps SS and −146.7 ps
  FF). Flat timing stands in and meets every path. The PHY-hold row now cites
  this release's flat timing and own hold.
- The tXP-load mutant acts only at tXP 0, outside the legal range.
- Hold margins at FF are thin: +5.8 ps at the top's own endpoints and +5.7 ps
  in flat timing.

The hand-off set keeps release 1.2's outline, pins and pin order at both
levels and the partition's LEF, which is equal byte for byte. The GDS files,
the netlists and the parasitics carry the spares, and each set now holds its
level's routed DEF. The Liberty views were written again from the new
layouts. Their tables have moved breakpoints, and the values that we compared
differ from release 1.2's by fractions of a ps (*Kythnos-CSEQ integration
notes*, section Spare cells).

Release 1.2
===========

Release 1.2 balances core_clk on release 1.1's routed top, the one target of
the specification that release 1.1 missed. It is commit fc073ca (tag
``v1.2``), the commit that first gave this note. Its layouts, sign-off runs and own checks are those of
run ``release12_final``, which ``make signoff SIGNOFF_FLAGS=--record`` made from a
clean checkout of commit 1e595c9 on an empty build folder; the commits from
there to the release change documents and run records only, and that run's
``runs/signoff.csv`` came out equal to the committed one. ``make release`` on the
same checkout (run ``release12_bars``, sign-off version 1.6d) passes ``cseq_chan``
(SIGNOFF PASS, 29 checks, its frozen and record checks among them) and fails
``cseq_top`` on its three "tool:" rows alone (SIGNOFF FAIL: 28 passed; failed:
parasitics, slack, electrical), as release 1.1's bars did; the top's frozen
check, goals and record check pass. The "tool:" rows were tried again in both
runs and fail with release 1.1's figures. The hand-off set of release 1.2 is
that checkout's ``build/handoff``, whose ``MANIFEST.sha256`` names commit 1e595c9.

What changed since 1.1, and why:

- Two stages follow release 1.1's ``8_fix`` on the routed top. ``9_balance``
  resizes the clock buffers that drive more than they can on the way to late
  registers, pads early subtrees below their gates or on the free tree (never
  ahead of a gate, so that power-down still stops each gated tree), brings
  each SRAM clock pin to its tracker's registers and hangs the lockup latches
  behind the partitions on their partitions' core_clk pin nets (review row
  24). ``10_mend`` mends the hold that this moves, in all four scenes.
- All sinks aim at one target, 616.4 ps at SS, the mean of the partitions'
  registers in flat timing, within a 66 ps window (*Kythnos-CSEQ
  implementation*, section Release 1.2: core_clk balanced on release 1.1's
  top). The tree builder had balanced each gated tree on its own below its
  gate at the root, so the free-clock units came early and the gated trackers
  and schedulers late.
- The partition, the RTL, the outline, pins and pin order are release 1.1's.
  ``make ... BALANCE=`` builds release 1.1 from later commits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1 (``release11``)
     - Release 1.2 (``release12_final``)
   * - core_clk skew, top registers and SRAM clock pins, SS / FF
     - ≤ 80 ps
     - 152.4 / 90.5 ps (106.0 / 75.6 ps at the registers alone)
     - 58.0 / 43.4 ps (53.0 / 31.5 ps at the registers alone)
   * - core_clk skew over all sinks of both levels, SS / FF
     - ≤ 100 ps
     - 152.4 / 90.5 ps
     - 58.0 / 43.4 ps
   * - SRAM clock pins against their trackers' registers (mean), SS
     - within 80 ps
     - up to 135.1 ps ahead
     - 29.8 ps ahead to 33.5 ps behind
   * - core_clk insertion, top registers, SS (mean)
     - 595 ps ± 80
     - 603.3 ps
     - 603.2 ps
   * - core_clk trunk to the partition pins, SS
     - 350 ps planned
     - not recorded (release 1.0's trees: 356.2 to 375.6 ps in ``clocks2``)
     - 361.1 to 377.1 ps
   * - Setup at SS, top
     - ≥ 0
     - +11.1 ps
     - +29.1 ps
   * - Top's own hold, SS / FF, func and shift
     - ≥ 0
     - +41.9 / +13.4 ps, +40.6 / +13.4 ps
     - +35.1 / +5.8 ps in both modes
   * - Flat timing: func setup; func hold SS / FF; shift hold SS / FF
     - ≥ 0
     - +3.6; +18.1 / +6.4; +36.9 / +9.1 ps
     - +24.7; +32.8 / +5.7; +35.1 / +5.7 ps
   * - Hold-buffer area, top
     - < 10%
     - 7.49%
     - 7.69%
   * - Idle power ratio: partition, top's cells, block (TT)
     - ≤ 15%
     - 10.84%, 12.71%, 11.21%
     - 10.84%, 12.86%, 11.24%

.. list-table::
   :header-rows: 1

   * - Frozen check against release 1.1's top (``8_fix``)
     - Kept, all passing
     - Cells added, removed, resized, moved
     - Nets rerouted
   * - ``cseq_top``
     - outline, pins, pin order, logic
     - 386, 0, 2,009, 124
     - 3,228

The clock tree and placement are not kept, since the balance changes the
trees and legalization moves the resized buffers; the balance's own targets
(no cell of release 1.1 removed, at most 1,000 added) pass.

Four release runs led here (run record *Clock balance on release 1.1's top*).
The first, ``release12_try``, on the balance before its latch step, failed flat
timing in shift at FF (−23.6 ps) at seven lockup latches that take a
partition's scan output, which the balance had moved later and which neither
the mend nor the top's sign-off can see, since both read the partition's
functional views; the latch step closed it. ``release12`` and
``release12_rebuild`` (the latter on a new machine) gave ``release12_final``'s
figures but were stopped in their last own checks at the end of a session.

Closed in 1.2: core_clk skew at the top's sinks (limit 80 ps) and across
levels (limit 100 ps) at SS and FF, with the SRAM clock pins within 80 ps of
their trackers' registers; with it, every target of the specification that
the project's own checks judge passes.

Open in 1.2, each in ``signoff/pending`` or the review table:

- The three "tool:" rows of the top (parasitics of 624 abutted nets, port
  buffers at 616 ports, hold on 592 PHY inputs at −257.1 ps SS and −146.7 ps
  FF). Flat timing stands in and meets every path. The "tool:" row of the PHY
  hold cites the top's own hold of ``release12_try`` (+37.4 / +5.8 ps); this
  release's is +35.1 / +5.8 ps (targets table below), still met.
- The bench cannot see a read request lost at a port gate (a copy without the
  ``rsv_req_vld`` term passes every run), and the tXP-load mutant acts only at
  tXP 0, outside the legal range.
- Hold margins at FF are thin: the top's own +5.8 ps, and +5.7 ps in flat
  timing, which times the partitions inside the top, against +10.5 ps for the
  partition alone.

The hand-off set keeps release 1.1's outline, pins and pin order at both
levels, and the partition is release 1.1's layout, rebuilt from the same
inputs with the same figures in every check; the top's GDS, netlists, Liberty
views, parasitics and resolved constraints are new (*Kythnos-CSEQ integration notes*, section Hand-off views).

Targets and results of release 1.2
----------------------------------

All figures are from run ``release12_final`` (commit 1e595c9, ``make signoff``
on a clean checkout at 8 threads for the partition and 4 for the top) unless
the Run column names another run of ``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition
     - Top
     - Run
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 28 checks
     - OPEN: 27 pass, open on the three "tool:" rows
     - release12_final
   * - Frozen against the release before (partition: 1.0; top: 1.1's routed top)
     - kept items unchanged
     - outline, pins, pin order: pass
     - outline, pins, pin order, logic: pass
     - release12_final
   * - The balance's own targets (top)
     - no cell of 1.1 removed; ≤ 1,000 added
     -
     - 0 removed, 386 added (2,009 resized, 124 moved)
     - release12_final
   * - Release bars (``signoff run --release``)
     - nothing open
     - PASS, 29 checks
     - FAIL on the three "tool:" rows alone (28 pass)
     - release12_bars
   * - Mutants, all and control
     - ≥ 85% and ≥ 70%
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
     - release12_final
   * - Setup at SS, routed, both modes
     - ≥ 0
     - +107.4 ps
     - +29.1 ps
     - release12_final
   * - Hold at SS and FF, routed, both modes
     - ≥ 0
     - +10.5 ps
     - own endpoints: +35.1 / +5.8 ps in func and in shift; PHY inputs −257.1 / −146.7 ps ("tool:")
     - release12_final (``make top-own-hold`` for the top's own)
   * - Flat timing across the hierarchy, SS and FF
     - ≥ 0
     -
     - func: setup +24.7 ps, hold +32.8 / +5.7 ps; shift: hold +35.1 / +5.7 ps; 624 abutted nets bridged
     - release12_final
   * - Sustained column rate (``bench_col_per_kcycle``)
     - ≥ 7,996
     - 8,000
     - 8,000
     - release12_final
   * - Uncontended latency (``bench_col_latency_max``)
     - ≤ 11 cycles
     - 10
     - 10
     - release12_final
   * - Outline
     - ≤ 6,770 um2, height/width 1.95 to 2.05; ≤ 96,000 um2
     - 6,767.7 um2, 1.982 (release 1.0's)
     - 95,990 um2 (release 1.0's)
     - release12_final
   * - Placed cells, whole block
     - about 234,000 (first estimate)
     - 26,208
     - 57,278; whole block 266,942 placed
     - release12_final
   * - Partition utilization
     - 60%, within 3 points
     - 60.15%
     -
     - release12_final
   * - Channels between partitions
     - ≤ 12 um
     -
     - 9.828 um
     - release12_final
   * - SLVT share
     - ≤ 32%
     - 0%
     - 0%
     - release12_final
   * - Static IR drop per rail
     - 1.0% / 2.0%
     - 0.22%
     - 0.77%
     - release12_final
   * - Insertion ch_clk / cfg_clk / core_clk, mean within 80 ps
     - 350 / 420 / 595 ps
     - ch_clk 356.4 ps
     - cfg_clk 443.4 ps; core_clk 603.2 ps at the top's registers, 613.2 to 629.2 ps at the partitions', 617.4 ps over both levels
     - release12_final
   * - Skew per domain
     - ≤ 80 ps
     - ch_clk 13.1 ps, core_clk 8.1 ps
     - core_clk 58.0 ps at the top's registers and SRAM clock pins (53.0 ps at the registers alone), cfg_clk 3.8 ps
     - release12_final
   * - core_clk skew across levels
     - ≤ 100 ps
     -
     - 58.0 ps; means 18.5 ps apart
     - release12_final
   * - Hold-buffer area
     - < 8% / < 10%
     - 2.19%
     - 7.69% (every HB cell counted)
     - release12_final
   * - Idle power ratio, all channels in power-down
     - ≤ 15%
     - 10.84% (TT)
     - 12.86% of the top's own cells, 11.24% of the whole block (TT)
     - release12_final
   * - Scan shift through every chain
     - all pass
     - 8 chains
     - 8 chains through the top and all eight partitions
     - release12_final
   * - Four-state check after reset
     - no unknown control output
     -
     - pass
     - release12_final

Figures of the top rest on the partition's Liberty abstract and on the SRAM's
typical-only timing view, so they are estimates. The own checks ran on the
sign-off runs' final netlists and parasitics. The placed-cell figures count no
taps or fillers. Sign-off's DRC samples the layout, and its LVS traces metal
and vias to the cell pins, since the kit has no LVS deck.

Release 1.1
===========

Release 1.1 is the refresh fix of review rows 21 and 22 on release 1.0's
layouts, with the bench step that closes review row 20. It is commit a29f057
(tag ``v1.1``), the last commit before release 1.2's clock balance; `make ...
BALANCE=` builds it from later commits. Its layouts, sign-off runs and own
checks are those of run ``release11``, which `make signoff
SIGNOFF_FLAGS=--record` made from a clean checkout of commit 2d79a81 (run
record *Release 1.1: the refresh fix on release 1.0's layouts*); the commits
from there to a29f057 change documents and run records only. ``make release``
on that checkout (run ``release11_bars``, sign-off version 1.6d) passes
``cseq_chan`` (SIGNOFF PASS, 29 checks, its frozen and record checks among them)
and fails ``cseq_top`` on its three "tool:" rows alone (SIGNOFF FAIL: 28 passed;
failed: parasitics, slack, electrical), as release 1.0's bars did; the top's
frozen check, goals and record check pass. The hand-off set of release 1.1 is
that checkout's ``build/handoff``, whose ``MANIFEST.sha256`` names commit 2d79a81.

What changed since 1.0, and why:

- ``rtl/``, ``tb/`` and the layout scripts stay release 1.0's, so that make
  rebuilds release 1.0's layouts; ``release11`` rebuilt both equal byte for byte.
  The fix and the bench steps are patches in ``eco/``, applied to a copy of the
  sources: the refresh fix with the bench steps that show it, the bench step
  of review row 20 (``make eco-bench-checks`` runs it on a copy without the
  ``act_vld`` term, where it fails), and the tree stage's freeze of a buffer
  alone on an input, which a new layout of the partition needs.
- The partition's floorplan is frozen at release 1.0's: core size and pin
  order are committed inputs, and the floorplan stage stops on any pin out of
  place.
- The fix changes the function of 344 of the partition's 5,137 register
  inputs, whose fan-in cones hold 6,262 of the new netlist's 18,687 gates
  (``make eco-compare``). A patch of the routed partition by signal matching
  (1,505 cells) failed sign-off's equivalence proof, so the partition was laid
  out again from the fixed netlist inside the frozen floorplan. Its LEF is
  equal byte for byte to release 1.0's.
- The top keeps release 1.0's layout up to its routed ECO, which reads release
  1.0's partition views, and a second routed ECO (``8_fix``) times it with the
  new views and adds 8 hold buffers.

.. list-table::
   :header-rows: 1

   * - Frozen check against release 1.0
     - Kept, all passing
     - Cells added, removed, resized, moved
     - Nets rerouted
   * - ``cseq_chan``
     - outline, pins, pin order
     - 1,126, 1,029, 16,831, 25,082 (laid out again)
     - 27,333
   * - ``cseq_top``
     - outline, pins, pin order, clock tree, placement, logic
     - 8, 0, 0, 0
     - 16

Closed in 1.1: the two refresh deadlocks (the ``powerdown`` and ``refresh`` runs
that fail on release 1.0's RTL pass at both levels' sign-off benches); review
row 20, an activate lost at a port gate; the partition's whole sign-off with
the frozen check; every check of the top's sign-off that the command can judge,
with the frozen check and the ECO's own targets; flat timing, scan shift, the
four-state check, hold-buffer area, SLVT share, utilization, channels and idle power at both levels. The
host rule of release 1.0 is no longer needed.

Open in 1.1, each in ``signoff/pending`` or the review table:

- The three "tool:" rows of the top (parasitics of 624 abutted nets, port
  buffers at 616 ports, hold on 592 PHY inputs at −257.1 ps SS and −146.7 ps
  FF). Flat timing stands in and meets every path.
- core_clk skew, 106.0 ps at the top's registers and across levels (limits 80
  and 100), and three SRAM clock pins 88.7 to 135.1 ps ahead of their
  trackers' registers, as in release 1.0, since the top's trees are release
  1.0's.
- The bench cannot see a read request lost at a port gate (a copy without the
  ``rsv_req_vld`` term passes every run), and the tXP-load mutant acts only at
  tXP 0, outside the legal range.

The hand-off set keeps release 1.0's outline, pins, pin order and partition
LEF; both GDS files, the Liberty views, the netlists and the parasitics are
new (*Kythnos-CSEQ integration notes*, section Hand-off views).

Release 1.0
===========

Release 1.0 is commit cb2c852, the commit that first gave this note. Its layouts, sign-off runs and own
checks are those of run ``release1``, which ``make signoff SIGNOFF_FLAGS=--record``
made from a clean checkout of commit b312adb. The commits between b312adb and
the release (cb2c852) change documents, run records, the hand-off target (the top's M9
supply pins, the bump list and the manifest), figure scripts and the order of
CI's steps, and no input of a layout stage or of sign-off, so the layouts
rebuild unchanged (the routed DEFs of both levels equal those of ``chan_route6``
and ``top_route10`` byte for byte).

``make release`` applies the sign-off command's release bars at each level. Run
``release1_bars`` applied them on a new machine, with the sign-off command's
version 1.6d, to a clean checkout of commit af21d7c, the last commit before
the release, whose layouts again came out equal byte for byte. ``cseq_chan``
passes the release bars (SIGNOFF PASS, 28 checks, its recorded figures equal
to ``runs/signoff.csv``). ``cseq_top`` fails them on its three "tool:" rows alone
(SIGNOFF FAIL: 27 passed; failed: parasitics, slack, electrical), as it must
while pending rows stand, since the release bars allow nothing open; its
record check finds every figure equal to ``runs/signoff.csv``. The "tool:" rows were tried again with
version 1.6d and read as before (run record *The top's 'tool:' rows in
sign-off*, section Tried again with version 1.6d). The hand-off set of release
1.0 is that checkout's ``build/handoff``, whose ``MANIFEST.sha256`` names commit
af21d7c; ``make handoff`` at cb2c852 writes the same files, since no input
of theirs changed, with that commit in the manifest.

Closed in 1.0: the partition's whole sign-off; every check of the top's
sign-off that the command can judge, including the bench, coverage and
mutants, equivalence, crossings, gate-level simulation, DRC, LVS, drop and
setup; flat timing at SS and FF in both modes; scan shift through every chain;
hold-buffer area, SLVT share, utilization, channels and idle power at both
levels; the outline limits.

Open in 1.0, each in ``signoff/pending`` or the review table:

- The three "tool:" rows of the top (parasitics of 624 abutted nets, port
  buffers at 616 ports, hold on 592 PHY inputs at −262.2 ps SS and −146.3 ps
  FF). The cause is the command's view of an abutted hardened partition. Flat
  timing stands in and meets every path.
- core_clk skew, 106.0 ps at the top's registers and across levels (limits 80
  and 100), and three SRAM clock pins more than 80 ps ahead of their
  trackers' registers, after three attempts. The tree builder balances each
  gated tree on its own.
- Two refresh deadlocks found by the review of the later changes (*Design
  review findings*, Review of the later changes). A column word that waits
  behind an older row word (a PDE, or an ACT that the refresh holds) keeps
  its bank's refresh waiting, and the PC stops refreshing. The second case
  needs only an ACT and a read to a bank sent into its refresh window.
  Release 1.1 carries the fix; with release 1.0 the host rule of
  *Kythnos-CSEQ integration notes* (section Estimates and open items) avoids
  them. A layout of the fix from scratch (run ``fix_signoff2``) moved the
  partition's outline and doubled the top's hold repair, and was not
  released (run record *Refresh fix laid out: fix_signoff1, fix_signoff2*).
- The testbench cannot see an activate lost at a port gate, and the tXP-load
  mutant acts only at tXP 0, outside the legal range.
