# Kythnos-CSEQ

Kythnos-CSEQ is the command decoder and pseudo-channel timing sequencer for
eight channels of an HBM4 base die, in ASAP7 at 900 MHz. It takes the PHY's row
and column command words for each channel, checks and decodes them, queues them
per pseudo-channel, and replays them to the core dies on sixteen 48-bit command
slots, spaced by the core-die timers that the base die owns. Every read reserves
its cycle on one of four shared TSV return buses before it issues. The block is
one top level, `cseq_top`, holding eight copies of a hardened channel partition,
`cseq_chan`, and sixteen SRAMs of the activation tracker.

![Routed top level: eight partitions on the south edge, the SRAM band above](doc/images/cseq_top_routed_small.png)

Release 1.3 is the current release (tag `v1.3`). It is release 1.2's
layouts with spare cells for metal-only ECOs: 420 spare gates and scan flops
in 28 clusters in the partition and 864 in 57 clusters at the top, each
cluster with its tie cells, on the sites of fillers and decaps, with no cell
of release 1.2 moved, removed or resized. Both levels come from one `make
signoff` on a clean checkout (run `release13`). The partition passes the
whole sign-off (SIGNOFF PASS). The top is open only on the three rows that
the sign-off command cannot judge on an abutted hardened partition, which
start with "tool:" in `signoff/pending`, so the design as a whole is **not
signed off**. Every target of the specification that the project's own
checks judge passes. *Kythnos-CSEQ release notes* give every release, what
it changed and what it left open.

The main line is release 1.4 in progress and is **not released**. Its RTL
mends nine faults of release 1.3 in the sequencer, the resets and the queue
crossing (*Design review findings*, section Faults found in release 1.3), each
with a bench step or check that fails on release 1.3's RTL and passes on the
mended one, and make lays both levels out again from it in one chain. The
first layouts (run record *Release 1.4 repairs: the first layouts and
sign-off*) meet the partition's slack and electrical checks, but the top's
hold-buffer area is 11.19% against its limit of 10%, its own hold at FF is
+4.3 ps (release 1.3: +5.8 ps) and its setup +1.0 ps (+29.1 ps), and no whole
sign-off has passed on them yet. The table below is release 1.3's, whose
layouts build at commit 0900f0f.

## Targets and results

