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

The partition `cseq_chan` passes the whole sign-off (SIGNOFF PASS, run
`chan_route4` at commit 0ac2be3). The top `cseq_top` is routed to GDS, and its
whole sign-off (run `top_signoff1`) fails on the PHY feed-throughs, where the
command reads the partitions as abstracts, and on two slew pins. The design
as a whole is **not signed off**: the open items below list what stands
between it and a pass at both levels.

The RTL is frozen at commit 861d5c2, the last RTL change, which the
gate-level runs called for. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## Targets and results

| Target | Limit | Partition | Top | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 26 checks | FAIL, 24 checks pass; misses pending | chan_route4 (0ac2be3), top_signoff1 (cb4ad36) |
| Setup at SS, routed, both modes | ≥ 0 | +100.0 ps | +54.6 ps | sign-off slack check |
| Hold at SS and FF, routed, both modes | ≥ 0 | +12.2 ps | +12.5 ps at the top's own endpoints; −255.6 ps on the PHY feed-throughs (pending, "tool:") | sign-off slack check |
| Flat timing across the hierarchy, SS and FF | ≥ 0 | | func: setup +54.0 / +252.7 ps, hold +40.7 / +12.5 ps; shift: hold −364.5 / −230.1 ps on scan flops' D pins, and 76 abutted PHY nets without parasitics (pending) | `make figures-flat-timing` |
| Sustained column rate (`bench_col_per_kcycle`) | ≥ 7,996 | 8,000 | 8,000 | sign-off bench, workload run |
| Uncontended latency (`bench_col_latency_max`) | ≤ 11 cycles | 10 | 10 | sign-off bench, latency run |
| Placed cells, whole block | about 234,000 (estimate); sign-off size bar 81,000 / 54,000 synthesized | 26,386 placed, 23,567 from synthesis | 52,460 placed, 35,938 from synthesis; whole block 263,548 placed (112.6%), 224,474 without the back end's cells (95.9%) | cells1 (f5ee378), `make figures-cells` |
| Partition utilization | 60% | 60.4% (cells and taps over the core) | | chan_route4 |
| Channels between partitions | ≤ 12 um | | 9.828 um, 6.048 and 6.372 um at the ends | top_route8 |
| SLVT share | ≤ 32% | 0% | 0% | `make figures-vt` |
| Static IR drop per rail | 1.0% / 2.0% | 0.22% | 0.75% | sign-off ir check |
| Skew per domain | ≤ 80 ps | ch_clk 4.6 ps, core_clk 9.3 ps (SS) | core_clk 73.0 ps, cfg_clk 5.4 ps (SS) | `make figures-clocks` |
| core_clk skew across levels | ≤ 100 ps | | 96.1 ps (SS), 49.8 ps (FF) | `make figures-clocks` |
| Insertion ch_clk / cfg_clk / core_clk | 350 / 420 / 595 ps | ch_clk 363.5 ps | cfg_clk 421.0 ps, core_clk 399.8 ps at the top's registers, 434.3 ps over both levels (miss, pending) | `make figures-clocks` |
| Hold-buffer area | < 8% / < 10% | 2.29% | 4.33% | `make figures-hold-area` |
| Idle power ratio, all channels in power-down | ≤ 15% | 10.95% (TT) | 33.76% of the top's own cells, 15.74% of the whole block (miss, pending) | `make figures-idle-power` |
| Scan shift through every chain | all pass | 8 chains, 611 to 614 flops | 8 chains through the top and all eight partitions, 5,986 to 6,011 flops and latches | `make scan-sim-chan`, `scan-sim-top` |

Figures of the top rest on the partition's Liberty abstract and on the SRAM's
typical-only timing view, so they are estimates. The run names are rows of
`runs/runs.csv`; the own checks ran on the sign-off runs' final netlists and
parasitics.

## Building and testing

The test command of every landing is `make ci` (run by `.ci/run`). It checks
the installed tools, runs the sign-off command's lock, design and bench checks
at both levels and its coverage and mutant checks at the top, takes the
partition from RTL through placement with its flow checks, equivalence against
the RTL, early sign-off and layout target check, and runs early sign-off on the
top's synthesized netlist. `make model` runs the reservation protocol's model
checks, `make xcheck` the four-state check, and `make bench-test-mode-check`
and `make bench-nop-check` the bench's checks on spoiled RTL; they run outside
CI.

