#!/usr/bin/env python3
"""core_clk at the top's sinks by tree and by unit, from the tables of flow/top/clock_report.tcl (one a
corner): sinks, earliest, mean, latest arrival and spread, each SRAM clock pin against its tracker's
registers, and the spread over all sinks. Fails on a table that is cut short or has an unparsed line."""

import argparse
import collections
import statistics
import sys

COLUMNS = ["kind", "pin", "unit", "tree", "leaf", "depth", "pads", "early", "late", "mid"]


def read_table(path):
    rows = []
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields == COLUMNS:
                continue
            if fields[0] == "complete":
                if int(fields[1]) != len(rows):
                    sys.exit(f"{path}: {len(rows)} rows against {fields[1]} written")
                complete = True
                continue
            if len(fields) != len(COLUMNS) or fields[0] not in ("register", "macro"):
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
            row = dict(zip(COLUMNS, fields))
            row["mid"] = float(row["mid"])
            rows.append(row)
    if not complete:
        sys.exit(f"{path}: ends early")
    return rows


def line(label, values):
    return (f"  {label:<34} {len(values):6d} {min(values):7.1f} {statistics.mean(values):7.1f} "
            f"{max(values):7.1f} {max(values) - min(values):6.1f}")


def tree_name(tree):
    # The 16 slot gates of the slot output unit are one group
    return "slot gates" if "g_slot[" in tree else tree


def report(corner, rows):
    out = [f"{corner}: core_clk at the top's sinks, ps (midpoint of early and late arrival)",
           f"  {'':<34} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>6}"]
    registers = [row["mid"] for row in rows if row["kind"] == "register"]
    macros = [row["mid"] for row in rows if row["kind"] == "macro"]
    out.append(line("registers", registers))
    out.append(line("SRAM clock pins", macros))
    out.append(line("all sinks", registers + macros))
    out.append("  by tree (gate below the root, or the free tree)")
    trees = collections.defaultdict(list)
    units = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "register":
            trees[tree_name(row["tree"])].append(row["mid"])
            units[(tree_name(row["tree"]), row["unit"])].append(row["mid"])
    for tree in sorted(trees):
        out.append(line(tree, trees[tree]))
    out.append("  by tree and unit")
    for tree, unit in sorted(units):
        out.append(line(f"{tree} / {unit}", units[(tree, unit)]))
    out.append("  SRAM clock pins against their trackers' registers")
    for row in sorted((row for row in rows if row["kind"] == "macro"), key=lambda row: row["pin"]):
        own = [other["mid"] for other in rows if other["kind"] == "register" and other["unit"] == row["unit"]]
        mean = statistics.mean(own)
        out.append(f"  {row['pin']:<34} {row['mid']:7.1f} against {mean:7.1f} ({row['mid'] - mean:+.1f}), "
                   f"{row['pads']} delay buffers, tree {row['tree']}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="CORNER=TABLE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["core_clk trees of the top (scripts/top/clock_trees.py)", ""]
    for argument in args.tables:
        corner, _, path = argument.partition("=")
        lines.extend(report(corner, read_table(path)))
        lines.append("")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print("\n".join(lines[:2] + [text for text in lines if text.startswith(("SS", "FF", "  registers", "  SRAM clock pins ", "  all sinks"))]))


if __name__ == "__main__":
    main()
