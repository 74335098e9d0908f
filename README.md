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

Release 1.5 is the current release. It has release 1.4's RTL, which mends
nine faults of release 1.3 in the sequencer, the resets and the queue crossing
(*Design review findings*, section Faults found in release 1.3), and lays
both levels out again with three changes to the flow: the partition's hold
repair may use the kit's delay cells, and the top's core_clk balance is placed
against the partitions' registers, takes delay buffers out of late subtrees
and sizes cfg_clk's leaves (same section, Figures of release 1.4 thinner than
release 1.3's). Both levels carry spare cells for metal-only ECOs. Both come
from one `make signoff` on a clean checkout (run `rel18`). The partition passes
the whole sign-off (SIGNOFF PASS). The top is open only on the three rows that
the sign-off command cannot judge on an abutted hardened partition, which
start with "tool:" in `signoff/pending`, so the design as a whole is **not
signed off**. Every target of the specification that the project's own checks
judge passes. *Kythnos-CSEQ release notes* give every release, what it changed
and what it left open.

## Targets and results

All figures are from run `rel18` (commit 9da3cf1, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout at 8 threads for the partition and
4 for the top) unless the Run column names another run of `runs/runs.csv`.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks | OPEN: 26 pass, open on the three "tool:" rows | rel18 |
| Release bars (`signoff run --release`) | nothing open | PASS, 28 checks (record among them) | FAIL on the three "tool:" rows alone (27 pass, goals among them) | rel18_bars |
| Spare cells | about 1 to 2% of the level's cell area, every cell within reach | 420 spares (55.9 um2, 1.56% of the placed area) and 56 tie cells (2.4 um2); every cell within 15.3 um of a cluster (reach 18 um) | 864 spares (118.7 um2, 1.60%) and 114 tie cells (5.0 um2); every cell within 28.8 um (reach 30 um) | rel18 |
| Mutants, all and control | ≥ 85% and ≥ 70% | 29 of 30, 19 of 20 | 26 of 30, 18 of 20 | rel18 |
| Setup at SS, routed, both modes | ≥ 0 | +72.5 ps | +30.9 ps at the AXI output `axi_wready` (+44.0 ps between flops) | rel18 |
| Hold at SS and FF, routed, both modes | ≥ 0 | +14.2 ps | own endpoints: +37.1 / +12.4 ps in func, +27.1 / +12.4 ps in shift; PHY inputs −258.2 / −147.8 ps ("tool:") | rel18 (`make top-own-hold` for the top's own) |
| Flat timing across the hierarchy, SS and FF | ≥ 0 | | func: setup +27.3 ps, hold +37.1 / +12.3 ps; shift: hold +37.1 / +12.4 ps; 624 abutted nets bridged | rel18 |
| Sustained column rate (`bench_col_per_kcycle`) | ≥ 7,996 | 8,000 | 8,000 | rel18 |
| Uncontended latency (`bench_col_latency_max`) | ≤ 11 cycles | 10 | 10 | rel18 |
| Outline | ≤ 6,770 um2, height/width 1.95 to 2.05; ≤ 96,000 um2 | 6,767.7 um2, 1.982 (release 1.0's) | 95,990 um2 (release 1.0's) | rel18 |
| Placed cells, whole block | about 234,000 (first estimate) | 25,076 | 57,727; whole block 258,335 placed | rel18 |
| Partition utilization | 60%, within 3 points | 57.52% | | rel18 |
| Channels between partitions | ≤ 12 um | | 9.828 um | rel18 |
| SLVT share | ≤ 32% | 0% | 0% | rel18 |
| Static IR drop per rail | 1.0% / 2.0% | 0.22% | 0.74% | rel18 |
| Insertion ch_clk / cfg_clk / core_clk, mean within 80 ps | 350 / 420 / 595 ps | ch_clk 354.4 ps | cfg_clk 451.6 ps; core_clk 623.5 ps at the top's registers, 629.7 to 653.5 ps at the partitions', 640.9 ps over both levels | rel18 |
| Skew per domain | ≤ 80 ps | ch_clk 10.6 ps, core_clk 7.5 ps | core_clk 48.8 ps at the top's registers and SRAM clock pins (38.1 ps at the registers alone), cfg_clk 3.3 ps | rel18 |
| core_clk skew across levels | ≤ 100 ps | | 49.4 ps at SS, 41.2 ps at FF | rel18 |
| Hold-buffer area | < 8% / < 10% | 1.51% | 6.59% (every HB cell counted) | rel18 |
| Idle power ratio, all channels in power-down | ≤ 15% | 10.65% (TT) | 12.44% of the top's own cells, 11.04% of the whole block (TT) | rel18 |
| Scan shift through every chain | all pass | 8 chains | 8 chains through the top and all eight partitions | rel18 |
| Four-state check after reset | no unknown control output | | pass | rel18 |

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
| `make bench-checks` | The bench's own checks, each on the RTL and a spoiled copy, the run list with the partitions at QUEUE_DEPTH 12 (`make bench-depth-check`), and the forced run |
| `make model`, `make xcheck` | The reservation protocol's model checks and the four-state check |

Every target builds the main line: its RTL and bench, both levels laid out
from synthesis through each level's spare stage, and the top's core_clk
balance and mend. Release 1.4 builds at commit 4313a13, and release 1.3 and
the earlier releases at commit 0900f0f (`SPARES=`, `BALANCE=` and `ECO=` there). The patches in `eco/` and
the sign-off configurations of those releases stay in the tree, outside make
and CI (*Working on Kythnos-CSEQ*, section Changes after a release). The
stages and make targets are described in *Kythnos-CSEQ implementation*.

## Open items

Each miss stands in `signoff/pending` with its figure, and each open review
row in *Design review findings*.

- The top's three "tool:" rows: 624 abutted nets without parasitics, 616
  ports without a buffer at the top, and hold on 592 PHY inputs at −258.2 ps
  (SS), −189.0 ps (TT) and −147.8 ps (FF). The sign-off command times a port
  from the level's own registers and cannot reach those inside an abutted
  hardened partition. Flat timing stands in and meets every path (+12.3 ps
  at FF), as do the top's own hold and its layout and router checks. They
  fail in `rel18` as in releases 1.3 and 1.4, so the top is not signed off.
- Figures still thinner than release 1.3's (`release13`), each within its
  limit: the partition's setup (+72.5 against +107.4 ps, at a sequencer path
  of release 1.4's netlist), the partition's utilization (57.52 against
  61.04%, from the smaller netlist and hold cells in release 1.0's fixed
  core), the top's own hold at SS in shift mode (+27.1 against +35.1 ps, at
  `cfg_clk_out`, which nothing samples in that mode; +37.1 ps elsewhere, and
  +12.4 against +5.8 ps at FF), and the top's mutants among all (26 against
  27 of 30). *Kythnos-CSEQ release notes*, Release 1.5, gives the causes.
