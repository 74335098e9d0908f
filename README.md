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

The partition `cseq_chan` passes the whole sign-off (SIGNOFF PASS, 27 checks,
run `chan_route6`, layout of commit 91c3dca). The top `cseq_top` is routed to
GDS, and its whole sign-off (run `top_signoff2`, layout `top_route10`) leaves
open only the three rows that the sign-off command cannot judge on an abutted
hardened partition, which start with "tool:" in `signoff/pending`; its mutant
check failed in that run on the bench before the bench's last phase, and the
final bench's mutant run (`mut_top4`) meets the bar. The design as a whole is
**not signed off**: the top is not signed off while the "tool:" rows stand, and
the project's own clock check still misses the skew target listed under Open
items.

The RTL was frozen at commit 861d5c2. Since then it changed four times, each
for a report, a review or a failing test named in its commit: the register
file and configuration copies on gated clocks (0321413) and the bus port
registers on gated clocks (0b00a0a), both for the idle-power check and each
after its own review; a refresh that waited for a PDE while the PDE waited for
it (859fb01) and a REF_INT written mid-interval that left PC 1 a bank off
PC 0 (dc86410), both found by the bench.

## Targets and results

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks | FAIL: 25 pass; open on the three "tool:" rows; mutants 25 of 30 on the earlier bench | chan_route6, top_signoff2 |
| Mutants, all and control | ≥ 85% and ≥ 70% | 28 of 30, 19 of 20 | 26 of 30, 18 of 20 with the final bench | chan_route6, mut_top4 |
| Setup at SS, routed, both modes | ≥ 0 | +128.7 ps | +11.1 ps | sign-off slack check |
| Hold at SS and FF, routed, both modes | ≥ 0 | +9.1 ps | own endpoints: +41.9 / +13.4 ps func, +40.5 / +13.4 ps shift; PHY inputs −262.2 / −146.3 ps ("tool:") | sign-off, `make top-own-hold` |
| Flat timing across the hierarchy, SS and FF | ≥ 0 | | func: setup +3.6 ps, hold +18.9 / +6.2 ps; shift: hold +41.9 / +13.4 ps; 624 abutted nets bridged | flat_timing2, `make figures-flat-timing` |
| Sustained column rate (`bench_col_per_kcycle`) | ≥ 7,996 | 8,000 | 8,000 | sign-off bench, workload run |
| Uncontended latency (`bench_col_latency_max`) | ≤ 11 cycles | 10 | 10 | sign-off bench, latency run |
| Outline | ≤ 6,770 um2, height/width 1.95 to 2.05; ≤ 96,000 um2 | 6,767.7 um2, 1.982 | 95,990 um2 | chan_route6, top_signoff2 |
| Placed cells, whole block | about 234,000 (estimate) | 26,111 | 56,884; whole block 265,772 placed | chan_route6, top_route10 |
| Partition utilization | 60% | 60.4% | | `make figures-utilization` |
| Channels between partitions | ≤ 12 um | | 9.828 um | `make figures-utilization` |
| SLVT share | ≤ 32% | 0% | 0% | `make figures-vt` |
| Static IR drop per rail | 1.0% / 2.0% | 0.20% | 0.77% | sign-off ir check |
| Insertion ch_clk / cfg_clk / core_clk | 350 / 420 / 595 ps | ch_clk 355.1 ps | cfg_clk 443.3 ps; core_clk 603.3 ps at the top's registers, 610 to 627 ps at the partitions', 613.2 ps over both levels | clocks2, `make figures-clocks` |
| Skew per domain | ≤ 80 ps | ch_clk 16.4 ps, core_clk 6.5 ps | core_clk 106.0 ps (miss), cfg_clk 3.8 ps | clocks2 |
| core_clk skew across levels | ≤ 100 ps | | 106.0 ps (miss); means 12.9 ps apart | clocks2 |
| Hold-buffer area | < 8% / < 10% | 2.10% | 7.48% (every HB cell counted) | `make figures-hold-area` |
| Idle power ratio, all channels in power-down | ≤ 15% | 10.86% (TT) | 12.71% of the top's own cells, 11.22% of the whole block (TT) | `make figures-idle-power` |
| Scan shift through every chain | all pass | 8 chains | 8 chains through the top and all eight partitions | `make scan-sim-chan`, `scan-sim-top` |

Figures of the top rest on the partition's Liberty abstract and on the SRAM's
typical-only timing view, so they are estimates. Run names are rows of
`runs/runs.csv`; the own checks ran on the sign-off runs' final netlists and
parasitics. The placed-cell figures count no taps or fillers.

## Building and testing

The test command of every landing is `make ci` (run by `.ci/run`). It checks
the installed tools, runs the sign-off command's lock, design and bench checks
at both levels and its coverage and mutant checks at the top, takes the
partition from RTL through placement with its flow checks, equivalence against
the RTL, early sign-off and layout target check, and runs early sign-off on the
top's synthesized netlist. `make model` runs the reservation protocol's model
checks, `make xcheck` the four-state check, and `make bench-test-mode-check`,
`make bench-nop-check` and `make bench-rfc-check` the bench's checks on spoiled
RTL; they run outside CI.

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

Each miss stands in `signoff/pending` with its figure.

- PHY feed-throughs at the top ("tool:" rows). Each PHY port touches its
  partition's pin, as the floorplan has the PHY abut the partition. Sign-off
  reads the partitions as abstracts, so it finds no wire to extract on 624
  nets, no buffer at 616 ports, and a hold miss of −262.2 ps at SS on 592 PHY
  inputs, because the port budget counts from the port when the top has no
  ch_clk register. Flat timing, which bridges those nets at zero length and
  counts the budget from the partitions' registers, meets every path; the
  partition's own sign-off passes its port buffers. The top is not signed off
  while these rows stand.
- core_clk skew. The insertion target is met at both levels, but the top's
  registers spread over 106.0 ps (limit 80) and all registers of both levels
  over 106.0 ps (limit 100): the free-clock transfer registers of the register
  file arrive about 50 ps before the gated scheduler trees, whose gates stand
  at the root. The leaf balance of the clock-tree stage worked on placement
  estimates. Three SRAM clock pins stand more than 80 ps ahead of their
  trackers' registers (the SRAM level walk moved them too far up).
- The whole sign-off of the top ran on the bench before its REF_INT 600 phase
  and caught 25 of 30 mutants; the final bench catches 26 of 30 (`mut_top4`),
  and its bench, coverage and gate-level checks were run again on the final
  bench (run record *Testbench and mutants*).
- The testbench cannot see an activate lost at a port gate (review row 20),
  and the tXP-load mutant acts only at tXP 0, outside the legal range.
- CI's mutant check at the top now takes most of CI's time; a CI rehearsal on
  a clean clone passed, on a loaded machine.
