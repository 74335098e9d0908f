#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and macros")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cell masters that may have no layout, such as the kit's abstract-only SRAMs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing input {path}")

    # Reader settings of the kit, with our own list of LEFs and layouts.
    # The technology file names its LEF relative to a folder of its own,
    # so every path here is absolute.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF holds no cell {args.top}")

    # Masters without a drawn layout keep only the LEF's outline and pins
    missing = []
    for cell_index in top.each_child_cell():
        child = layout.cell(cell_index)
        if child.is_empty() or child.name.endswith("_LEF"):
            if not any(child.name.startswith(name) for name in args.allow_empty):
                missing.append(child.name)
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(sorted(set(missing))[:20]))

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    layout.write(args.out, writer)
    print(f"gds_merge: {args.out} top {args.top}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
