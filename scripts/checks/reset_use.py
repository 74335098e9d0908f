#!/usr/bin/env python3
"""Use of the reset synchronizer outputs in the elaborated RTL of each level."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

SYNC_MODULE = "cseq_rst_sync"
PASS_THROUGH = {"$pos", "$buf", "$not", "$_BUF_", "$_NOT_"}
ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR"}
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
             "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}


def elaborate(level, file_list, work):
    netlist = work / f"{level}.json"
    log = work / f"{level}.yosys.log"
    commands = "; ".join([
        f"read_slang -f {file_list} --top {level} --ignore-assertions --keep-hierarchy",
        f"hierarchy -check -top {level}",
        f"setattr -set reset_sync_output 1 {SYNC_MODULE}/w:rst_out {SYNC_MODULE}$*/w:rst_out",
        f"setattr -set reset_sync_clock 1 {SYNC_MODULE}/w:clk {SYNC_MODULE}$*/w:clk",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    netlist.unlink(missing_ok=True)
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", commands],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError(f"{level}: elaboration failed, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][level]


def attribute_set(attributes, name):
    value = attributes.get(name)
    return value is not None and str(value).strip("0") != ""


# A synchronizer output asserts asynchronously, so it may drive only asynchronous reset pins, or the
# D input of exactly one register clocked by the synchronizer's own clock, through buffers and
# inverters. Any other load lets flops of one domain take the reset on different edges. Where the
# synchronizer's clock is divided from another (cfg_clk from core_clk), --clock-source names that clock,
# which may clock the register instead.
def check_level(level, module, sources):
    sinks = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks.setdefault(bit, []).append((name, port))

    # names of each bit, shortest first, and the instances' ports
    bit_names = {}
    outputs = {}
    clocks = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append(name)
        instance = name.rsplit(".", 1)[0] if "." in name else ""
        if attribute_set(net.get("attributes", {}), "reset_sync_output") and name.endswith(".rst_out"):
            outputs[instance] = net["bits"]
        if attribute_set(net.get("attributes", {}), "reset_sync_clock") and name.endswith(".clk"):
            clocks[instance] = net["bits"]
    for names in bit_names.values():
        names.sort(key=lambda n: (n.count("."), len(n)))

    if not outputs:
        print(f"reset-use: {level}: FAIL: no {SYNC_MODULE} instance found")
        return 0, 1

    # Every flop written in the synchronizer's source must belong to a found instance
    source = f"{SYNC_MODULE}.sv:"
    flop_instances = set()
    for name, cell in module["cells"].items():
        if cell["type"] in REGISTERS and source in cell.get("attributes", {}).get("src", ""):
            for bit in cell["connections"].get("Q", []):
                for net in bit_names.get(bit, []):
                    if net.rsplit(".", 1)[-1] in ("stage1", "stage2"):
                        flop_instances.add(net.rsplit(".", 1)[0])
    unmarked = sorted(flop_instances - set(outputs))
    if unmarked or not flop_instances:
        print(f"reset-use: {level}: FAIL: synchronizer flops outside the instances found: {', '.join(unmarked) or 'none found'}")
        return len(outputs), 1

    def flop_name(cell_name):
        for bit in module["cells"][cell_name]["connections"].get("Q", []):
            if isinstance(bit, int) and bit in bit_names:
                return bit_names[bit][0]
        return cell_name

    def flops_behind(start_cells):
        seen = set()
        flops = set()
        stack = list(start_cells)
        while stack:
            cell_name = stack.pop()
            if cell_name in seen:
                continue
            seen.add(cell_name)
            cell = module["cells"][cell_name]
            if cell["type"] in REGISTERS or cell["type"].startswith("$mem"):
                flops.add(cell_name)
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for bit in bits:
                    for sink, _ in sinks.get(bit, []):
                        stack.append(sink)
        return flops

    failures = 0
    for instance in sorted(outputs):
        clock = clocks.get(instance)
        frontier = [b for b in outputs[instance] if isinstance(b, int)]
        visited = set()
        async_loads = 0
        d_loads = {}
        logic_cells = set()
        while frontier:
            bit = frontier.pop()
            if bit in visited:
                continue
            visited.add(bit)
            for cell_name, port in sinks.get(bit, []):
                cell = module["cells"][cell_name]
                kind = cell["type"]
                if kind in PASS_THROUGH and port == "A":
                    frontier.extend(b for b in cell["connections"]["Y"] if isinstance(b, int))
                elif kind in REGISTERS and port in ASYNC_PINS:
                    async_loads += 1
                elif kind in ("$dff", "$ff") and port == "D":
                    d_loads[cell_name] = cell["connections"].get("CLK", [])
                else:
                    logic_cells.add(cell_name)

        local = outputs[instance][0]
        driven = [n for n in bit_names.get(local, []) if n != f"{instance}.rst_out"]
        label = f"{instance}.rst_out" + (f" ({driven[0]})" if driven else "")
        problems = []
        if logic_cells:
            flops = sorted({flop_name(f) for f in flops_behind(logic_cells)})
            example = ", ".join(flops[:4]) + (", ..." if len(flops) > 4 else "")
            problems.append(f"drives logic ({len(logic_cells)} cells) into {len(flops)} registers: {example}")
        if len(d_loads) > 1:
            names = sorted({flop_name(f) for f in d_loads})
            problems.append(f"drives the D input of {len(d_loads)} registers: " + ", ".join(names[:4])
                            + (", ..." if len(names) > 4 else ""))
        source = None
        if instance in sources:
            if sources[instance] not in module["netnames"]:
                problems.append(f"clock source {sources[instance]} not found")
            else:
                source = module["netnames"][sources[instance]]["bits"]
        for cell_name, clock_bits in d_loads.items():
            if clock is None or (clock_bits != clock and clock_bits != source):
                problems.append(f"drives the D input of {flop_name(cell_name)}, which is not clocked by the "
                                "synchronizer's clock")
        if not logic_cells and not d_loads and async_loads == 0:
            problems.append("drives nothing")
        if problems:
            failures += 1
            print(f"reset-use: {level}: FAIL: {label} " + "; ".join(problems))
        else:
            print(f"reset-use: {level}: ok: {label} drives {async_loads} asynchronous reset pins and "
                  f"{len(d_loads)} register D input")
    return len(outputs), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--files", required=True, help="RTL file list, one path a line")
    parser.add_argument("--level", action="append", required=True, help="top module of a level")
    parser.add_argument("--work", required=True, help="folder for netlists and logs")
    parser.add_argument("--clock-source", action="append", default=[], metavar="INSTANCE=NET",
                        help="a synchronizer whose clock is divided from NET, which may clock its register")
    args = parser.parse_args()
    sources = dict(entry.split("=", 1) for entry in args.clock_source)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    total_failures = 0
    for level in args.level:
        try:
            module = elaborate(level, args.files, work)
            count, failures = check_level(level, module, sources)
        except (RuntimeError, OSError, KeyError, ValueError) as error:
            print(f"reset-use: {level}: FAIL: {error}")
            total_failures += 1
            continue
        if count:
            print(f"reset-use: {level}: {count} outputs of {SYNC_MODULE}, {failures} misused")
        total_failures += failures
    print("reset-use: " + ("PASS" if total_failures == 0 else "FAIL"))
    return 0 if total_failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
