#!/usr/bin/env python3
"""Size of a functional change by function: the register inputs that a netlist synthesized from
changed RTL changes against a routed layout's netlist, and the cells that a patch of the layout would
need.

Registers keep their names through synthesis and layout, while gates do not, so the two netlists
are compared by function. Every net is simulated over the same random patterns, with registers and
ports as free inputs, and a register input whose values differ has changed. Where the change
enters through a new register, we look downstream of it for a signal that the layout already has
once the register is held at the value that gives the old logic back, and move that signal's loads
to one new gate of the old signal and the register. Whatever this leaves different is rebuilt from
the new netlist's cone, taking every signal that the layout already has from the layout. The
patched netlist is simulated again, with the new registers free and held at each value. Signals
matched on random patterns are not proven equal, so the patch is a size estimate, and a patch that
needs no proof copies the changed inputs' whole fan-in cones, which the report counts too.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(.+)$")


# Library: output pins of each cell, from the LEF views
def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


# Gate-level Verilog: ports and instances, with every net as one bit
def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, base, digits = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])(\S+)", token).groups()
    digits = digits.replace("_", "").lower()
    if base in "bB":
        bits = digits
    elif base in "hH":
        bits = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits, 8 if base in "oO" else 10), "b")
    width = int(width) if width else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


class Netlist:
    def __init__(self, path, outputs, ports=None, insts=None):
        self.ports = {}
        self.widths = {}
        self.insts = {}
        if path:
            text = Path(path).read_text()
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
            text = re.sub(r"//[^\n]*", " ", text)
            self.parse(TOKEN.findall(text))
        else:
            self.ports = ports
            self.insts = insts
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for inst, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs[cell]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def bits(self, name, msb, lsb):
        step = 1 if lsb >= msb else -1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, tokens, i):
        """One connection expression: a net, a bit or part select, a constant or a concatenation."""
        token = tokens[i]
        if token == "{":
            bits = []
            i += 1
            while tokens[i] != "}":
                more, i = self.expression(tokens, i)
                bits += more
                if tokens[i] == ",":
                    i += 1
            return bits, i + 1
        if "'" in token:
            return constant_bits(token), i + 1
        name = name_of(token)
        i += 1
        if i < len(tokens) and tokens[i] == "[":
            msb = int(tokens[i + 1])
            if tokens[i + 2] == ":":
                lsb = int(tokens[i + 3])
                return self.bits(name, msb, lsb), i + 5
            return [f"{name}[{msb}]"], i + 3
        if name in self.widths:
            msb, lsb = self.widths[name]
            return self.bits(name, msb, lsb), i
        return [name], i

    def parse(self, tokens):
        i = tokens.index("module")
        i = tokens.index(";", i) + 1
        while i < len(tokens):
            token = tokens[i]
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                kind = token
                i += 1
                msb = lsb = None
                if tokens[i] == "[":
                    msb, lsb = int(tokens[i + 1]), int(tokens[i + 3])
                    i += 5
                while True:
                    name = name_of(tokens[i])
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if kind != "wire":
                        for bit in (self.bits(name, msb, lsb) if msb is not None else [name]):
                            self.ports[bit] = kind
                    i += 1
                    if tokens[i] == ",":
                        i += 1
                        continue
                    break
                i += 1
                continue
            if token == "assign":
                raise SystemExit(f"netlist_patch: assign statements are not handled ({tokens[i + 1]})")
            cell = token
            inst = name_of(tokens[i + 1])
            i += 2
            if tokens[i] != "(":
                raise SystemExit(f"netlist_patch: unexpected token {tokens[i]} after {cell} {inst}")
            i += 1
            pins = {}
            while tokens[i] != ")":
                if tokens[i] == ",":
                    i += 1
                    continue
                assert tokens[i] == ".", tokens[i:i + 5]
                pin = tokens[i + 1]
                i += 3
                if tokens[i] == ")":
                    pins[pin] = None
                else:
                    bits, i = self.expression(tokens, i)
                    pins[pin] = bits[0]
                i += 1
            self.insts[inst] = (cell, pins)
            i += 2


# Functional signatures: every net simulated over the same random patterns, with registers,
# ports and clock gates as free inputs, so that equal signals of the two netlists match
# however synthesis built them
# Half the patterns are unbiased; in the rest each input is mostly 0, or mostly 1, so that wide
# conditions (a count at zero, a bank's bits all set) are reached too.
SEGMENT = 16384
PATTERNS = 6 * SEGMENT
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Signatures:
    def __init__(self, netlist, forced=None):
        self.netlist = netlist
        self.memo = {}
        self.forced = forced or {}

    @staticmethod
    def free(key):
        source = random.Random(repr(key))
        value = source.getrandbits(3 * SEGMENT)
        sparse = source.getrandbits(SEGMENT) & source.getrandbits(SEGMENT) & source.getrandbits(SEGMENT)
        dense = source.getrandbits(SEGMENT) | source.getrandbits(SEGMENT) | source.getrandbits(SEGMENT)
        sparser = sparse & source.getrandbits(SEGMENT)
        return value | sparse << (3 * SEGMENT) | dense << (4 * SEGMENT) | sparser << (5 * SEGMENT)

    def of(self, net):
        if net is None:
            return self.free(("open",))
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            value = self.free(("undriven", net))
        elif driver[0] == "port":
            key = ("port", driver[1])
            value = self.forced[key] if key in self.forced else self.free(key)
        else:
            inst, pin = driver
            cell, pins = self.netlist.insts[inst]
            function = FUNCTIONS.get((cell, pin))
            if SEQUENTIAL.match(cell) or function is None:
                key = ("reg", inst, pin)
                value = self.forced[key] if key in self.forced else self.free(key)
            else:
                names = {"ZERO": 0, "ONE": MASK}
                for input_pin, input_net in pins.items():
                    if input_pin not in OUTPUTS[cell]:
                        names[input_pin] = self.of(input_net)
                value = eval(function, {}, names) & MASK
        self.memo[net] = value
        return value


FUNCTIONS = {}
OUTPUTS = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF views")
    parser.add_argument("--lib", action="append", required=True, help="cell Liberty views, for the cells' functions")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--ignore", action="append", default=[], help="output ports that scan rewired (prefix)")
    parser.add_argument("--report", required=True, help="summary of the patch")
    args = parser.parse_args()

    OUTPUTS.update(lef_outputs(args.lef))
    FUNCTIONS.update(liberty_functions(args.lib))
    old = Netlist(args.old, OUTPUTS)
    new = Netlist(args.new, OUTPUTS)
    old_signature = Signatures(old)
    new_signature = Signatures(new)

    def is_register(netlist, inst):
        return SEQUENTIAL.match(netlist.insts[inst][0]) is not None

    def comb_outputs(netlist, inst):
        cell, pins = netlist.insts[inst]
        return [net for pin, net in pins.items() if pin in OUTPUTS[cell] and net is not None]

    # Registers added and removed
    added = [inst for inst in new.insts if is_register(new, inst) and inst not in old.insts]
    removed = [inst for inst in old.insts if is_register(old, inst) and inst not in new.insts
               and not old.insts[inst][0].startswith("DLL")]
    if removed:
        raise SystemExit(f"netlist_patch: registers removed ({', '.join(removed[:5])}), which this patch does not handle")

    # Layout net of an old signal, where its driver still stands
    # A port's signal is taken behind its port buffer, so that the port keeps one load
    def layout_net(old_net):
        driver = old.driver.get(old_net)
        if driver is None:
            return None
        if driver[0] == "port":
            loads = old.loads.get(old_net, [])
            if len(loads) == 1 and loads[0][0] != "port" and old.insts[loads[0][0]][0].startswith("BUF"):
                return old.insts[loads[0][0]][1].get("Y")
        return old_net

    # Endpoints: every input of a register that both netlists have, and every output port
    def endpoints(netlist):
        for inst, (cell, pins) in netlist.insts.items():
            if SEQUENTIAL.match(cell):
                for pin, net in pins.items():
                    if pin not in OUTPUTS[cell] and pin != "CLK":
                        yield (inst, pin), net
        for port, direction in netlist.ports.items():
            if direction == "output" and not any(port.startswith(prefix) for prefix in args.ignore):
                yield ("port", port), port

    old_endpoint = dict(endpoints(old))
    # Each new register held at either value. A signal depends on the register where the two
    # differ, which random values of the register alone can miss.
    cofactors_of = {}
    for register in added:
        cofactors_of[register] = {value: Signatures(new, {("reg", register, pin): value for pin in OUTPUTS[new.insts[register][0]]})
                                  for value in (MASK, 0)}

    def depends(net, register):
        return cofactors_of[register][MASK].of(net) != cofactors_of[register][0].of(net)

    changed = [(key, net) for key, net in endpoints(new)
               if key in old_endpoint and (new_signature.of(net) != old_signature.of(old_endpoint[key])
                                           or any(depends(net, register) for register in added))]

    # Rectification points. With a new register held at the value that makes the new logic the
    # old, a signal downstream of it that the old netlist has is where the change enters: its loads
    # are moved to the new signal, and what lies behind them follows. Where the signal with the
    # register at its other value is a constant or another old signal too, the new signal is one
    # gate on the old ones and the register; otherwise it is copied from the new netlist.
    old_by_signature = defaultdict(list)
    for net in old.driver:
        if layout_net(net) is not None:
            old_by_signature[old_signature.of(net)].append(net)

    # Of several old signals with the function, the one whose loads reach the same registers
    def reached(netlist, net):
        registers = set()
        stack = [net]
        seen_nets = set()
        while stack:
            current = stack.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            for inst, pin in netlist.loads.get(current, []):
                if inst == "port":
                    continue
                if is_register(netlist, inst):
                    registers.add(inst)
                else:
                    stack.extend(comb_outputs(netlist, inst))
        return registers

    # A move is right only where every register behind the old signal is behind the new one
    def closest(net, matches):
        target = reached(new, net)
        fitting = [old_net for old_net in matches[:20] if reached(old, old_net) <= target]
        if not fitting:
            return None
        return max(fitting, key=lambda old_net: len(target & reached(old, old_net)))

    frontier = {}
    cofactors = {}
    for register in added:
        outputs = comb_outputs(new, register)
        cofactor = cofactors_of[register]
        explained = {value: sum(1 for key, net in changed
                                if cofactor[value].of(net) == old_signature.of(old_endpoint[key]))
                     for value in (MASK, 0)}
        held = MASK if explained[MASK] >= explained[0] else 0
        other = 0 if held == MASK else MASK
        queue = list(outputs)
        seen = set(queue)
        while queue:
            net = queue.pop(0)
            for inst, pin in new.loads.get(net, []):
                if inst == "port" or is_register(new, inst):
                    continue
                for output in comb_outputs(new, inst):
                    if output in seen:
                        continue
                    seen.add(output)
                    if not depends(output, register):
                        continue
                    match = closest(output, old_by_signature.get(cofactor[held].of(output), []))
                    if match is None:
                        queue.append(output)
                        continue
                    frontier[output] = match
                    value = cofactor[other].of(output)
                    if value in (0, MASK):
                        cofactors[output] = (register, held, value)
                    elif value in old_by_signature:
                        cofactors[output] = (register, held, ("old", old_by_signature[value][0]))

    # Old signals that a moved load can reach may not be reused, or the patch would read its
    # own output
    tainted = set()
    stack = [old_net for old_net in frontier.values()]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for inst, pin in old.loads.get(net, []):
            if inst != "port" and not is_register(old, inst):
                stack.extend(comb_outputs(old, inst))

    new_cells = {}
    built = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def build(net):
        """Signal of the new netlist in the patched layout: ('old', old net) or ('new', name)."""
        if net in built:
            return built[net]
        if net.startswith("1'b"):
            raise SystemExit(f"netlist_patch: constant {net} at a rebuilt pin")
        fixed = not any(depends(net, register) for register in added)
        for old_net in old_by_signature.get(new_signature.of(net), []) if fixed else []:
            if old_net not in tainted:
                built[net] = ("old", old_net)
                return built[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"netlist_patch: no layout net for {net}")
        inst, pin = driver
        cell, pins = new.insts[inst]
        if SEQUENTIAL.match(cell):
            if inst in added:
                built[net] = ("new", f"{args.prefix}_q_" + re.sub(r"[^A-Za-z0-9]", "_", inst))
                return built[net]
            raise SystemExit(f"netlist_patch: register {inst} has no output in the layout")
        name = fresh("cell")
        built[net] = ("new", fresh("net"))
        connections = {pin: built[net]}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUTS[cell] or input_net is None:
                continue
            connections[input_pin] = build(input_net)
        new_cells[name] = (cell, connections)
        return built[net]

    # New registers, as scan flops
    flops = {}
    for inst in added:
        cell, pins = new.insts[inst]
        match = SCAN_TWIN.match(cell)
        master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else cell
        output = f"{args.prefix}_q_" + re.sub(r"[^A-Za-z0-9]", "_", inst)
        connections = {"QN": ("new", output)}
        for input_pin, input_net in pins.items():
            if input_pin not in ("CLK", "QN"):
                connections[input_pin] = build(input_net)
        flops[inst] = (master, cell, connections)

    # Moves at the rectification points, then rebuilt endpoints for what they leave
    inverted = {}

    def register_output(register, polarity):
        """The new register's QN, or its complement through one inverter."""
        output = ("new", f"{args.prefix}_q_" + re.sub(r"[^A-Za-z0-9]", "_", register))
        if polarity:
            return output
        if register not in inverted:
            inverted[register] = ("new", fresh("net"))
            new_cells[fresh("cell")] = ("INVx1_ASAP7_75t_R", {"A": output, "Y": inverted[register]})
        return inverted[register]

    moves = {}
    for net, old_net in frontier.items():
        other_old = cofactors.get(net, (None, None, None))[2]
        if net not in cofactors or (isinstance(other_old, tuple) and other_old[1] in tainted):
            moves[old_net] = build(net)
            continue
        register, held, value = cofactors[net]
        output = ("new", fresh("net"))
        keep = register_output(register, held == MASK)
        change = register_output(register, held != MASK)
        if value == 0:
            new_cells[fresh("cell")] = ("AND2x2_ASAP7_75t_R", {"A": ("old", old_net), "B": keep, "Y": output})
        elif value == MASK:
            new_cells[fresh("cell")] = ("OR2x2_ASAP7_75t_R", {"A": ("old", old_net), "B": change, "Y": output})
        else:
            new_cells[fresh("cell")] = ("AO22x1_ASAP7_75t_R", {"A1": ("old", old_net), "A2": keep,
                                                               "B1": value, "B2": change, "Y": output})
        moves[old_net] = output
    rewired = {}
    cells_for_moves = len(new_cells)
    rebuilt_cells = {}

    def patched_netlist():
        insts = {name: (cell, dict(pins)) for name, (cell, pins) in old.insts.items()}
        for old_net, target in moves.items():
            for inst, pin in old.loads.get(old_net, []):
                if inst != "port":
                    insts[inst][1][pin] = target[1]
        for name, (cell, connections) in new_cells.items():
            insts[name] = (cell, {pin: target[1] for pin, target in connections.items()})
        for inst, (master, cell, connections) in flops.items():
            pins = {pin: target[1] for pin, target in connections.items()}
            pins["CLK"] = new.insts[inst][1]["CLK"]
            insts[inst] = (cell, pins)
        for (inst, pin), target in rewired.items():
            insts[inst][1][pin] = target[1]
        return Netlist(None, OUTPUTS, dict(old.ports), insts)

    def wrong_keys(wrong):
        return {key for key, net in wrong}

    for attempt in range(4):
        patched = patched_netlist()
        wrong = []
        for forced in [{}] + [{("reg", r, "QN"): value for r in added} for value in (MASK, 0)]:
            patched_signature = Signatures(patched, forced)
            reference = Signatures(new, forced)
            for key, net in endpoints(new):
                if key in wrong_keys(wrong) or (key[0] in flops and key[1] == "CLK"):
                    continue
                if key[0] == "port":
                    value = patched_signature.of(key[1])
                elif key[0] in patched.insts:
                    value = patched_signature.of(patched.insts[key[0]][1].get(key[1]))
                else:
                    continue
                if value != reference.of(net):
                    wrong.append((key, net))
        if not wrong:
            break
        for key, net in wrong:
            if key[0] == "port":
                raise SystemExit(f"netlist_patch: output port {key[1]} differs, which this patch does not handle")
            if key in rewired:
                raise SystemExit(f"netlist_patch: {key[0]}/{key[1]} still differs after it was rebuilt")
            before = len(new_cells)
            rewired[key] = build(net)
            rebuilt_cells[key] = len(new_cells) - before
    else:
        raise SystemExit("netlist_patch: the patched netlist still differs after four rounds")

    # Fan-in cones of the changed register inputs in the new netlist, down to registers and ports,
    # which a patch that proves itself by construction would copy whole
    cone = set()
    stack = [net for key, net in changed] + [net for inst in flops for pin, net in new.insts[inst][1].items()
                                              if pin not in ("CLK", "QN")]
    while stack:
        net = stack.pop()
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in cone or is_register(new, driver[0]):
            continue
        cone.add(driver[0])
        cell, pins = new.insts[driver[0]]
        stack.extend(n for pin, n in pins.items() if pin not in OUTPUTS[cell] and n and not n.startswith("1'b"))
    gates = sum(1 for cell, pins in new.insts.values() if not SEQUENTIAL.match(cell))

    shared = defaultdict(set)
    for net, old_net in frontier.items():
        shared[old_net].add(new_signature.of(net))
    report = [f"register inputs changed: {len(changed)} of {sum(1 for _ in endpoints(new))}",
              f"gates in their fan-in cones: {len(cone)} of {gates}",
              f"old signals rectified two ways: {sum(1 for v in shared.values() if len(v) > 1)}",
              f"rectified by one gate: {sum(1 for n in frontier if n in cofactors and not (isinstance(cofactors[n][2], tuple) and cofactors[n][2][1] in tainted))}",
              f"cells for the rectified signals: {cells_for_moves}",
              f"rectified signals: {len(moves)}",
              f"endpoints rebuilt: {len(rewired)}",
              f"new registers: {len(flops)}",
              f"new cells of the patch: {len(new_cells)}"]
    report += [f"  rectified {layout_net(o)} ({len(old.loads.get(o, []))} loads)" for o in moves]
    report += [f"  rebuilt {inst}/{pin} ({rebuilt_cells[(inst, pin)]} cells)" for inst, pin in rewired]
    report += [f"  new register {inst} ({flops[inst][0]})" for inst in flops]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
