# Kythnos-CSEQ

Kythnos-CSEQ is the command decoder and pseudo-channel timing sequencer for
eight channels of an HBM4 base die, in ASAP7 at 900 MHz. It takes the PHY's row
and column command words for each channel, checks and decodes them, queues them
per pseudo-channel, and replays them to the core dies on sixteen 48-bit command
slots, spaced by the core-die timers that the base die owns. Every read reserves
its cycle on one of four shared TSV return buses before it issues. The block is
one top level, `cseq_top`, holding eight copies of a hardened channel partition,
`cseq_chan`, and sixteen SRAMs of the activation tracker.

![Placed top level: eight partitions on the south edge, the SRAM band above](doc/images/cseq_top_placed_small.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size. Clock trees, routing, GDS and the sign-off runs are the next stage.

## Targets and results

| Target | Limit | Partition | Top | Run, commit |
|---|---|---|---|---|
| Placed setup WNS at SS, ideal clocks (stage target) | ≥ −56 ps | +25.9 ps | +74.7 ps | chan_place4, top_place4 (d1902cb) |
| Setup and hold at SS and FF, routed | ≥ 0 | not run | not run | |
| Sustained column rate (`bench_col_per_kcycle`) | ≥ 7,996 | 8,000 (tested in the top's bench) | 8,000 | sign-off bench at d1902cb, workload run |
| Uncontended latency (`bench_col_latency_max`) | ≤ 11 cycles | 10 | 10 | sign-off bench at d1902cb, latency run |
| Cells: plan, and the sign-off size bar on the synthesized netlist | partition 27,000 and 81,000; top 18,000 and 54,000 | 22,818 synthesized, 24,189 placed | 36,135 synthesized (own logic) | chan_place4, top_place3 |
| Partition utilization | 60% | 61.5% after placement | | chan_place4 |
| Channels between partitions | ≤ 12 um | | 9.88 um, 6.05 and 5.99 um at the ends | top_place4 |
| SLVT share | ≤ 32% | 0% | 0% | chan_place4, top_place3 |
| Static IR drop per rail | 1.0% / 2.0% | not run | 0.50% VDD, 0.47% VSS (floorplan estimate) | top floorplan at 1543df1 |
| Skew per domain, core_clk across levels | 80 ps, 100 ps | not run | not run | |
| Insertion ch_clk / cfg_clk / core_clk | 350 / 420 / 595 ps | not run | not run | |
| Hold-buffer area | < 8% / < 10% | not run | not run | |
| Idle power ratio | ≤ 15% | not run | not run | |

Figures at placement use ideal clocks and the SRAM's typical-only timing view,
so they are estimates. The run names are rows of `runs/runs.csv`.

## Building and testing

The test command of every landing is `make ci` (run by `.ci/run`). It checks
the installed tools, runs the sign-off command's lock, design and bench checks
at both levels and its coverage and mutant checks at the top, takes the partition from RTL through placement with its flow
checks, equivalence against the RTL, early sign-off and layout target check,
and runs early sign-off on the top's synthesized netlist. `make model` runs the
reservation protocol's model checks, `make xcheck` the four-state check and
`make bench-test-mode-check` the bench's test-mode check on a spoiled root
mux; they run outside CI.

The project needs the installed sign-off command `signoff` (its
configuration is in `signoff/`), OpenROAD, Verilator, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with the ASAP7
platform under `$FLOW_HOME`. Only a SIGNOFF PASS from `signoff` counts as
signed off.

| Target | What it builds |
|---|---|
| `make synth-chan`, `make synth-top` | Netlists of both levels |
| `make chan-place`, `make chan-abstract` | The placed partition and its LEF and timing views |
| `make top-place` | The placed top |
| `make chan-ci`, `make top-ci` | Each level's own checks |

## Documents

The documents are in `doc/`. The design is specified in *Kythnos-CSEQ design
specification* and its ports and registers in *Kythnos-CSEQ interface*. The
flow is described in *Kythnos-CSEQ implementation* and the top floorplan in
*Kythnos-CSEQ top floorplan*. *Kythnos-CSEQ testbench* gives the test plan,
*Kythnos-CSEQ protocol models* the model checks, and *Design review findings*
keeps the review table. `runs/` holds the run table and a record of each run
that decided something.

## Open items

- Clock trees, routing, GDS, the hand-off views (LEF, Liberty, netlist, SPEF,
  SDC for both modes, pin order) and a whole sign-off run at each level. The
  figures that need them are marked "not run" in the table, among them the
  top's hold-buffer area and its sign-off IR drop, which cover findings 10 and
  11 of the design review.
- Two survivors of the top's control mutant draw are not answered yet. The
  mutant check passes at both levels (26 of 30 at the top, 28 of 30 at the
  partition, bar 26) and coverage at 99.8% of lines and branches or more (run
  records *Testbench and mutants* and *Coverage at both levels*).
- The sign-off configurations have no crossing entries yet, so the crossing
  check has not been run.
- The top's own logic is about 36,000 cells against a plan of 18,000, inside
  the sign-off size bar of 54,000. The trackers (16 × 830 cells) and the
  schedulers (4 × 3,100) take most of it.
- The testbench does not check a counter clear in the same cycle as an
  increment, counter saturation, the TRK_CLEAR period or the exact cycle at
  which refusal starts after `core_rst_n` falls (*Kythnos-CSEQ testbench*,
  What is not checked).
