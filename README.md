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

Release 1.0 is described below. The partition `cseq_chan` passes the whole
sign-off (SIGNOFF PASS, 27 checks). The top `cseq_top` is routed to GDS, and
its whole sign-off gives SIGNOFF OPEN: 26 checks pass, and it is open only on
the three rows that the sign-off command cannot judge on an abutted hardened
partition, which start with "tool:" in `signoff/pending`. Both come from one
`make signoff` on a clean checkout (run `release1`). The design as a whole is
**not signed off**. The top is not signed off while the "tool:" rows stand,
and the project's own clock check misses the core_clk skew target.

The RTL was frozen at commit 861d5c2. Up to release 1.0 it changed four times,
each for a report, a review or a failing test named in its commit: the
register file and configuration copies on gated clocks (0321413) and the bus
port registers on gated clocks (0b00a0a), both for the idle-power check and
each after its own review, a refresh that waited for a PDE while the PDE
waited for it (859fb01), and a REF_INT written mid-interval that left PC 1 a
bank off PC 0 (dc86410). The last two were found by the testbench.

## Targets and results

All figures are from run `release1` (commit b312adb, `make signoff` on a clean
checkout at 8 threads for the partition and 4 for the top) unless the Run
column names another run of `runs/runs.csv`. They are the figures of release
1.0; the main line after it carries the refresh fix, whose layout differs
(section After release 1.0).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks | OPEN: 26 pass, open on the three "tool:" rows | release1 |
| Release bars (`signoff run --release`) | nothing open | PASS, 28 checks | FAIL on the three "tool:" rows alone, 27 pass | release1_bars |
| Mutants, all and control | ≥ 85% and ≥ 70% | 28 of 30, 19 of 20 | 26 of 30, 18 of 20 | release1 |
| Setup at SS, routed, both modes | ≥ 0 | +128.7 ps | +11.1 ps | release1 |
| Hold at SS and FF, routed, both modes | ≥ 0 | +9.1 ps | own endpoints: +41.9 / +13.4 ps func, +40.5 / +13.4 ps shift; PHY inputs −262.2 / −146.3 ps ("tool:") | release1 (`make top-own-hold` for the top's own) |
| Flat timing across the hierarchy, SS and FF | ≥ 0 | | func: setup +3.6 ps, hold +18.9 / +6.2 ps; shift: hold +41.9 / +13.4 ps; 624 abutted nets bridged | release1 |
| Sustained column rate (`bench_col_per_kcycle`) | ≥ 7,996 | 8,000 | 8,000 | release1 |
| Uncontended latency (`bench_col_latency_max`) | ≤ 11 cycles | 10 | 10 | release1 |
| Outline | ≤ 6,770 um2, height/width 1.95 to 2.05; ≤ 96,000 um2 | 6,767.7 um2, 1.982 | 95,990 um2 | release1 |
| Placed cells, whole block | about 234,000 (first estimate) | 26,111 | 56,884; whole block 265,772 placed, 222,286 from synthesis | cells2 |
| Partition utilization | 60%, within 3 points | 60.38% | | release1 |
| Channels between partitions | ≤ 12 um | | 9.828 um | release1 |
| SLVT share | ≤ 32% | 0% | 0% | release1 |
| Static IR drop per rail | 1.0% / 2.0% | 0.20% | 0.77% | release1 |
| Insertion ch_clk / cfg_clk / core_clk, mean within 80 ps | 350 / 420 / 595 ps | ch_clk 355.1 ps | cfg_clk 443.3 ps; core_clk 603.3 ps at the top's registers, 607.1 to 626.5 ps at the partitions', 613.2 ps over both levels | release1 |
| Skew per domain | ≤ 80 ps | ch_clk 16.4 ps, core_clk 6.5 ps | core_clk 106.0 ps (miss), cfg_clk 3.8 ps | release1 |
| core_clk skew across levels | ≤ 100 ps | | 106.0 ps (miss); means 12.9 ps apart | release1 |
| Hold-buffer area | < 8% / < 10% | 2.10% | 7.48% (every HB cell counted) | release1 |
| Idle power ratio, all channels in power-down | ≤ 15% | 10.86% (TT) | 12.71% of the top's own cells, 11.22% of the whole block (TT) | release1 |
| Scan shift through every chain | all pass | 8 chains | 8 chains through the top and all eight partitions | release1 |
| Four-state check after reset | no unknown control output | | pass | xcheck2 |

Figures of the top rest on the partition's Liberty abstract and on the SRAM's
typical-only timing view, so they are estimates. The own checks ran on the
sign-off runs' final netlists and parasitics. The placed-cell figures count no
taps or fillers. Sign-off's DRC samples the layout (198 of the top's 990
windows, 36 of the partition's 72), and its LVS traces metal and vias to the
cell pins, since the kit has no LVS deck.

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
  needs only an ACT and a read to a bank sent into its refresh window. The
  fix and the bench steps that show it follow release 1.0 on the main line;
  their layout is not yet fit to release (section After release 1.0).
- The testbench cannot see an activate lost at a port gate, and the tXP-load
  mutant acts only at tXP 0, outside the legal range.

## After release 1.0

Release 1.0 is commit cb2c852. The main line after it carries the refresh fix
(commit d969e61) with its bench steps (5aac1e8, 45e3f99), and a flow change
that the fix's layout called for (ee6b137: the partition's tree stage freezes a
buffer that stands alone on an input, since its repair had removed one on
`ch_rst_n` and left the port bare). `make signoff` at this line lays out the
fixed RTL. Run `fix_signoff2` did so on a clean checkout of ee6b137 (run record
*Refresh fix laid out: fix_signoff1, fix_signoff2*):

