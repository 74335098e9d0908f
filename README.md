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

Release 1.4 is the current release. It mends nine faults of release 1.3 in
the sequencer, the resets and the queue crossing (*Design review findings*,
section Faults found in release 1.3), each with a bench step that fails on
release 1.3's RTL and passes on release 1.4's, and lays both levels out again
from the sources in one chain, with spare cells at both levels for metal-only
ECOs. Both levels come from one `make signoff` on a clean checkout (run
`rel17`). The partition passes the whole sign-off (SIGNOFF PASS). The top is
open only on the three rows that the sign-off command cannot judge on an
abutted hardened partition, which start with "tool:" in `signoff/pending`, so
the design as a whole is **not signed off**. Every target of the
specification that the project's own checks judge passes. *Kythnos-CSEQ
release notes* give every release, what it changed and what it left open.

## Targets and results

All figures are from run `rel17` (commit 4313a13, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout at 8 threads for the partition and
4 for the top) unless the Run column names another run of `runs/runs.csv`.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks | OPEN: 26 pass, open on the three "tool:" rows | rel17 |
| Release bars (`signoff run --release`) | nothing open | PASS, 28 checks (record among them) | FAIL on the three "tool:" rows alone (27 pass, goals among them) | rel17_bars |
| Spare cells | about 1 to 2% of the level's cell area, every cell within reach | 420 spares (55.9 um2, 1.54% of the placed area) and 56 tie cells (2.4 um2); every cell within 15.4 um of a cluster (reach 18 um) | 864 spares (118.7 um2, 1.62%) and 114 tie cells (5.0 um2); every cell within 28.8 um (reach 30 um) | rel17 |
| Mutants, all and control | ≥ 85% and ≥ 70% | 26 of 30, 18 of 20 | 26 of 30, 16 of 20 | rel17 |
| Setup at SS, routed, both modes | ≥ 0 | +72.4 ps | +37.3 ps (+40.2 ps between flops) | rel17 |
| Hold at SS and FF, routed, both modes | ≥ 0 | +14.3 ps | own endpoints: +42.2 / +15.5 ps in func and in shift; PHY inputs −259.1 / −148.2 ps ("tool:") | rel17 (`make top-own-hold` for the top's own) |
| Flat timing across the hierarchy, SS and FF | ≥ 0 | | func: setup +30.8 ps, hold +32.6 / +6.8 ps; shift: hold +39.3 / +14.3 ps; 624 abutted nets bridged | rel17 |
| Sustained column rate (`bench_col_per_kcycle`) | ≥ 7,996 | 8,000 | 8,000 | rel17 |
| Uncontended latency (`bench_col_latency_max`) | ≤ 11 cycles | 10 | 10 | rel17 |
| Outline | ≤ 6,770 um2, height/width 1.95 to 2.05; ≤ 96,000 um2 | 6,767.7 um2, 1.982 (release 1.0's) | 95,990 um2 (release 1.0's) | rel17 |
| Placed cells, whole block | about 234,000 (first estimate) | 25,343 | 56,101; whole block 258,845 placed | rel17 |
| Partition utilization | 60%, within 3 points | 58.12% | | rel17 |
| Channels between partitions | ≤ 12 um | | 9.828 um | rel17 |
| SLVT share | ≤ 32% | 0% | 0% | rel17 |
| Static IR drop per rail | 1.0% / 2.0% | 0.22% | 0.74% | rel17 |
| Insertion ch_clk / cfg_clk / core_clk, mean within 80 ps | 350 / 420 / 595 ps | ch_clk 354.3 ps | cfg_clk 446.5 ps; core_clk 606.7 ps at the top's registers, 624.6 to 642.9 ps at the partitions', 629.6 ps over both levels | rel17 |
| Skew per domain | ≤ 80 ps | ch_clk 10.1 ps, core_clk 7.3 ps | core_clk 70.6 ps at the top's registers and SRAM clock pins (70.6 ps at the registers alone), cfg_clk 9.3 ps | rel17 |
| core_clk skew across levels | ≤ 100 ps | | 70.6 ps at SS, 51.3 ps at FF | rel17 |
| Hold-buffer area | < 8% / < 10% | 2.51% | 5.34% (every HB cell counted) | rel17 |
| Idle power ratio, all channels in power-down | ≤ 15% | 10.63% (TT) | 12.90% of the top's own cells, 11.11% of the whole block (TT) | rel17 |
| Scan shift through every chain | all pass | 8 chains | 8 chains through the top and all eight partitions | rel17 |
| Four-state check after reset | no unknown control output | | pass | rel17 |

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

- The top's three "tool:" rows: 624 abutted nets without parasitics, 616
  ports without a buffer at the top, and hold on 592 PHY inputs at −259.1 ps
  (SS), −190.7 ps (TT) and −148.2 ps (FF). The sign-off command times a port
  from the level's own registers and cannot reach those inside an abutted
  hardened partition. Flat timing stands in and meets every path (+6.8 ps at
  FF), as do the top's own hold and its layout and router checks. They were
  tried again in `rel17` and fail as in release 1.3, so the top is not signed
  off.
- Figures thinner than release 1.3's (`release13`): the partition's setup
  (+72.4 against +107.4 ps), the core_clk spread at the top (70.6 against
  58.0 ps at SS, 51.3 against 43.4 ps at FF), cfg_clk's skew (9.3 against
  3.8 ps), the partition's hold-buffer area (2.51 against 2.16%), the top's
  own cells' idle ratio (12.90 against 12.86%) and the mutant counts. Each
  still meets its limit (*Kythnos-CSEQ release notes*, Release 1.4).
- Mutants that survive the bench (run `rel17`). At the top: `u_sched3.wake`
  inverted (only the forced run's read-ahead exits reach it), a tracker's
  `fifo_pop` in its push condition, a partition's `scan_en` stuck at 1 in its
  shift enable, a partition's TRR valid with its gate enable inverted, and
  four control mutants: the port gate held open (which changes no output),
  the tXP load at PDX, which acts only at tXP 0, outside the legal range, a
  tRTP count that restarts at 32 once expired, and a WR that loads no
  write-recovery wait. In the partition alone: the reset value of the
  reservation client's tCCD wait, the other-lap term of a queue's visible
  entries, two terms of the queue order's slot mask, and two control mutants,
  the tRRD load at ACT (acts only at tRRD 0) and a tRCD wait that an ACT sets
  to 0. Two bench steps added after `rel17` fail six of them on copies of
  the RTL: `precharge_wait` the tRTP, write-recovery and tRCD mutants (also on
  sign-off's mutant builds), and `row_past_read` the queue's other-lap term
  and both slot-mask terms (*Kythnos-CSEQ testbench*). The tXP and tRRD loads
  act only at a register value of 0 and the tCCD wait's reset value is counted
  away before any column command can reach the client, so none of the three
  can break a rule of the specification. With the new bench, sign-off's
  mutant check at the top (run `ci17`, in CI) catches 26 of 30 and 18 of 20:
  the tRTP and write-recovery mutants are caught, and the top's four
  survivors among all mutants and the port-gate control mutant still want a
  better test. The partition's mutant check has not run on the new bench.
- The power-up request step (`make bench-powerup`), the forced run
  (`make bench-forced`, with the target at its bank's refresh, the pointer
  held in its synchronizer and the read-ahead exits of the port gates) and the
  reset synchronizer use check reach inside the design, so they run on the RTL
  in CI and never in sign-off's bench, coverage, mutants or gatesim.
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
