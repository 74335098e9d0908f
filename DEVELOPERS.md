# Working on Kythnos-CSEQ

These are the team's working rules for this repository. The design itself is
described in *Kythnos-CSEQ design specification*, the flow in *Kythnos-CSEQ
implementation*.

## Build folder and runs

Make writes everything under `build/`. Point it at a folder on the cache disk
before the first build (`ln -s /var/cache/kythnos/build/NAME build`) and keep
the link out of git, so that CI and a release run start empty. A stage is
rebuilt when the content of its inputs changes, not their dates, so a restored
folder is reused as far as it still matches.

Layout runs repeat exactly only at a fixed thread count. The partition's stages
run on `THREADS` (8) and the top's on `TOP_THREADS` (4); keep those defaults for
any figure that goes into a document, and name a different count in the run's
record. Two makes never share one build folder, and only one whole sign-off
runs at a time. A partial sign-off (`signoff run ... --only`) gets an `--out`
folder of its own, since a run empties its folder first.

Judge a layout idea at placement or global route. Start detailed routing only
with no overflow and timing nearly met, and mend the last misses in the ECO
stage on the routed database rather than by rerunning the flow.

## Changes after a release

A released layout is changed in one of two ways. A change of function that
reaches much of the logic goes into the sources themselves, and both levels are
laid out again from them inside the frozen floorplan, as for release 1.4. A
change of the flow alone is laid out the same way, as for release 1.5. A
change that needs no new layout (a routed ECO, a clock balance or spare cells on
the last released database) is a further stage on that database, with its own
sign-off configuration whose `[frozen]` table names what it keeps.

Every release's design, bench and layout scripts are in the commit that its
release note names, and make rebuilds its layouts exactly from there. Patches
and stage scripts that the present layout no longer uses stay in the tree for
reference (`eco/`, `signoff/*_eco.toml`, `signoff/*_balance.toml`,
`signoff/*_spares.toml`), but make and CI no longer read them. They run at commit 0900f0f (release 1.3).

## Release run

A release is judged on a clean checkout of its commit, never on a working
build folder:

1. Clone the repository, link `build` to an empty folder on the cache disk
   (about 20 GB is used), and keep the default thread counts.
2. Run `make signoff SIGNOFF_FLAGS=--record`. It lays out both levels, writes
   the hand-off set, runs the sign-off command on each level and then the own
   checks. It takes two to three hours when the layout tool's results are not
   already cached, and fails while any miss stands.
3. Run `make release` on the same checkout. It applies the sign-off command's
   release bars, which allow nothing open, so it fails while
   `signoff/pending` has a row. Record both verdicts.
4. Commit `runs/signoff.csv` if the run changed it, add the run to
   `runs/runs.csv` with a record, and bring the README's table and the
   release notes (*Kythnos-CSEQ release notes*) to it.

## Records

Every run that decided something gets a row in `runs/runs.csv` and, when it
changed the course, a short record in `runs/` with report lines, the cause, the
fix and a before-and-after table. Failed runs are recorded too. A figure in a
document names the run that made it.

The columns of `runs/runs.csv` are the run's name, date and commit, the level
and the last stage reached, the setting that the run tried, the worst setup
slack and total negative slack in ps at SS, the worst hold slack in ps, the
global route's overflow, the router's DRC count, the placed cells and their
area in um2 without taps and fillers, and a short note. An empty field was not
measured by that run.

A miss that stands is written in `signoff/pending` with its figure and cause.
A row whose reason starts with "tool:" marks a fault of the sign-off command's
view, not of the design, and names the own check that stands in for it.
Nothing is waived silently, and a check that can't run counts as failed.

## Code and documents

RTL is SystemVerilog, one module per file and one statement per line. SRAMs,
clock gates and synchronizers sit behind the wrappers in `rtl/common/`. A
complex module opens with two to four sentences on its purpose and operation;
other files carry at most a short first line.

Most comments are short labels naming the step below. A longer comment
explains only a hazard, a workaround, a timing exception or an unusual value,
with the action first and the reason after. Every timing exception in
`constraints/` carries its reason beside it, and a multicycle or false path
inside one clock has a proof or a testbench assertion that covers it.

Flow scripts are plain sequences of tool commands, with variables set near
their first use and procedures only for repeated work. Settings are grouped by
flow stage and constraints by clock and interface. The layout scripts keep to
OpenROAD's commands. The names of the installed synthesis, layout, simulation
and equivalence tools, and their own commands, appear only in `tools/`, in
commits of their own.

Documents are reStructuredText in `doc/`, brief and in plain sentences, with
tables for ports, registers and results. They cite each other by title and
section. Generated files are committed together with their generator and say
which target wrote them.

## Commits

Each commit makes one step and its message says what changed and what that
gained. An RTL change after the freeze names, in its message, the report,
review or failing test that calls for it. A check that the project writes is
seen to fail once on a spoiled input before it is trusted.
