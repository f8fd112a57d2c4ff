#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys
from pathlib import Path

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")
LATCH = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_")
AND_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_")
GATE_FUNCTION = re.compile(r"^([A-Z][A-Z0-9]*?)x(?:p?\d)\w*_ASAP7_75t_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parent = {}
        self.members = {}
        self.driver = {}

    # Expand a declared name into its bits, most significant first
    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def find(self, bit):
        root = bit
        while root in self.parent and self.parent[root] != root:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent[bit], root
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        # A constant or a port stays the root of its set
        if isinstance(left, str) or (left[0] in self.direction and not isinstance(right, str)):
            self.parent[right] = left
        else:
            self.parent[left] = right


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    bits = ""
    for digit in digits:
        if digit in "xXzZ?":
            bits += digit.lower() * {"b": 1, "o": 3, "h": 4}.get(base, 1)
        elif base == "b":
            bits += digit
        elif base == "o":
            bits += format(int(digit, 8), "03b")
        elif base == "h":
            bits += format(int(digit, 16), "04b")
        else:
            bits = format(int(digits), "b")
            break
    width = int(width) if width else 32
    bits = bits.rjust(width, "0")[-width:]
    return [f"const:{bit}" for bit in bits]


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"expected {expected!r}, found {token!r} near: {context}")
        self.position += 1
        return token

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if re.fullmatch(r"\d+", token):
            return constant_bits(f"32'd{token}")
        name = identifier(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "signed":
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = identifier(self.take())
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == "=":
                self.take("=")
                module.assigns.append((module.bits(name), self.expression(module)))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError(f"{module.name}: instance {name} uses positional connections")
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                continue
            module = Module(identifier(self.take()))
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token in ("input", "output", "inout", "wire", "logic", ","):
                        continue
                    if token == "[":
                        while self.take() != "]":
                            pass
                        continue
                    module.ports.append(identifier(token))
                self.take(")")
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout"):
                    if self.peek() in ("wire", "reg", "logic"):
                        self.take()
                    self.declaration(module, token)
                elif token in ("wire", "reg", "supply0", "supply1", "tri"):
                    self.declaration(module, token)
                elif token == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.append((left, right))
                elif token in ("specify", "initial", "always", "function", "task", "primitive"):
                    raise NetlistError(f"{module.name}: not a structural netlist ({token})")
                else:
                    self.instance(module, token)
            modules[module.name] = module
        return modules


class Design:
    def __init__(self, paths, top):
        self.modules = {}
        for path in paths:
            print(f"scan_chains: reading {path}")
            self.modules.update(Parser(Path(path).read_text()).parse())
        if top not in self.modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.top = top
        self.gate_index = {}
        for module in self.modules.values():
            self.connect(module)

    def output_pins(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port, kind in module.direction.items() if kind == "output"}
        return CELL_OUTPUTS

    # Join assigned bits and record the driver of every bit
    def connect(self, module):
        for left, right in module.assigns:
            if len(left) != len(right):
                right = (["const:0"] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                module.union(target, source)
        for bit in list(module.parent):
            if not isinstance(bit, str):
                module.members.setdefault(module.find(bit), set()).add(bit[0])
        for name, (cell, pins) in module.instances.items():
            outputs = self.output_pins(cell)
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                for offset, bit in enumerate(bits):
                    root = module.find(bit)
                    if root in module.driver:
                        raise NetlistError(f"{module.name}: {bit} has two drivers, "
                                           f"{module.driver[root][0]} and {name}")
                    module.driver[root] = (name, pin, len(bits) - 1 - offset)

    def pin_bit(self, module, instance, pin, index):
        bits = module.instances[instance][1].get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - index]

    def port_index(self, module, bit):
        for offset, candidate in enumerate(module.bits(bit[0])):
            if candidate == bit:
                return len(module.bits(bit[0])) - 1 - offset
        raise NetlistError(f"{module.name}: bad port bit {bit}")

    # Names joined to a bit, and those of the nets that buffer it, through
    # buffer chains of any length
    def source_names(self, path, module, bit):
        names = set()
        seen = set()
        while True:
            root = module.find(bit)
            if isinstance(root, str):
                return names
            key = (len(path), module.name, root)
            if key in seen:
                raise NetlistError(f"buffer loop at {root[0]}")
            seen.add(key)
            names.add(root[0])
            names.update(module.members.get(root, ()))
            if root[0] in module.direction and module.direction[root[0]] == "input" and path:
                parent_path, parent, instance = path[-1]
                bit = self.pin_bit(parent, instance, root[0], self.port_index(module, root))
                path, module = parent_path, parent
                continue
            driver = module.driver.get(root)
            if not driver:
                return names
            cell = module.instances[driver[0]][0]
            if not BUFFER.match(cell):
                return names | self.clone_names(module, driver[0])
            bit = self.pin_bit(module, driver[0], "A", 0)

    # Names on the outputs of other gates of the same function on the same
    # input nets, such as the copies that timing repair clones from a gate
    def clone_names(self, module, instance):
        if module.name not in self.gate_index:
            index = {}
            for name in module.instances:
                signature = self.signature(module, name)
                if signature:
                    index.setdefault(signature, []).append(name)
            self.gate_index[module.name] = index
        signature = self.signature(module, instance)
        names = set()
        for twin in self.gate_index[module.name].get(signature, ()) if signature else ():
            for pin, bits in module.instances[twin][1].items():
                if pin in CELL_OUTPUTS and bits:
                    root = module.find(bits[0])
                    if not isinstance(root, str):
                        names.add(root[0])
                        names.update(module.members.get(root, ()))
        return names

    def signature(self, module, instance):
        cell, pins = module.instances[instance]
        function = GATE_FUNCTION.match(cell)
        if not function or cell in self.modules or FLOP.match(cell) or LATCH.match(cell):
            return None
        inputs = []
        for pin, bits in pins.items():
            if pin in CELL_OUTPUTS:
                continue
            if len(bits) != 1:
                return None
            inputs.append((pin, module.find(bits[0])))
        return function.group(1), tuple(sorted(inputs, key=str))

    # Walk back from an output port bit of the top to a scan input, passing
    # AND gates whose other input comes from the gate port
    def trace(self, port_bit, enable_names, gate_port=None):
        module = self.modules[self.top]
        path = []
        bit = port_bit
        inversions = 0
        elements = []
        gated = False
        seen = set()
        while True:
            root = module.find(bit)
            if isinstance(root, str):
                raise NetlistError(f"tied to {root[6:]} after {len(elements)} elements")
            prefix = "".join(f"{step[2]}/" for step in path)
            key = (prefix, root)
            if key in seen:
                raise NetlistError(f"loop at {prefix}{root[0]}")
            seen.add(key)

            # Leave or end at a port
            if root[0] in module.direction and module.direction[root[0]] == "input":
                if not path:
                    return root, inversions, elements, gated
                parent_path, parent, instance = path[-1]
                bit = self.pin_bit(parent, instance, root[0], self.port_index(module, root))
                if bit is None:
                    raise NetlistError(f"{prefix}{root[0]} is open")
                path, module = parent_path, parent
                continue

            driver = module.driver.get(root)
            if driver is None:
                raise NetlistError(f"{prefix}{root[0]}{'' if root[1] is None else [root[1]]} has no driver")
            instance, pin, index = driver
            cell, pins = module.instances[instance]

            # Enter a submodule at its output port
            if cell in self.modules:
                child = self.modules[cell]
                bit = child.bits(pin)[len(child.bits(pin)) - 1 - index]
                path = path + [(path, module, instance)]
                module = child
                continue

            name = prefix + instance
            if SCAN_FLOP.match(cell) and pin == "QN":
                enable = self.pin_bit(module, instance, "SE", 0)
                if enable is None:
                    raise NetlistError(f"{name} has no SE connection")
                sources = self.source_names(path, module, enable)
                if not sources & enable_names:
                    raise NetlistError(f"{name} SE is on {sorted(sources)[:3]}, not a scan enable")
                elements.append({"kind": "flop", "name": name, "cell": cell, "inversions_after": inversions})
                inversions += 1
                bit = self.pin_bit(module, instance, "SI", 0)
            elif LATCH.match(cell) and pin == "Q":
                elements.append({"kind": "latch", "name": name, "cell": cell, "inversions_after": inversions})
                bit = self.pin_bit(module, instance, "D", 0)
            elif BUFFER.match(cell):
                bit = self.pin_bit(module, instance, "A", 0)
            elif INVERTER.match(cell):
                inversions += 1
                bit = self.pin_bit(module, instance, "A", 0)
            elif AND_GATE.match(cell) and gate_port:
                inputs = {pin: self.pin_bit(module, instance, pin, 0) for pin in ("A", "B")}
                held = [pin for pin, source in inputs.items()
                        if source is not None and gate_port in self.source_names(path, module, source)]
                if len(held) != 1:
                    raise NetlistError(f"{name} ({cell}) has {len(held)} inputs from {gate_port}, 1 expected")
                gated = gated or not elements
                bit = inputs["B" if held == ["A"] else "A"]
            else:
                raise NetlistError(f"driven by {name} ({cell}) pin {pin} after {len(elements)} elements")
            if bit is None:
                raise NetlistError(f"{name} has an open input on the chain")

    # Every flop and latch below the top, with its cell
    def sequential_cells(self, module=None, prefix=""):
        module = module or self.modules[self.top]
        found = {}
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                found.update(self.sequential_cells(self.modules[cell], f"{prefix}{name}/"))
            elif FLOP.match(cell) or LATCH.match(cell):
                found[prefix + name] = cell
        return found


def trace_design(netlists, top, enable_names, off_chain, gate_port=None):
    design = Design(netlists, top)
    top_module = design.modules[top]
    chains_in = top_module.bits("scan_in")
    chains_out = top_module.bits("scan_out")
    if "scan_out" not in top_module.direction or "scan_in" not in top_module.direction:
        raise NetlistError(f"{top} has no scan_in or scan_out port")
    count = len(chains_out)
    chains = []
    errors = []
    for chain in range(count):
        port_bit = ("scan_out", chain) if top_module.ranges.get("scan_out") else ("scan_out", None)
        try:
            start, inversions, elements, gated = design.trace(port_bit, enable_names, gate_port)
        except NetlistError as error:
            errors.append(f"chain {chain} broken: {error}")
            continue
        if gate_port and not gated:
            errors.append(f"chain {chain} ungated: scan_out[{chain}] is not held low by a gate on {gate_port}")
        if start[0] != "scan_in" or (start[1] if start[1] is not None else 0) != chain:
            errors.append(f"chain {chain} starts at {start[0]}[{start[1]}], not scan_in[{chain}]")
            continue
        elements.reverse()
        flops = [element for element in elements if element["kind"] == "flop"]
        if not flops:
            errors.append(f"chain {chain} holds no flop")
            continue
        chains.append({"chain": chain, "length": len(flops), "inversions": inversions,
                       "latches": [element["name"] for element in elements if element["kind"] == "latch"],
                       "flops": flops})
    if len(chains_in) != count:
        errors.append(f"scan_in has {len(chains_in)} bits, scan_out {count}")

    # Account for every flop
    on_chain = {flop["name"] for chain in chains for flop in chain["flops"]}
    latches = {name for chain in chains for name in chain["latches"]}
    cells = design.sequential_cells()
    off = sorted(name for name, cell in cells.items() if FLOP.match(cell) and name not in on_chain)
    expected_off = [name for name in off if off_chain.search(name)]
    stray = [name for name in off if not off_chain.search(name)]
    misplaced = sorted(name for name in on_chain if off_chain.search(name))
    other_latches = sorted(name for name, cell in cells.items() if LATCH.match(cell) and name not in latches)
    for name in stray:
        errors.append(f"flop {name} ({cells[name]}) is on no chain")
    for name in misplaced:
        errors.append(f"flop {name} is on a chain but must stay off")
    for name in other_latches:
        errors.append(f"latch {name} ({cells[name]}) is not a lockup latch of any chain")
    return {"top": top, "chains": chains, "count": count, "flops": len([c for c in cells.values() if FLOP.match(c)]),
            "off_chain": expected_off, "errors": errors}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--enable", nargs="+", default=["scan_shift", "scan_shift_guard", "scan_shift_fabric"])
    parser.add_argument("--off-chain", default="test_entered")
    parser.add_argument("--gate", help="input port that must hold every scan_out low, at the port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        result = trace_design(args.netlist, args.top, set(args.enable), re.compile(args.off_chain), args.gate)
    except NetlistError as error:
        print(f"scan_chains: {error}")
        print("FAIL scan_chains")
        sys.exit(1)
    report(result)
    Path(args.out).write_text(json.dumps(result, indent=1))
    if result["errors"]:
        print("FAIL scan_chains")
        sys.exit(1)
    print("PASS scan_chains")


def report(result):
    print(f"scan_chains: {result['flops']} flops, {result['count']} chains expected, {len(result['chains'])} traced")
    for chain in result["chains"]:
        print(f"scan_chains: chain {chain['chain']:2d}  {chain['length']:5d} flops  "
              f"{len(chain['latches'])} lockup latches  {'inverting' if chain['inversions'] % 2 else 'non-inverting'}")
    for name in result["off_chain"]:
        print(f"scan_chains: off the chains by design: {name}")
    for error in result["errors"][:30]:
        print(f"scan_chains: {error}")
    if len(result["errors"]) > 30:
        print(f"scan_chains: {len(result['errors']) - 30} more errors")


if __name__ == "__main__":
    main()
