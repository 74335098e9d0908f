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

Release 1.2 is declared and described below: the commit that first gives its
release note (tag `v1.2`). It balances core_clk on release 1.1's routed top,
which met every target of the specification but core_clk skew, and keeps
release 1.1's partition. The partition passes the whole sign-off (SIGNOFF
PASS, 28 checks, the frozen check among them). The top's whole sign-off gives
SIGNOFF OPEN: 27 checks pass, the frozen check against release 1.1's top among
them, and it is open only on the three rows that the sign-off command cannot
judge on an abutted hardened partition, which start with "tool:" in
`signoff/pending`. Both come from one `make signoff` on a clean checkout (run
`release12_final`), and `make release` on the same checkout gave the
partition the release bars' SIGNOFF PASS and failed the top on those three
rows alone (run `release12_bars`), as for releases 1.0 and 1.1. Every own
check passes, the clock check among them (core_clk skew 58.0 ps at SS against
80 ps). The design as a whole is **not signed off**: the top is not signed off
while the "tool:" rows stand.

The RTL was frozen at commit 861d5c2. Up to release 1.0 it changed four times,
each for a report, a review or a failing test named in its commit: the
register file and configuration copies on gated clocks (0321413) and the bus
port registers on gated clocks (0b00a0a), both for the idle-power check and
each after its own review, a refresh that waited for a PDE while the PDE
waited for it (859fb01), and a REF_INT written mid-interval that left PC 1 a
bank off PC 0 (dc86410). The last two were found by the testbench. Release 1.1
changes it once more, by the refresh fix, which is a patch in `eco/` that make
applies to a copy of the RTL, so that `rtl/` stays release 1.0's.

## Targets and results