All figures are from run `release13` (commit 5fa6292, `make signoff` on a
clean checkout at 8 threads for the partition and 4 for the top) unless the
Run column names another run of `runs/runs.csv`.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | OPEN: 27 pass, open on the three "tool:" rows | release13 |
| Release bars (`signoff run --release`) | nothing open | PASS, 29 checks | FAIL on the three "tool:" rows alone (28 pass, frozen, goals and record among them) | release13_bars |
| Frozen against release 1.2's routed layouts | kept items unchanged | outline, pins, pin order, logic, placement, clock tree: pass | outline, pins, pin order, logic, placement, clock tree: pass | release13 |
| The spare stage's own targets | no cell of 1.2 removed, moved or resized; cells added are the spares and their ties | 476 added, 0 removed, 0 resized, 0 moved | 978 added, 0 removed, 0 resized, 0 moved | release13 |
| Spare cells | about 1 to 2% of the level's cell area, every cell within reach | 420 spares and 56 tie cells, 58.3 um2 (1.47%); every cell within 15.9 um of a cluster (reach 18 um) | 864 spares and 114 tie cells, 123.7 um2 (1.58%); every cell within 28.7 um (reach 30 um) | release13 |
| Mutants, all and control | ≥ 85% and ≥ 70% | 28 of 30, 19 of 20 | 27 of 30, 18 of 20 | release13 |
| Setup at SS, routed, both modes | ≥ 0 | +107.4 ps | +29.1 ps | release13 |
| Hold at SS and FF, routed, both modes | ≥ 0 | +10.5 ps | own endpoints: +35.1 / +5.8 ps in func and in shift; PHY inputs −257.1 / −146.7 ps ("tool:") | release13 (`make top-own-hold` for the top's own) |
| Flat timing across the hierarchy, SS and FF | ≥ 0 | | func: setup +24.7 ps, hold +32.5 / +5.7 ps; shift: hold +35.1 / +5.7 ps; 624 abutted nets bridged | release13 |
| Sustained column rate (`bench_col_per_kcycle`) | ≥ 7,996 | 8,000 | 8,000 | release13 |
| Uncontended latency (`bench_col_latency_max`) | ≤ 11 cycles | 10 | 10 | release13 |
| Outline | ≤ 6,770 um2, height/width 1.95 to 2.05; ≤ 96,000 um2 | 6,767.7 um2, 1.982 (release 1.0's) | 95,990 um2 (release 1.0's) | release13 |
| Placed cells, whole block | about 234,000 (first estimate) | 26,684 | 58,256; whole block 271,728 placed | release13 |
| Partition utilization | 60%, within 3 points | 61.04% | | release13 |
| Channels between partitions | ≤ 12 um | | 9.828 um | release13 |
| SLVT share | ≤ 32% | 0% | 0% | release13 |
| Static IR drop per rail | 1.0% / 2.0% | 0.22% | 0.77% | release13 |
| Insertion ch_clk / cfg_clk / core_clk, mean within 80 ps | 350 / 420 / 595 ps | ch_clk 356.4 ps | cfg_clk 443.6 ps; core_clk 603.2 ps at the top's registers, 613.2 to 629.2 ps at the partitions', 617.4 ps over both levels | release13 |
| Skew per domain | ≤ 80 ps | ch_clk 13.1 ps, core_clk 8.2 ps | core_clk 58.0 ps at the top's registers and SRAM clock pins (53.0 ps at the registers alone), cfg_clk 3.8 ps | release13 |
| core_clk skew across levels | ≤ 100 ps | | 58.0 ps at SS, 43.4 ps at FF | release13 |
| Hold-buffer area | < 8% / < 10% | 2.16% | 7.57% (every HB cell counted) | release13 |
| Idle power ratio, all channels in power-down | ≤ 15% | 10.84% (TT) | 12.86% of the top's own cells, 11.24% of the whole block (TT) | release13 |
| Scan shift through every chain | all pass | 8 chains | 8 chains through the top and all eight partitions | release13 |
| Four-state check after reset | no unknown control output | | pass | release13 |

Figures of the top rest on the partition's Liberty abstract and on the SRAM's
typical-only timing view, so they are estimates. The own checks ran on the
sign-off runs' final netlists and parasitics. Sign-off's DRC samples the
layout, and its LVS traces metal and vias to the cell pins, since the kit has
no LVS deck.

## Building and testing

Link `build` to an empty folder on a large disk first (`ln -s
/var/cache/NAME build`). The layouts need about 20 GB.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (run by `.ci/run`): the installed tools, the bench's checks on spoiled RTL and its run with the AXI slave's power-up request, the reset synchronizer use check at both levels, sign-off's lock, design and bench checks at both levels with coverage and mutants at the top, the partition through placement with its flow checks, equivalence and early sign-off, and early sign-off of the top's netlist |
| `make signoff` | Both levels from the checkout to GDS with their hand-off views, the sign-off command at each level, then the own checks: scan shift through every chain, the four-state check, flat timing and the clock targets, area and power, placed cells and spares, and the top's own hold |
| `make release` | The sign-off command's release bars at each level, after `make signoff` on the same checkout |
| `make handoff` | The integrator's set of both levels in `build/handoff` (*Kythnos-CSEQ integration notes*, section Hand-off views) |
| `make chan-spares`, `make top-spares` | The spare stage on each level's routed database |
| `make bench-checks` | The bench's own checks, each on the RTL and a spoiled copy, and the forced run |
| `make model`, `make xcheck` | The reservation protocol's model checks and the four-state check |

Every target builds the main line: its RTL and bench, both levels laid out
from synthesis through each level's spare stage, and the top's core_clk
balance and mend. Release 1.3 and the earlier releases build at commit
0900f0f (`SPARES=`, `BALANCE=` and `ECO=` there). The patches in `eco/` and
the sign-off configurations of those releases stay in the tree, outside make
and CI (*Working on Kythnos-CSEQ*, section Changes after a release). The
stages and make targets are described in *Kythnos-CSEQ implementation*.

## Open items

Each miss stands in `signoff/pending` with its figure, and each open review
row in *Design review findings*.

Release 1.4 in progress:

- The top's hold-buffer area was 11.19% of its standard-cell area (run
  `r14_layout`) against the specification's 10%. Hold was repaired before
  the core_clk balance, on clock arrivals the balance later moved, and the
  routed stages timed without their extracted wires. Both are mended: hold is
  repaired once after the balance, on extracted wires (6.38% in run
  `r15_balance`; release 1.3: 7.57%), and the top's own hold is +41.1 ps at SS
  and +14.7 ps at FF (release 1.3: +35.1 and +5.8 ps).
- Sign-off of release 1.4's layouts (run `rel15b`, `make signoff` on a clean
  checkout of 4713997): the partition passes (SIGNOFF PASS, 27 checks), the
  top is open on its three "tool:" rows alone (26 passed), and every own
  check passes. The first such run (`rel15`) had failed the clock check on
  two late SRAM clock pins (89.4 ps against 80 ps); the balance now pads
  them once the registers' trees stop moving (76.2 ps).
