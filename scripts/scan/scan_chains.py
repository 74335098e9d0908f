#!/usr/bin/env python3
"""Trace the scan chains of a netlist, and write what its shift test needs."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, base, digits = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])(\S+)", token).groups()
    digits = digits.replace("_", "").lower()
    if base in "bB":
        bits = digits
    elif base in "hH":
        bits = "".join(d * 4 if d in "xz" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits, 8 if base in "oO" else 10), "b")
    width = int(width) if width else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Reader:
    """Structural Verilog, as written by the layout tools, and the port lists of cell models."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, word):
        while self.position < len(self.tokens) and self.tokens[self.position] != word:
            self.position += 1
        self.position += 1

    def skip_statement(self):
        depth = 0
        while self.position < len(self.tokens):
            if self.peek() == "endmodule":
                return
            token = self.take()
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            elif token == ";" and depth <= 0:
                return

    def range_of(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def modules(self, structure):
        found = {}
        while self.position < len(self.tokens):
            token = self.take()
            if token == "primitive":
                self.skip_to("endprimitive")
            elif token == "module":
                module = self.module(structure)
                found[module.name] = module
        return found

    def module(self, structure):
        module = Module(name_of(self.take()))
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            direction = None
            width = None
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    direction, width = token, None
                elif token == "[":
                    self.position -= 1
                    width = self.range_of()
                elif token in (",", "wire", "reg", "logic", "signed"):
                    continue
                else:
                    port = name_of(token)
                    module.ports.append(port)
                    if direction:
                        module.direction[port] = direction
                        if width:
                            module.widths[port] = width
            self.take(")")
        self.take(";")
        while self.position < len(self.tokens):
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("specify", "table"):
                self.skip_to("end" + token)
            elif token in DIRECTIONS or token in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif structure and token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif structure and self.peek(2) == "(" and self.peek(3) in (".", ")"):
                self.instance(module)
            else:
                self.skip_statement()
        raise SyntaxError(f"module {module.name} has no endmodule")

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, module):
        kind = self.take()
        words = []
        depth = 0
        while True:
            token = self.take()
            if token == ";" and depth == 0:
                break
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            words.append((token, depth))
        width = None
        if words and words[0][0] in ("wire", "reg", "logic", "signed"):
            words = words[1:]
        if words and words[0][0] == "[":
            width = (int(words[1][0]), int(words[3][0]))
            words = words[5:]
        follows_comma = True
        for token, level in words:
            if level == 0 and follows_comma and (token[0].isalpha() or token[0] in "_\\"):
                name = name_of(token)
                if kind in DIRECTIONS:
                    module.direction[name] = kind
                if width:
                    module.widths[name] = width
            follows_comma = level == 0 and token == ","

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module):
        cell = name_of(self.take())
        name = name_of(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Nets:
    """Bits joined by assign statements"""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first.startswith("1'b"):
            first, second = second, first
        if first != second:
            self.parent[first] = second


def model_of(cell, library):
    if cell in library:
        return library[cell]
    twin = re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", cell)
    return library.get(twin)


def trace(module, library, inner):
    """Chains of a module, traced back from each scan_out bit to the scan_in bit that feeds it."""
    nets = Nets()
    for left, right in module.assigns:
        for first, second in zip(left, right):
            nets.join(first, second)

    drivers = {}
    scan_flops = set()
    missing = set()
    for cell, name, pins in module.instances:
        model = model_of(cell, library)
        if model is None:
            missing.add(cell)
            continue
        # Spare flops have every input tied and belong to no chain until an ECO uses them
        if "SI" in model.direction and "SE" in model.direction and not name.lstrip("\\").startswith("spare_"):
            scan_flops.add(name)
        for pin, bits in pins.items():
            if model.direction.get(pin) != "output":
                continue
            if len(bits) != len(model.bits(pin)):
                sys.exit(f"scan: {name}/{pin} has {len(bits)} bits, {cell} {len(model.bits(pin))}")
            for bit, pin_bit in zip(bits, model.bits(pin)):
                drivers.setdefault(nets.find(bit), []).append((cell, name, pin_bit))
    for port in module.ports:
        if module.direction.get(port) == "input":
            for bit in module.bits(port):
                drivers.setdefault(nets.find(bit), []).append(("port", bit, bit))
    connections = {name: pins for _, name, pins in module.instances}

    def input_net(name, pin, cell):
        model = model_of(cell, library)
        base = pin.partition("[")[0]
        bits = connections[name].get(base, [])
        wanted = model.bits(base)
        if pin not in wanted or len(bits) != len(wanted):
            return None
        return nets.find(bits[wanted.index(pin)])

    # Each chain from its scan_out back to a scan_in port. Buffers pass, inverters and QN pins flip the
    # polarity, lockup latches add no cycle, and a hard macro adds its own traced chain.
    chains = []
    owner = {}
    macros = sorted((name for cell, name, _ in module.instances if cell in inner), reverse=True)
    for k in range(CHAINS):
        chain = {"index": k, "flops": 0, "lockups": 0, "inversions": 0, "members": [], "fault": None}
        net = nets.find(f"scan_out[{k}]")
        reader = f"port scan_out[{k}]"
        seen = set()
        while chain["fault"] is None:
            sources = drivers.get(net, [])
            if net in seen:
                chain["fault"] = f"loops back at net {net}"
            elif net.startswith("1'b"):
                chain["fault"] = f"{reader} is tied to {net}"
            elif len(sources) != 1:
                chain["fault"] = f"net {net} into {reader} has {len(sources)} drivers"
            if chain["fault"]:
                break
            seen.add(net)
            cell, name, pin = sources[0]
            if cell == "port":
                if name != f"scan_in[{k}]":
                    chain["fault"] = f"starts at port {name}"
                break
            if name in scan_flops:
                chain["flops"] += 1
                chain["inversions"] += pin == "QN"
                chain["members"].append(name)
                if name in owner:
                    chain["fault"] = f"shares {name} with chain {owner[name]}"
                owner[name] = k
                pin = "SI"
            elif cell.startswith("DLLx"):
                chain["lockups"] += 1
                pin = "D"
            elif cell.startswith(("BUF", "HB")):
                pin = "A"
            elif cell.startswith(("INV", "CKINV")):
                chain["inversions"] += 1
                pin = "A"
            elif cell in inner and re.fullmatch(r"scan_out\[\d\]", pin):
                part = inner[cell][int(pin[9:-1])]
                if part["fault"]:
                    chain["fault"] = f"enters {name} on its chain {part['index']}, which is broken"
                    break
                chain["flops"] += part["flops"]
                chain["lockups"] += part["lockups"]
                chain["inversions"] += part["inversions"]
                chain["members"].append(f"{name}:{part['index']}")
                pin = f"scan_in[{part['index']}]"
            else:
                chain["fault"] = f"net {net} into {reader} is driven by {cell} {name}/{pin}"
                break
            reader = f"{name}/{pin}"
            net = input_net(name, pin, cell)
            if net is None:
                chain["fault"] = f"{reader} is not connected"
        chain["members"].reverse()

        # Every copy of a hard macro in reverse name order (u_chan7 first, from the east end back to the
        # west edge), each on its chain k
        passed = [member for member in chain["members"] if ":" in member]
        if chain["fault"] is None and passed != [f"{name}:{k}" for name in macros]:
            chain["fault"] = f"passes {' '.join(passed) or 'no macro'} instead of chain {k} of {' '.join(macros)}"
        chains.append(chain)
    return chains, len(scan_flops), len(owner), sorted(missing)


def read_library(paths, structure):
    library = {}
    for path in paths:
        library.update(Reader(tokens_of(path)).modules(structure))
    return library


def wrappers(cells, library):
    """Models for cells of another Vt, each passing its pins to the kit model of the RVT twin"""
    text = []
    for cell in sorted(cells):
        if cell in library:
            continue
        model = model_of(cell, library)
        ports = ", ".join(model.ports)
        text.append(f"module {cell} ({ports});")
        for port in model.ports:
            text.append(f"  {model.direction[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in model.ports)
        text.append(f"  {model.name} twin ({connections});")
        text.append("endmodule\n")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--inner", nargs="*", default=[], help="netlists of hard macros with chains of their own")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--cells", required=True, help="models written for cells of other Vts")
    parser.add_argument("--members", required=True, help="elements of each chain, scan_in first")
    parser.add_argument("--margin", type=int, default=64)
    arguments = parser.parse_args()

    library = read_library(arguments.models, False)
    netlists = read_library(arguments.inner + [arguments.netlist], True)
    if arguments.top not in netlists:
        sys.exit(f"scan: {arguments.top} is not in {arguments.netlist}")

    # Inner macros first, then the level
    inner = {}
    lines = []
    used = set()
    faults = []
    for name in [other for other in netlists if other != arguments.top] + [arguments.top]:
        module = netlists[name]
        used |= {cell for cell, _, _ in module.instances}
        chains, flop_count, chained, missing = trace(module, {**library, **netlists}, inner)
        inner[name] = chains
        lines.append(f"{name}: {chained} of {flop_count} scan flops on {CHAINS} chains")
        if missing:
            faults.append(f"{name} has cells without a model: {' '.join(missing)}")
        if chained != flop_count:
            faults.append(f"{name}: {flop_count - chained} scan flops are on no chain")
        for chain in chains:
            if chain["fault"]:
                lines.append(f"  chain {chain['index']}: broken, {chain['fault']}")
                faults.append(f"{name} chain {chain['index']} {chain['fault']}")
            else:
                polarity = "inverting" if chain["inversions"] % 2 else "non-inverting"
                lines.append(f"  chain {chain['index']}: {chain['flops']} flops, {chain['lockups']} lockup latches, "
                             f"{polarity}")

    # Expected length and polarity of every chain of the level, 0 where the trace failed
    chains = inner[arguments.top]
    longest = max([chain["flops"] for chain in chains] + [1])
    plusargs = [f"+phase={longest + arguments.margin}"]
    for chain in chains:
        plusargs.append(f"+length{chain['index']}={0 if chain['fault'] else chain['flops']}")
        plusargs.append(f"+invert{chain['index']}={chain['inversions'] % 2}")
    Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")
    Path(arguments.members).write_text("".join(f"chain {chain['index']}: {' '.join(chain['members'])}\n"
                                               for chain in chains))

    models = {**library, **netlists}
    unknown = sorted(cell for cell in used if model_of(cell, models) is None)
    Path(arguments.cells).write_text(wrappers(used - set(unknown), models))

    lines += [f"FAIL trace: {fault}" for fault in faults]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
