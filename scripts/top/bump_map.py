#!/usr/bin/env python3
"""Bump map of the top: VDD and VSS bumps and the feed points that model each pad on the M9 straps."""

import argparse
import re
import sys

# Bump field
PITCH = 40.0
ORIGIN = 10.0
PAD = 16.0
FEED_LAYER = "M9"
FEED_STEPS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def die_of(def_path):
    """Die width and height in um from a DEF."""
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    if x0 != 0 or y0 != 0:
        sys.exit(f"{def_path}: the die must start at the origin")
    return x1, y1


def bumps(width, height):
    """(net, x, y) of every bump whose center lies on the die.

    Both nets stand on a PITCH grid, VSS shifted by half a pitch in x and in y, so the
    bumps form a checkerboard of PITCH / 2 with each VDD bump's nearest neighbors on VSS.
    """
    step = PITCH / 2
    found = []
    row = 0
    y = ORIGIN
    while y <= height:
        column = 0
        x = ORIGIN
        while x <= width:
            if row % 2 == 0 and column % 2 == 0:
                found.append(("VDD", x, y))
            elif row % 2 == 1 and column % 2 == 1:
                found.append(("VSS", x, y))
            column += 1
            x = ORIGIN + column * step
        row += 1
        y = ORIGIN + row * step
    return found


def feed_points(bump, width, height):
    """Points on the net's own M9 straps under the pad.

    The mesh repeats every PITCH / 5 per net, so straps of the bump's net run through its
    center and at one mesh pitch on each side, at the pad's edges.
    """
    net, x, y = bump
    mesh = PITCH / 5
    points = []
    for offset in (-mesh, 0.0, mesh):
        if abs(offset) > PAD / 2:
            continue
        for step in FEED_STEPS:
            px, py = x + offset, y + step
            if 0 < px < width and 0 < py < height:
                points.append((FEED_LAYER, round(px, 3), round(py, 3)))
    return points


def sources(width, height):
    """Feed points of each net, for the sign-off configuration."""
    table = {"VDD": [], "VSS": []}
    for bump in bumps(width, height):
        table[bump[0]].extend(feed_points(bump, width, height))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the floorplan, for the die")
    parser.add_argument("--vsrc", help="folder for VDD.vsrc and VSS.vsrc, one line a bump")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the bumps")
    parser.add_argument("--csv", help="bump list: net, x, y")
    args = parser.parse_args()

    width, height = die_of(args.def_file)
    found = bumps(width, height)
    if args.vsrc:
        for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
            with open(f"{args.vsrc}/{net}.vsrc", "w") as stream:
                for name, x, y in found:
                    if name == net:
                        stream.write(f"{x:.3f}, {y:.3f}, {PAD:.1f}, {volts:.3f}\n")
    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write("net,x,y\n")
            for net, x, y in found:
                stream.write(f"{net},{x:.3f},{y:.3f}\n")
    counts = {net: sum(1 for bump in found if bump[0] == net) for net in ("VDD", "VSS")}
    print(f"bumps: die {width:.3f} x {height:.3f} um, {counts['VDD']} VDD and {counts['VSS']} VSS bumps")


if __name__ == "__main__":
    main()