- `cseq_chan` passes its whole sign-off (SIGNOFF PASS, 27 checks; setup
  +67.6 ps, hold +9.0 ps, mutants 28 of 30 and 19 of 20).
- `cseq_top` fails: its three "tool:" rows stand as in release 1.0, and the
  sign-off session that audits shift mode at SS did not end within its 60
  minutes, which fails the clocks, sdc, constrained and exceptions checks.
  The cause of that time-out was not looked into. The top's sign-off
  configuration now gives each session 80 minutes (patience 4), since the
  same session took 58.8 of its 60 minutes in `release1_bars`; no run has
  used that setting yet.
- The own checks pass for scan shift, the four-state check, flat timing
  (func setup +34.8 ps, hold +38.0 / +13.2 ps) and the top's own hold, and
  miss the top's hold-buffer area (11.59% against 10%) and the clock figures
  (core_clk skew 141.9 ps; four SRAM clock pins more than 80 ps ahead). Idle
  power was not measured, since the area and power target stopped at the
  hold-buffer area.

The top's RTL is the same as in release 1.0, and only the partition's
abstract changed, yet the top's tree stage ended its setup repair at -80.9 ps
and doubled its hold repair. The fix is therefore not released. Until a
release carries it, the host rule of *Kythnos-CSEQ integration notes*
(section Estimates and open items) avoids the two deadlocks. The next steps
are in that run record.

## Building and testing

The test command of every landing is `make ci` (run by `.ci/run`). It checks
the installed tools, runs the sign-off command's lock, design and bench checks
at both levels and its coverage and mutant checks at the top, takes the
partition from RTL through placement with its flow checks, equivalence against
the RTL, early sign-off and layout target check, and runs early sign-off on the
top's synthesized netlist. `make model` runs the reservation protocol's model
checks, `make xcheck` the four-state check, and `make bench-test-mode-check`,
`make bench-nop-check` and `make bench-rfc-check` the bench's checks on spoiled
RTL, and `make bench-rtl` the whole bench on the RTL; they run outside CI.

`make signoff` rebuilds both levels from the checkout to GDS with their
hand-off views (`make handoff`), runs the sign-off command on the partition
while the top is laid out, then on the top, and then the project's own checks
on the final netlists: the scan shift through every chain (`scan-sim-chan`,
`scan-sim-top`), the four-state check (`xcheck`), flat timing across the hierarchy and the clock targets
(`figures-flat-timing`, `figures-clocks`), the hold-buffer area, SLVT share,
utilization and channels, and idle power ratio (`figures-area-power`), and the
top's own worst hold apart from the PHY inputs (`top-own-hold`). Each own check
also runs on a spoiled input and must fail there. The target fails unless both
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
| `make chan-place`, `make chan-gds`, `make chan-abstract` | The placed and the routed partition (through its ECO stage), its GDS, LEF and timing views |
| `make top-place`, `make top-eco`, `make top-gds` | The placed top, the routed top after its ECO stage, and its GDS |
| `make handoff` | The integrator's set of both levels in `build/handoff/cseq_chan` and `build/handoff/cseq_top`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF at SS and FF, the constraints of both modes as committed and as resolved on the layout, the pin order, the top's bump list, and `build/handoff/MANIFEST.sha256` with the commit and a checksum of each file |
| `make chan-ci`, `make top-ci` | Each level's own checks |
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
row in *Design review findings*. The release note above lists them. The top's
clock-tree balance on extracted parasitics, and hanging the lockup latches
behind the partitions on their partitions' core_clk pins, are the next
layout steps, with a top layout of the refresh fix that meets the hold-buffer
area again (section After release 1.0).