- Figures thinner than release 1.3's (`rel15b`): the top's worst setup
  between flops is +17.9 ps (+29.1 ps), its core_clk sinks spread over
  76.2 ps (58.0 ps), and flat timing's functional hold at FF is +3.2 ps
  (+5.7 ps); sign-off's setup figure is 0.0 ps at lockup latches that borrow time
  behind the partitions' scan outputs. The partition's hold is +7.3 ps
  (+10.5 ps), at the event-count synchronizer in shift mode; the partition's
  ECO stage times without its extracted wires and repairs functional mode
  only (*Kythnos-CSEQ implementation*, section What is not done yet).
- `make release` has not run on release 1.4, so release 1.3 stays the current
  release, and its release note, hand-off set and the targets table below are
  release 1.3's. A trial with a 25 ps setup margin in the routed repair
  (run `setup25`, not committed) reached +31.1 ps between flops.
- The power-up request step (`make bench-powerup`), the forced run
  (`make bench-forced`, with the target at its bank's refresh, the pointer
  held in its synchronizer and the read-ahead exits of the port gates) and the
  reset synchronizer use check reach inside the design, so they run on the RTL
  in CI and never in sign-off's bench, coverage, mutants or gatesim.
- Mutants at the top on the main line (run `mut14`): 26 of 30. The
  survivors are `u_sched3.wake` inverted (only the forced run's read-ahead
  exits reach it), the tracker's `fifo_pop`, a partition's `scan_en` and its
  TRR gate enable, as in release 1.3. A survivor in the reservation client's
  bound after a write now fails the new `read_after_write` step.
- The read-ahead exits hold a row pointer one cycle in its synchronizer,
  because with the exact queue order no legal traffic puts one PC's PDX three
  cycles behind the other's.

Release 1.3:

- The top's three "tool:" rows: 624 abutted nets without parasitics, 616
  ports without a buffer at the top, and hold on 592 PHY inputs at −257.1 ps
  (SS) and −146.7 ps (FF). The sign-off command times a port from the
  level's own registers and cannot reach those inside an abutted hardened
  partition. Flat timing stands in and meets every path (+5.7 ps at FF), as
  do the top's own hold and its layout and router checks. They were tried
  again in `release13` and fail with release 1.2's figures, so the top is
  not signed off.
- Hold margins at FF are thin: +5.8 ps at the top's own endpoints and +5.7 ps
  in flat timing, which times the partitions inside the top, against +10.5 ps
  for the partition alone.
- Mutants that survive the bench at the top (run `release13`): a tracker's
  `fifo_pop` stuck at 0 in its push condition, a partition's `scan_en` stuck
  at 1 in its shift enable, a partition's TRR valid with its gate enable
  inverted, and two control mutants, the port gate held open (which changes
  no output) and the tXP load, which acts only at tXP 0, outside the legal
  range. Each still wants a better test.
- The four-state check has no spoiled run inside `make signoff`. It was seen
  to fail once on a spoiled copy of the RTL, by hand (*Four-state check*,
  section Failing inputs).
- While placing the spares, the router also rerouted 60 existing nets of the
  partition and 351 of the top next to the new tie wires, seven clock leaves
  among them. The clock and timing figures above are measured on the result.
- The partition's timing views were written again from the layout with the
  spares. Their LEF is equal byte for byte to release 1.2's, but of the
  Liberty tables, whose breakpoints moved, only samples were compared (they
  differ by fractions of a ps). The top's timing with the new views is in the
  table above.

## Tools

Only a SIGNOFF PASS from the installed sign-off command `signoff` counts as
signed off; its configuration is in `signoff/`. The project also needs
OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and the ASAP7
platform under `$FLOW_HOME`. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are named in
`tools/README.rst`.

## Documents

The documents are in `doc/`. The design is specified in *Kythnos-CSEQ design
specification* and its ports and registers in *Kythnos-CSEQ interface*. The
flow is described in *Kythnos-CSEQ implementation* and the top floorplan in
*Kythnos-CSEQ top floorplan*. *Kythnos-CSEQ integration notes* tell the
base-die integrator how to place, connect, time and power the block, and
*Kythnos-CSEQ release notes* give every release. *Kythnos-CSEQ testbench* gives
the test plan, *Kythnos-CSEQ protocol models* the model checks, and *Design
review findings* keeps the review table. `runs/` holds the run table and a
record of each run that decided something. *Working on Kythnos-CSEQ* gives the
team's working rules.