`make signoff` rebuilds both levels from the checkout to GDS with their
hand-off views, runs the sign-off command on the partition and then on the top,
and then the project's own checks on the final netlists: the scan shift
through every chain (`scan-sim-chan`, `scan-sim-top`), flat timing across the
hierarchy and the clock targets (`figures-flat-timing`, `figures-clocks`), and
the hold-buffer area, SLVT share, utilization and channels, and idle power
ratio (`figures-area-power`). Each own check also runs on a spoiled input and
must fail there. The target fails unless both levels are signed off and every
check passes. It runs outside CI and takes about three hours on 8 threads.

The project needs the installed sign-off command `signoff` (its
configuration is in `signoff/`), OpenROAD, Verilator, KLayout's Python module
(`$PYTHON_EXE`), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`. Only a
SIGNOFF PASS from `signoff` counts as signed off.

| Target | What it builds |
|---|---|
| `make synth-chan`, `make synth-top` | Netlists of both levels |
| `make chan-place`, `make chan-gds`, `make chan-abstract` | The placed and the routed partition, its GDS, LEF and timing views |
| `make top-place`, `make top-gds` | The placed and the routed top and its GDS |
| `make chan-handoff`, `make top-handoff` | The integrator's set of each level in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at SS and FF, the constraints of both modes as committed and as resolved on the layout, and the pin order |
| `make chan-ci`, `make top-ci` | Each level's own checks |
| `make signoff` | Both levels to GDS, the sign-off command at each, the own checks |

## Documents

The documents are in `doc/`. The design is specified in *Kythnos-CSEQ design
specification* and its ports and registers in *Kythnos-CSEQ interface*. The
flow is described in *Kythnos-CSEQ implementation* and the top floorplan in
*Kythnos-CSEQ top floorplan*. *Kythnos-CSEQ integration notes* tell the
base-die integrator how to place, connect, time and power the block.
*Kythnos-CSEQ testbench* gives the test plan,
*Kythnos-CSEQ protocol models* the model checks, and *Design review findings*
keeps the review table. `runs/` holds the run table and a record of each run
that decided something.

## Open items

Each miss stands in `signoff/pending` with its figure.

- PHY feed-throughs at the top. Each PHY port touches its partition's pin, as
  the floorplan has the PHY abut the partition. Sign-off reads the partitions
  as abstracts, so it finds no wire to extract on 624 nets, no buffer at 616
  ports and a hold miss of −255.6 ps at SS on 592 PHY inputs, because the
  port budget counts from the port when the top has no ch_clk register. These
  rows start with "tool:"; flat timing, which counts the budget from the
  partitions' registers, meets functional hold at +40.7 ps (SS) and +12.5 ps
  (FF), and the partition's own sign-off passes its port buffers.
- core_clk insertion at the top is 400 ps against 595 ps (*Kythnos-CSEQ
  implementation*, Top back end). Padding at the root met it but broke setup
  on the functional scan_in paths.
- Two pins of test_mode's buffer chain at the top are 0.343 ns against the
  0.32 ns slew limit. No ECO round has been run on the routed top.
- Idle power at the top: with every channel in power-down the top's own cells
  draw 33.8% of their full load and the whole block 15.7% (limit 15%), mostly
  in the core_clk buffers ahead of the per-pair clock gates. The partition
  meets it at 11.0%.
- Flat timing in shift mode misses hold on the D pins of scan flops across the
  partition boundary (−364.5 ps at SS), paths that shifting does not capture.
- The partition's whole sign-off ran before the bench gained the NOP phase of
  the errors run; its bench, coverage, mutant and gate-level checks were run
  again on the final bench and pass (run record *Partition sign-off*).
- Two survivors of the top's control mutant draw are not answered (run record
  *Testbench and mutants*). The top's own logic is about 36,000 cells against a
  plan of 18,000, inside the sign-off size bar of 54,000.
- The testbench does not check a counter clear in the same cycle as an
  increment, counter saturation, the TRK_CLEAR period or the exact cycle at
  which refusal starts after `core_rst_n` falls (*Kythnos-CSEQ testbench*,
  What is not checked).
