#!/usr/bin/env python3
"""Copies a netlist activity dump for OpenROAD's reader and checks each partition's pd_state over it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--scope", default="cseq_tb.dut")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--power-down", choices=["all", "none"], required=True)
    args = parser.parse_args()

    # Scope names get their brackets and dividers escaped, as the netlist's instance names have
    # them, so that cells such as u_pd/pd_state[0]$_SDFF_PP0_ are found inside a partition
    scope = []
    watched = {}
    design = args.scope.split(".")
    with open(args.dump, "rb") as source, open(args.output, "wb") as target:
        for raw in source:
            line = raw.decode()
            if line.startswith("$scope"):
                name = line.split()[2]
                scope.append(name)
                line = line.replace(name, re.sub(r"([\[\]/])", r"\\\1", name), 1)
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                match = re.fullmatch(r"u_chan(\d+)", scope[-1]) if scope else None
                if fields[4] == "pd_state" and match and scope[:-1] == design:
                    watched[fields[3]] = int(match.group(1))
            target.write(line.encode())
            if line.startswith("$enddefinitions"):
                break
        if not watched:
            sys.exit(f"FAIL {args.dump}: no pd_state of a partition under {args.scope}")

        # Value changes, copied in blocks and searched for times and the watched pd_state codes
        codes = b"|".join(re.escape(code.encode()) for code in sorted(watched, key=len, reverse=True))
        pattern = re.compile(rb"^(?:#(\d+)|([01xzXZ])(" + codes + rb"))$", re.M)
        start = end = time = None
        level = {}
        high_since = {}
        high_time = {}
        rest = b""
        while True:
            block = rest + source.read(1 << 26)
            if not block:
                break
            cut = block.rfind(b"\n") + 1 or len(block)
            block, rest = block[:cut], block[cut:]
            target.write(block)
            for found in pattern.finditer(block):
                if found.group(1) is not None:
                    time = int(found.group(1))
                    start = time if start is None else start
                    end = time
                    continue
                channel = watched[found.group(3).decode()]
                value = found.group(2).decode()
                if level.get(channel) == "1" and value != "1":
                    high_time[channel] = high_time.get(channel, 0) + time - high_since[channel]
                if value == "1" and level.get(channel) != "1":
                    high_since[channel] = time
                level[channel] = value

    if start is None or end <= start:
        sys.exit(f"FAIL {args.dump}: no time span")
    found = sorted(set(watched.values()))
    failed = len(found) != args.partitions
    print(f"window {start} to {end} in the dump's time unit")
    if failed:
        print(f"FAIL pd_state found for {len(found)} of {args.partitions} partitions")
    wanted = 100.0 if args.power_down == "all" else 0.0
    for channel in found:
        if level.get(channel) == "1":
            high_time[channel] = high_time.get(channel, 0) + end - high_since[channel]
        share = 100.0 * high_time.get(channel, 0) / (end - start)
        verdict = "pass" if share == wanted else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} u_chan{channel} pd_state high {share:.1f}% of the window, {wanted:.0f}% wanted")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