All figures are from run `release12_final` (commit 1e595c9, `make signoff` on a
clean checkout at 8 threads for the partition and 4 for the top) unless the
Run column names another run of `runs/runs.csv`. They are the figures of
release 1.2. Release 1.1's are in the release note below, and release 1.0's in
run record *Release run: release1*.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | OPEN: 27 pass, open on the three "tool:" rows | release12_final |
| Frozen against the release before (partition: 1.0; top: 1.1's routed top) | kept items unchanged | outline, pins, pin order: pass | outline, pins, pin order, logic: pass | release12_final |
| The balance's own targets (top) | no cell of 1.1 removed; ≤ 1,000 added | | 0 removed, 386 added (2,009 resized, 124 moved) | release12_final |
| Release bars (`signoff run --release`) | nothing open | PASS, 29 checks | FAIL on the three "tool:" rows alone (28 pass) | release12_bars |
| Mutants, all and control | ≥ 85% and ≥ 70% | 28 of 30, 19 of 20 | 26 of 30, 18 of 20 | release12_final |
| Setup at SS, routed, both modes | ≥ 0 | +107.4 ps | +29.1 ps | release12_final |
| Hold at SS and FF, routed, both modes | ≥ 0 | +10.5 ps | own endpoints: +35.1 / +5.8 ps in func and in shift; PHY inputs −257.1 / −146.7 ps ("tool:") | release12_final (`make top-own-hold` for the top's own) |
| Flat timing across the hierarchy, SS and FF | ≥ 0 | | func: setup +24.7 ps, hold +32.8 / +5.7 ps; shift: hold +35.1 / +5.7 ps; 624 abutted nets bridged | release12_final |
| Sustained column rate (`bench_col_per_kcycle`) | ≥ 7,996 | 8,000 | 8,000 | release12_final |
| Uncontended latency (`bench_col_latency_max`) | ≤ 11 cycles | 10 | 10 | release12_final |
| Outline | ≤ 6,770 um2, height/width 1.95 to 2.05; ≤ 96,000 um2 | 6,767.7 um2, 1.982 (release 1.0's) | 95,990 um2 (release 1.0's) | release12_final |
| Placed cells, whole block | about 234,000 (first estimate) | 26,208 | 57,278; whole block 266,942 placed | release12_final |
| Partition utilization | 60%, within 3 points | 60.15% | | release12_final |
| Channels between partitions | ≤ 12 um | | 9.828 um | release12_final |
| SLVT share | ≤ 32% | 0% | 0% | release12_final |
| Static IR drop per rail | 1.0% / 2.0% | 0.22% | 0.77% | release12_final |
| Insertion ch_clk / cfg_clk / core_clk, mean within 80 ps | 350 / 420 / 595 ps | ch_clk 356.4 ps | cfg_clk 443.4 ps; core_clk 603.2 ps at the top's registers, 613.2 to 629.2 ps at the partitions', 617.4 ps over both levels | release12_final |
| Skew per domain | ≤ 80 ps | ch_clk 13.1 ps, core_clk 8.1 ps | core_clk 58.0 ps at the top's registers and SRAM clock pins (53.0 ps at the registers alone), cfg_clk 3.8 ps | release12_final |
| core_clk skew across levels | ≤ 100 ps | | 58.0 ps; means 18.5 ps apart | release12_final |
| Hold-buffer area | < 8% / < 10% | 2.19% | 7.69% (every HB cell counted) | release12_final |
| Idle power ratio, all channels in power-down | ≤ 15% | 10.84% (TT) | 12.86% of the top's own cells, 11.24% of the whole block (TT) | release12_final |
| Scan shift through every chain | all pass | 8 chains | 8 chains through the top and all eight partitions | release12_final |
| Four-state check after reset | no unknown control output | | pass | release12_final |

Figures of the top rest on the partition's Liberty abstract and on the SRAM's
typical-only timing view, so they are estimates. The own checks ran on the
sign-off runs' final netlists and parasitics. The placed-cell figures count no
taps or fillers. Sign-off's DRC samples the layout, and its LVS traces metal
and vias to the cell pins, since the kit has no LVS deck.

## Release 1.2

Release 1.2 balances core_clk on release 1.1's routed top, the one target of
the specification that release 1.1 missed. It is the commit that first gives
this note (tag `v1.2`). Its layouts, sign-off runs and own checks are those of
run `release12_final`, which `make signoff SIGNOFF_FLAGS=--record` made from a
clean checkout of commit 1e595c9 on an empty build folder; the commits from
there to the release change documents and run records only, and that run's
`runs/signoff.csv` came out equal to the committed one. `make release` on the
same checkout (run `release12_bars`, sign-off version 1.6d) passes `cseq_chan`
(SIGNOFF PASS, 29 checks, its frozen and record checks among them) and fails
`cseq_top` on its three "tool:" rows alone (SIGNOFF FAIL: 28 passed; failed:
parasitics, slack, electrical), as release 1.1's bars did; the top's frozen
check, goals and record check pass. The "tool:" rows were tried again in both
runs and fail with release 1.1's figures. The hand-off set of release 1.2 is
that checkout's `build/handoff`, whose `MANIFEST.sha256` names commit 1e595c9.

What changed since 1.1, and why:

- Two stages follow release 1.1's `8_fix` on the routed top. `9_balance`
  resizes the clock buffers that drive more than they can on the way to late
  registers, pads early subtrees below their gates or on the free tree (never
  ahead of a gate, so that power-down still stops each gated tree), brings
  each SRAM clock pin to its tracker's registers and hangs the lockup latches
  behind the partitions on their partitions' core_clk pin nets (review row
  24). `10_mend` mends the hold that this moves, in all four scenes.
- All sinks aim at one target, 616.4 ps at SS, the mean of the partitions'
  registers in flat timing, within a 66 ps window (*Kythnos-CSEQ
  implementation*, section Release 1.2: core_clk balanced on release 1.1's
  top). The tree builder had balanced each gated tree on its own below its
  gate at the root, so the free-clock units came early and the gated trackers
  and schedulers late.
- The partition, the RTL, the outline, pins and pin order are release 1.1's.
  `make ... BALANCE=` builds release 1.1 from later commits.

| Figure | Limit | Release 1.1 (`release11`) | Release 1.2 (`release12_final`) |
|---|---|---|---|
| core_clk skew, top registers and SRAM clock pins, SS / FF | ≤ 80 ps | 152.4 / 90.5 ps (106.0 / 75.6 ps at the registers alone) | 58.0 / 43.4 ps (53.0 / 31.5 ps at the registers alone) |
| core_clk skew over all sinks of both levels, SS / FF | ≤ 100 ps | 152.4 / 90.5 ps | 58.0 / 43.4 ps |
| SRAM clock pins against their trackers' registers (mean), SS | within 80 ps | up to 135.1 ps ahead | 29.8 ps ahead to 33.5 ps behind |
| core_clk insertion, top registers, SS (mean) | 595 ps ± 80 | 603.3 ps | 603.2 ps |
| core_clk trunk to the partition pins, SS | 350 ps planned | not recorded (release 1.0's trees: 356.2 to 375.6 ps in `clocks2`) | 361.1 to 377.1 ps |
| Setup at SS, top | ≥ 0 | +11.1 ps | +29.1 ps |
| Top's own hold, SS / FF, func and shift | ≥ 0 | +41.9 / +13.4 ps, +40.6 / +13.4 ps | +35.1 / +5.8 ps in both modes |
| Flat timing: func setup; func hold SS / FF; shift hold SS / FF | ≥ 0 | +3.6; +18.1 / +6.4; +36.9 / +9.1 ps | +24.7; +32.8 / +5.7; +35.1 / +5.7 ps |
| Hold-buffer area, top | < 10% | 7.49% | 7.69% |
| Idle power ratio: partition, top's cells, block (TT) | ≤ 15% | 10.84%, 12.71%, 11.21% | 10.84%, 12.86%, 11.24% |

| Frozen check against release 1.1's top (`8_fix`) | Kept, all passing | Cells added, removed, resized, moved | Nets rerouted |
|---|---|---|---|
| `cseq_top` | outline, pins, pin order, logic | 386, 0, 2,009, 124 | 3,228 |

The clock tree and placement are not kept, since the balance changes the
trees and legalization moves the resized buffers; the balance's own targets
(no cell of release 1.1 removed, at most 1,000 added) pass.

Four release runs led here (run record *Clock balance on release 1.1's top*).
The first, `release12_try`, on the balance before its latch step, failed flat
timing in shift at FF (−23.6 ps) at seven lockup latches that take a
partition's scan output, which the balance had moved later and which neither
the mend nor the top's sign-off can see, since both read the partition's
functional views; the latch step closed it. `release12` and
`release12_rebuild` (the latter on a new machine) gave `release12_final`'s
figures but were stopped in their last own checks at the end of a session.

Closed in 1.2: core_clk skew at the top's sinks (limit 80 ps) and across
levels (limit 100 ps) at SS and FF, with the SRAM clock pins within 80 ps of
their trackers' registers; with it, every target of the specification that
the project's own checks judge passes.

Open in 1.2, each in `signoff/pending` or the review table:

- The three "tool:" rows of the top (parasitics of 624 abutted nets, port
  buffers at 616 ports, hold on 592 PHY inputs at −257.1 ps SS and −146.7 ps
  FF). Flat timing stands in and meets every path. The "tool:" row of the PHY
  hold cites the top's own hold of `release12_try` (+37.4 / +5.8 ps); this
  release's is +35.1 / +5.8 ps (table above), still met.
- The bench cannot see a read request lost at a port gate (a copy without the
  `rsv_req_vld` term passes every run), and the tXP-load mutant acts only at
  tXP 0, outside the legal range.
- Hold margins at FF are thin: the top's own +5.8 ps, and +5.7 ps in flat
  timing, which times the partitions inside the top, against +10.5 ps for the
  partition alone.

The hand-off set keeps release 1.1's outline, pins and pin order at both
levels, and the partition is release 1.1's layout, rebuilt from the same
inputs with the same figures in every check; the top's GDS, netlists, Liberty
views, parasitics and resolved constraints are new (*Kythnos-CSEQ integration notes*, section Hand-off views).

## Release 1.1

Release 1.1 is the refresh fix of review rows 21 and 22 on release 1.0's
layouts, with the bench step that closes review row 20. It is commit a29f057
(tag `v1.1`), the last commit before release 1.2's clock balance; `make ...
BALANCE=` builds it from later commits. Its layouts, sign-off runs and own
checks are those of run `release11`, which `make signoff
SIGNOFF_FLAGS=--record` made from a clean checkout of commit 2d79a81 (run
record *Release 1.1: the refresh fix on release 1.0's layouts*); the commits
from there to a29f057 change documents and run records only. `make release`
on that checkout (run `release11_bars`, sign-off version 1.6d) passes
`cseq_chan` (SIGNOFF PASS, 29 checks, its frozen and record checks among them)
and fails `cseq_top` on its three "tool:" rows alone (SIGNOFF FAIL: 28 passed;
failed: parasitics, slack, electrical), as release 1.0's bars did; the top's
frozen check, goals and record check pass. The hand-off set of release 1.1 is
that checkout's `build/handoff`, whose `MANIFEST.sha256` names commit 2d79a81.

What changed since 1.0, and why:

- `rtl/`, `tb/` and the layout scripts stay release 1.0's, so that make
  rebuilds release 1.0's layouts; `release11` rebuilt both equal byte for byte.
  The fix and the bench steps are patches in `eco/`, applied to a copy of the
  sources: the refresh fix with the bench steps that show it, the bench step
  of review row 20 (`make eco-bench-checks` runs it on a copy without the
  `act_vld` term, where it fails), and the tree stage's freeze of a buffer
  alone on an input, which a new layout of the partition needs.
- The partition's floorplan is frozen at release 1.0's: core size and pin
  order are committed inputs, and the floorplan stage stops on any pin out of
  place.
- The fix changes the function of 344 of the partition's 5,137 register
  inputs, whose fan-in cones hold 6,262 of the new netlist's 18,687 gates
  (`make eco-compare`). A patch of the routed partition by signal matching
  (1,505 cells) failed sign-off's equivalence proof, so the partition was laid
  out again from the fixed netlist inside the frozen floorplan. Its LEF is
  equal byte for byte to release 1.0's.
- The top keeps release 1.0's layout up to its routed ECO, which reads release
  1.0's partition views, and a second routed ECO (`8_fix`) times it with the
  new views and adds 8 hold buffers.

| Frozen check against release 1.0 | Kept, all passing | Cells added, removed, resized, moved | Nets rerouted |
|---|---|---|---|
| `cseq_chan` | outline, pins, pin order | 1,126, 1,029, 16,831, 25,082 (laid out again) | 27,333 |
| `cseq_top` | outline, pins, pin order, clock tree, placement, logic | 8, 0, 0, 0 | 16 |

Closed in 1.1: the two refresh deadlocks (the `powerdown` and `refresh` runs
that fail on release 1.0's RTL pass at both levels' sign-off benches); review
row 20, an activate lost at a port gate; the partition's whole sign-off with
the frozen check; every check of the top's sign-off that the command can judge,
with the frozen check and the ECO's own targets; flat timing, scan shift, the
four-state check, hold-buffer area, SLVT share, utilization, channels and idle power at both levels. The
host rule of release 1.0 is no longer needed.

Open in 1.1, each in `signoff/pending` or the review table:

- The three "tool:" rows of the top (parasitics of 624 abutted nets, port
  buffers at 616 ports, hold on 592 PHY inputs at −257.1 ps SS and −146.7 ps
  FF). Flat timing stands in and meets every path.
- core_clk skew, 106.0 ps at the top's registers and across levels (limits 80
  and 100), and three SRAM clock pins 88.7 to 135.1 ps ahead of their
  trackers' registers, as in release 1.0, since the top's trees are release
  1.0's.
- The bench cannot see a read request lost at a port gate (a copy without the
  `rsv_req_vld` term passes every run), and the tXP-load mutant acts only at
  tXP 0, outside the legal range.

The hand-off set keeps release 1.0's outline, pins, pin order and partition
LEF; both GDS files, the Liberty views, the netlists and the parasitics are
new (*Kythnos-CSEQ integration notes*, section Hand-off views).

## Release 1.0

Release 1.0 is commit cb2c852, the commit that first gave this note. Its layouts, sign-off runs and own
checks are those of run `release1`, which `make signoff SIGNOFF_FLAGS=--record`
made from a clean checkout of commit b312adb. The commits between b312adb and
the release (cb2c852) change documents, run records, the hand-off target (the top's M9
supply pins, the bump list and the manifest), figure scripts and the order of
CI's steps, and no input of a layout stage or of sign-off, so the layouts
rebuild unchanged (the routed DEFs of both levels equal those of `chan_route6`
and `top_route10` byte for byte).

`make release` applies the sign-off command's release bars at each level. Run
`release1_bars` applied them on a new machine, with the sign-off command's
version 1.6d, to a clean checkout of commit af21d7c, the last commit before
the release, whose layouts again came out equal byte for byte. `cseq_chan`
passes the release bars (SIGNOFF PASS, 28 checks, its recorded figures equal
to `runs/signoff.csv`). `cseq_top` fails them on its three "tool:" rows alone
(SIGNOFF FAIL: 27 passed; failed: parasitics, slack, electrical), as it must
while pending rows stand, since the release bars allow nothing open; its
record check finds every figure equal to `runs/signoff.csv`. The "tool:" rows were tried again with
version 1.6d and read as before (run record *The top's 'tool:' rows in
sign-off*, section Tried again with version 1.6d). The hand-off set of release
1.0 is that checkout's `build/handoff`, whose `MANIFEST.sha256` names commit
af21d7c; `make handoff` at cb2c852 writes the same files, since no input
of theirs changed, with that commit in the manifest.

Closed in 1.0: the partition's whole sign-off; every check of the top's
sign-off that the command can judge, including the bench, coverage and
mutants, equivalence, crossings, gate-level simulation, DRC, LVS, drop and
setup; flat timing at SS and FF in both modes; scan shift through every chain;
hold-buffer area, SLVT share, utilization, channels and idle power at both
levels; the outline limits.

Open in 1.0, each in `signoff/pending` or the review table:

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
  them. A layout of the fix from scratch (run `fix_signoff2`) moved the
  partition's outline and doubled the top's hold repair, and was not
  released (run record *Refresh fix laid out: fix_signoff1, fix_signoff2*).
- The testbench cannot see an activate lost at a port gate, and the tXP-load
  mutant acts only at tXP 0, outside the legal range.

## Building and testing

The RTL, bench and layout scripts are release 1.0's, so that make rebuilds its
layouts exactly. Release 1.1's changes are patches in `eco/`, which make
applies in order to a copy of the sources in `build/eco/src`; the copy builds
release 1.1 and its sign-off configurations are `signoff/*_eco.toml`. Release
1.2 adds two stages to release 1.1's routed top, the core_clk balance and its
mend, judged by `signoff/cseq_top_balance.toml`. Every target builds release
1.2 unless `BALANCE=` is given, which builds release 1.1, or `ECO=`, which
builds release 1.0.

The test command of every landing is `make ci` (run by `.ci/run`). It checks
the installed tools, runs the bench's checks on spoiled RTL in the patched
copy (`make eco-bench-checks`), runs the sign-off command's lock, design and
bench checks at both levels of the current release and its coverage and mutant checks
at the top, takes release 1.0's partition from RTL through placement with its
flow checks, equivalence against the RTL, early sign-off and layout target
check, and runs early sign-off on the top's synthesized netlist. `make model`
runs the reservation protocol's model checks, `make xcheck` the four-state
check, and `make eco-compare` measures release 1.1's change against release
1.0's routed partition; they run outside CI.

`make signoff` rebuilds both levels from the checkout to GDS with their
hand-off views (`make handoff`), runs the sign-off command on the partition
while the top is laid out, then on the top, and then the project's own checks
on the final netlists: the scan shift through every chain (`scan-sim-chan`,
`scan-sim-top`), the four-state check (`xcheck`), flat timing across the hierarchy and the clock targets
(`figures-flat-timing`, `figures-clocks`), the hold-buffer area, SLVT share,
utilization and channels, and idle power ratio (`figures-area-power`), and the
top's own worst hold apart from the PHY inputs (`top-own-hold`). Each own check
but the four-state check also runs on a spoiled input and must fail there;
the four-state check was seen to fail once on a spoiled copy of the RTL, by
hand (*Four-state check*, section Failing inputs). The target fails unless both
levels are signed off and every check passes. With `SIGNOFF_FLAGS=--record` the
sign-off runs write their figures to `runs/signoff.csv`. `make release`, run
after it on the same checkout, applies the sign-off command's release bars to
each level. Both run outside CI.

The project needs the installed sign-off command `signoff` (its
configuration is in `signoff/`), OpenROAD, Verilator, KLayout's Python module
(`$PYTHON_EXE`), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`. Only a
SIGNOFF PASS from `signoff` counts as signed off.

| Target | What it builds |
|---|---|
| `make synth-chan`, `make synth-top` | Netlists of both levels |
| `make chan-place`, `make chan-gds`, `make chan-abstract` | Release 1.0's placed partition; the routed partition (through its ECO stage), its GDS, LEF and timing views |
| `make eco-src`, `make chan-eco` | The patched copy of the sources; release 1.1's partition, laid out again inside release 1.0's floorplan |
| `make top-place`, `make top-eco`, `make top-eco-fix`, `make top-gds` | The placed top, release 1.0's routed top after its ECO stage, release 1.1's top after the second routed ECO, and its GDS |
| `make handoff` | The integrator's set of both levels in `build/handoff/cseq_chan` and `build/handoff/cseq_top`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF at SS and FF, the constraints of both modes as committed and as resolved on the layout, the pin order, the top's bump list, and `build/handoff/MANIFEST.sha256` with the commit and a checksum of each file |
| `make chan-ci`, `make top-ci` | Each level's own checks |
| `make top-balance`, `make top-mend` | Release 1.2's top: core_clk balanced on release 1.1's routed top, then its hold mended in all four scenes |
| `make top-clock-trees CLOCK_STAGE=STAGE` | core_clk at every sink of the top by tree and unit, at SS and FF, on a stage's extraction |
| `make top-clock-check`, `make top-own-hold` | The top's trees against the clock targets; the top's own worst hold apart from the PHY inputs, from a sign-off run |
| `make signoff` | Both levels to GDS, the sign-off command at each, the own checks |
| `make release` | The sign-off command's release bars at each level, after `make signoff` |
| `make model`, `make xcheck` | The reservation protocol's model checks; the four-state simulation after reset |
| `make figures-flat-timing`, `make figures-clocks`, `make figures-area-power`, `make figures-cells` | Flat timing, clock targets, area and power targets, and placed cells by kind, on the final netlists |

## Documents

The documents are in `doc/`. The design is specified in *Kythnos-CSEQ design
specification* and its ports and registers in *Kythnos-CSEQ interface*. The
flow is described in *Kythnos-CSEQ implementation* and the top floorplan in
*Kythnos-CSEQ top floorplan*. *Kythnos-CSEQ integration notes* tell the
base-die integrator how to place, connect, time and power the block.
*Kythnos-CSEQ testbench* gives the test plan,
*Kythnos-CSEQ protocol models* the model checks, and *Design review findings*
keeps the review table. `runs/` holds the run table and a record of each run
that decided something; the closure of the top is in the run record *Top
closure: chains, gates at the root, root delay*. *Working on Kythnos-CSEQ*
gives the team's working rules: build folder, thread counts, records and style.

## Open items

Each miss stands in `signoff/pending` with its figure, and each open review
row in *Design review findings*. The release note above lists them. What stays open
after release 1.2 is the top's three "tool:" rows, which the sign-off command
cannot judge on an abutted hardened partition (flat timing stands in), and the
bench's two blind spots listed in the release note. Every target of the
specification that the project's own checks judge passes.
