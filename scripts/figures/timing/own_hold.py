#!/usr/bin/env python3
"""The top's own worst hold in a sign-off output folder, apart from the PHY inputs."""

import argparse
import os
import re
import sys


def fail(text):
    sys.exit(f"own_hold: {text}")


def read_table(path):
    # The per-end slack table of the timing check: one row per end pin and side, with the worst
    # of each side, and the kind of each port's loads
    if not os.path.isfile(path):
        fail(f"missing {path}")
    ends = []
    worst = {}
    port_loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{number}: unparsed slack row '{line.strip()}'")
                try:
                    value = float(fields[4])
                except ValueError:
                    fail(f"{path}:{number}: unparsed slack '{fields[4]}'")
                ends.append((fields[1], fields[2], value, fields[5], fields[6]))
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{number}: unparsed worst row '{line.strip()}'")
                worst[fields[1]] = float(fields[2])
            elif kind == "port":
                if len(fields) < 7 or fields[2] not in ("input", "output", "inout"):
                    fail(f"{path}:{number}: unparsed port row '{line.strip()}'")
                loads = [load.split(" ", 1)[0] for load in fields[6:]]
                port_loads[fields[1]] = (fields[2], loads)
    if not ends or "min" not in worst or not port_loads:
        fail(f"{path} has no slack, worst or port rows")
    return ends, worst, port_loads


def read_report(path):
    # Worst slack in the hold path report, to set against the table
    if not os.path.isfile(path):
        fail(f"missing {path}")
    slacks = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if found:
                slacks.append(float(found.group(1)))
    if not slacks:
        fail(f"{path} holds no path")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the top's sign-off output folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    lines = [
        f"The top's own hold, apart from the PHY inputs, in ps, from {args.signoff}",
        "",
        "PHY inputs are the input ports whose loads are all macro pins with no buffer between, which",
        "here are the partitions' PHY pins. Hold rows that start at one of them are counted apart.",
        "",
        f"{'mode':6} {'corner':6} {'all ends':>9} {'PHY':>6} {'PHY':>9} {'PHY':>5} {'own':>9} {'own':>6}  own worst path",
        f"{'':6} {'':6} {'worst':>9} {'ports':>6} {'worst':>9} {'fail':>5} {'worst':>9} {'fail':>6}",
    ]
    misses = []
    for mode in args.modes:
        for corner in args.corners:
            folder = os.path.join(args.signoff, "timing", mode, corner)
            ends, worst, port_loads = read_table(os.path.join(folder, "sta.tsv"))
            report_worst = read_report(os.path.join(folder, "hold.rpt"))
            phy_inputs = {name for name, (direction, loads) in port_loads.items()
                          if direction == "input" and loads and all(kind == "macro" for kind in loads)}
            holds = [end for end in ends if end[0] == "min"]
            table_worst = min(end[2] for end in holds)
            if abs(table_worst - worst["min"]) > 1e-6:
                fail(f"{folder}: the table's worst hold {table_worst} differs from its worst row {worst['min']}")
            if abs(round(table_worst, 4) - report_worst) > 1.5e-4:
                fail(f"{folder}: the table's worst hold {table_worst} differs from hold.rpt's {report_worst}")
            phy = [end for end in holds if end[4] in phy_inputs]
            own = [end for end in holds if end[4] not in phy_inputs]
            if not own:
                fail(f"{folder}: no hold row outside the PHY inputs")
            own_worst = min(own, key=lambda end: end[2])
            own_fail = sum(1 for end in own if end[2] < 0)
            phy_worst = f"{min(end[2] for end in phy) * 1000:9.1f}" if phy else f"{'-':>9}"
            phy_fail = sum(1 for end in phy if end[2] < 0)
            lines.append(f"{mode:6} {corner:6} {table_worst * 1000:9.1f} {len(phy_inputs):6d} {phy_worst} {phy_fail:5d} "
                         f"{own_worst[2] * 1000:9.1f} {own_fail:6d}  {own_worst[4]} -> {own_worst[3]} ({own_worst[1]})")
            if own_fail:
                misses.append(f"{mode} {corner}: {own_fail} own hold ends fail, worst {own_worst[2] * 1000:.1f} ps")
    lines.append("")
    if misses:
        lines.append("Misses:")
        lines.extend(f"  {text}" for text in misses)
        lines.append(f"OWN HOLD FAIL: {len(misses)} misses")
    else:
        lines.append("OWN HOLD PASS")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
