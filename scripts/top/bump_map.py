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


def straps_of(def_path, layer=FEED_LAYER):
    """Boxes in um of each supply net's special wires on one layer of a DEF."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.find("\nSPECIALNETS")
    if start < 0:
        sys.exit(f"{def_path}: no SPECIALNETS")
    section = text[start:text.index("END SPECIALNETS", start)]
    wire = re.compile(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    boxes = {}
    net = None
    for line in section.splitlines():
        named = re.match(r"\s*-\s+(\S+)", line)
        if named:
            net = named.group(1)
        found = wire.search(line)
        if not found or net is None:
            continue
        width, x1, y1, x2, y2 = found.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        boxes.setdefault(net, []).append(tuple(value / scale for value in box))
    return boxes


def on_strap(point, boxes):
    _, x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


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


def sources(width, height, straps):
    """Feed points of each net that lie on its straps, for the sign-off configuration.

    Bumps at the die's edge can stand beyond the last strap of the mesh; their points there are dropped.
    """
    table = {"VDD": [], "VSS": []}
    for bump in bumps(width, height):
        net = bump[0]
        table[net].extend(point for point in feed_points(bump, width, height) if on_strap(point, straps.get(net, [])))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the floorplan, for the die and the M9 straps")
    parser.add_argument("--vsrc", help="folder for VDD.vsrc and VSS.vsrc, one line a bump")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the bumps")
    parser.add_argument("--csv", help="bump list: net, x, y")
    args = parser.parse_args()

    width, height = die_of(args.def_file)
    straps = straps_of(args.def_file)
    found = [bump for bump in bumps(width, height)
             if any(on_strap(point, straps.get(bump[0], [])) for point in feed_points(bump, width, height))]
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
    print(f"bumps: die {width:.3f} x {height:.3f} um, {counts['VDD']} VDD and {counts['VSS']} VSS bumps on the mesh")


if __name__ == "__main__":
    main()
