#!/usr/bin/env python3
"""Copy of a netlist with the scan input of one chained flop tied low."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--members", required=True, help="chain list written by the trace")
parser.add_argument("--chain", type=int, required=True)
arguments = parser.parse_args()

# Middle flop of the chain, among the level's own flops
members = {}
for line in Path(arguments.members).read_text().splitlines():
    index, _, names = line.partition(":")
    members[int(index.split()[1])] = [name for name in names.split() if ":" not in name]
flops = members.get(arguments.chain, [])
if not flops:
    sys.exit(f"spoil: chain {arguments.chain} has no flop of its own to cut")
flop = flops[len(flops) // 2]

# Its instance statement, written with or without an escaped name
text = Path(arguments.netlist).read_text()
pattern = re.compile(r"\s(\\" + re.escape(flop) + r"\s|" + re.escape(flop) + r")\s*\(")
found = pattern.search(text)
if found is None:
    sys.exit(f"spoil: {flop} is not in {arguments.netlist}")
end = text.index(";", found.end())
statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[found.end():end])
if count != 1:
    sys.exit(f"spoil: {flop} has no SI connection")
Path(arguments.output).write_text(text[:found.end()] + statement + text[end:])
print(f"spoil: SI of {flop} on chain {arguments.chain} tied to 0")