- Mutants that survive the bench (run `rel18`). At the top: `u_sched3.wake`
  inverted (only the forced run's read-ahead exits reach it, since with the
  exact queue order of release 1.4 no legal traffic does), a tracker's
  `fifo_pop` in its push condition, a partition's `scan_en` stuck at 1 in its
  shift enable, a partition's TRR valid with its gate enable inverted, and
  two control mutants: the port gate held open (which changes no output) and
  the tXP load at PDX, which acts only at tXP 0, outside the legal range. In
  the partition alone: the reset value of the reservation client's tCCD wait,
  which is counted away before any column command can reach the client, and
  the control mutant of the tRRD load at ACT, which acts only at tRRD 0. None
  of the partition's survivors and neither tXP mutant can break a rule of the
  specification. The top's four survivors among all mutants and the
  port-gate mutant still want a better test.
- The power-up request step (`make bench-powerup`), the forced run
  (`make bench-forced`, with the target at its bank's refresh, the pointer
  held in its synchronizer and the read-ahead exits of the port gates) and the
  reset synchronizer use check reach inside the design, so they run on the RTL
  in CI and never in sign-off's bench, coverage, mutants or gatesim.
- Queue depths other than 8 run only in `make bench-depth-check`, at
  QUEUE_DEPTH 12, on the RTL in CI, since sign-off's bench may not override a
  parameter and both levels are laid out at depth 8. Depths 6, 7 and 9 to 11
  are not run.
- The read-ahead exits hold a row pointer one cycle in its synchronizer,
  because with the exact queue order no legal traffic puts one PC's PDX three
  cycles behind the other's.
- The short core resets of the bench run with all hosts idle and equal clock
  periods only (*Kythnos-CSEQ testbench*, section What is not checked).
- The four-state check has no spoiled run inside `make signoff`. It was seen
  to fail once on a spoiled copy of the RTL, by hand (*Four-state check*,
  section Failing inputs).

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
