#!/usr/bin/env python3
"""Gives the top's abstract its supply pins on the top-layer straps of the routed DEF."""

import argparse
import re
import sys


def stripes(def_path, layer):
    """Rectangles in um of each supply net's straps on one layer."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    found = {}
    net = None
    wire = re.compile(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    for line in section.splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        match = wire.search(line)
        if not match or net is None:
            continue
        width, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = int(width) / 2

        # Special wires end flush with their points and widen to either side
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        found.setdefault(net, []).append(tuple(value / scale for value in box))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    straps = stripes(args.def_path, args.layer)
    lines = open(args.lef).read().splitlines()

    # The layer holds only the supply straps, so its blanket obstruction goes and the straps become pins
    output = []
    added = set()
    dropped = False
    index = 0
    while index < len(lines):
        line = lines[index]
        end = re.match(r"\s*END\s+(\S+)\s*$", line)
        if end and end.group(1) in straps:
            output.append("    PORT")
            output.append("      LAYER %s ;" % args.layer)
            for box in straps[end.group(1)]:
                output.append("        RECT  %.3f %.3f %.3f %.3f ;" % box)
            output.append("    END")
            added.add(end.group(1))
        if re.match(r"\s*LAYER\s+%s\s*;" % args.layer, line) and inside_obstruction(lines, index):
            index += 1
            while index < len(lines) and re.match(r"\s*RECT\b", lines[index]):
                index += 1
            dropped = True
            continue
        output.append(line)
        index += 1

    missing = sorted(set(straps) - added)
    if not straps or missing or not dropped:
        print("lef_supply_pins: straps on %s %s, pins not found %s, obstruction dropped %s"
              % (args.layer, sorted(straps), missing, dropped), file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    for net in sorted(straps):
        print("%s: %d straps on %s as pins" % (net, len(straps[net]), args.layer))
    return 0


def inside_obstruction(lines, index):
    """Whether a LAYER line belongs to the macro's OBS block."""
    for line in reversed(lines[:index]):
        word = line.split()[0] if line.split() else ""
        if word == "OBS":
            return True
        if word in ("PIN", "PORT", "END", "MACRO"):
            return False
    return False


if __name__ == "__main__":
    sys.exit(main())
