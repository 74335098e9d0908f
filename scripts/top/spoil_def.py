#!/usr/bin/env python3
"""Writes a copy of the placed top's DEF with floorplan faults that check_placed.tcl must catch."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spoil_def.py PLACED.def SPOILED.def")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    faults = 0

    # The west SRAM of channel 0 loses its mirror, so its pins face away from the trackers
    text, count = re.subn(r"(- u_track0[./\\]+u_sram[./\\]+u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text)
    faults += count

    # Partition 3 moves 3 um east, which widens its west channel past 12 um
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 3 * units}{match.group(3)}"

    text, count = re.subn(r"(- u_chan3 \S+ \+ \w+ \( )(-?\d+)( -?\d+ \) N)", shift, text)
    faults += count

    if faults != 2:
        sys.exit(f"{sys.argv[1]}: found {faults} of the 2 places to spoil")
    open(sys.argv[2], "w").write(text)
    print(f"{sys.argv[2]}: SRAM of tracker 0 unmirrored, u_chan3 moved 3 um east")


if __name__ == "__main__":
    main()
