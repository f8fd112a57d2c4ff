#!/usr/bin/env python3
# Scan exception cones

import argparse
import gzip
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from scan_chains import NetlistError, Parser  # noqa: E402

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64")
TEST_PORTS = ("scan_en", "test_mode")
RESET_PORTS = ("guard_rst_n", "fabric_rst_n")
HEADER = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
RTL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)*(?:\[[^\]]*\]\s*)?(\w+)")


def say(message):
    print(f"scan_exceptions: {message}", flush=True)


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.test_pins = set()


# Read pin directions, functions and the kind of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.name.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                header = HEADER.match(line)
                if header:
                    group, name = header.group(1), header.group(2).strip().strip('"')
                    if group == "cell" and len(stack) == 1:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell and len(stack) == 2 and group in ("ff", "latch", "memory"):
                        cell.kind = {"ff": "flop", "latch": "latch", "memory": "macro"}[group]
                    stack.append((group, name))
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell and len(stack) in (2, 3):
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell.kind = "clock_gate"
                        elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                            pin = stack[2][1]
                            if key == "direction":
                                cell.direction[pin] = value
                            elif key == "function":
                                cell.function[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clocks.add(pin)
                            elif key == "clock_gate_test_pin" and value == "true":
                                cell.test_pins.add(pin)
                closed = line.count("}") - (line.count("{") - (1 if header else 0))
                for _ in range(closed):
                    if not stack:
                        raise NetlistError(f"unbalanced braces in {path}")
                    stack.pop()
                if len(stack) < 2:
                    cell = None
        if stack:
            raise NetlistError(f"{path} ends inside {stack[-1][0]} {stack[-1][1]}")
    return cells


def liberty_files():
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for family in FAMILIES:
        for flavor in FLAVORS:
            found = sorted(library.glob(f"asap7sc7p5t_{family}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise NetlistError(f"no {family} {flavor} TT Liberty in {library}")
            files.append(found[0])
    for macro in MACROS:
        path = library / f"{macro}.lib"
        if not path.exists():
            raise NetlistError(f"no Liberty view {path}")
        files.append(path)
    return files


# Port directions of a black box, from the ANSI header of its RTL
def read_black_box(name, path):
    cell = Cell(name)
    cell.kind = "black_box"
    text = Path(path).read_text()
    start = text.find(f"module {name}")
    if start < 0:
        raise NetlistError(f"no module {name} in {path}")
    header = text[start:text.index(");", start)]
    for line in header.splitlines():
        port = RTL_PORT.match(line)
        if port:
            cell.direction[port.group(2)] = port.group(1)
    if not cell.direction:
        raise NetlistError(f"no ports read for {name} from {path}")
    return cell


def is_buffer(cell):
    if cell.kind != "comb":
        return False
    inputs = [pin for pin, kind in cell.direction.items() if kind == "input"]
    outputs = [pin for pin, kind in cell.direction.items() if kind == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = cell.function.get(outputs[0], "").replace(" ", "").strip("()")
    return function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})")


def is_and2(cell):
    if cell.kind != "comb":
        return False
    outputs = [pin for pin, kind in cell.direction.items() if kind == "output"]
    return len(outputs) == 1 and cell.function.get(outputs[0], "").replace(" ", "") in ("(A*B)", "(B*A)")


def label(bit):
    if isinstance(bit, str):
        return bit
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


class Netlist:
    def __init__(self, path, top, cells, black_boxes):
        start = time.time()
        say(f"reading {path}")
        if not Path(path).is_file():
            raise NetlistError(f"no netlist {path}")
        modules = Parser(Path(path).read_text()).parse()
        if top not in modules:
            raise NetlistError(f"no module {top} in {path}")
        self.module = modules[top]
        self.cells = dict(cells)
        self.cells.update(black_boxes)
        for name, (cell, _) in self.module.instances.items():
            if cell in modules:
                raise NetlistError(f"{name} is an instance of the netlist's own module {cell}; "
                                   "only flat netlists are read")
        self.connect()
        say(f"read {len(self.module.instances)} instances and {len(self.driver)} driven nets "
            f"in {time.time() - start:.0f} s")

    def connect(self):
        module = self.module
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}: {label(left[0])}")
            for target, source in zip(left, right):
                module.union(target, source)
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        unknown = Counter()

        def drive(net, source):
            if isinstance(net, str):
                raise NetlistError(f"{source} drives the constant {net}")
            if net in self.driver:
                raise NetlistError(f"{label(net)} has two drivers, {self.driver[net]} and {source}")
            self.driver[net] = source

        for name in module.ports:
            direction = module.direction.get(name)
            if direction is None:
                raise NetlistError(f"port {name} has no direction")
            for bit in module.bits(name):
                if direction == "input":
                    drive(module.find(bit), ("port", label(bit)))
                else:
                    self.loads[module.find(bit)].append(("port", label(bit)))
        for name, (cell_name, pins) in module.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                unknown[cell_name] += 1
                continue
            self.pins[name] = {}
            for pin, bits in pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    raise NetlistError(f"{name} ({cell_name}) has no pin {pin} in its view")
                nets = [module.find(bit) for bit in bits]
                self.pins[name][pin] = nets
                for net in nets:
                    if direction == "output":
                        drive(net, (name, pin))
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                    else:
                        raise NetlistError(f"{name} ({cell_name}) pin {pin} is {direction}")
        if unknown:
            listed = ", ".join(f"{cell} ({count})" for cell, count in unknown.most_common(5))
            raise NetlistError(f"cells with no Liberty view and no black box: {listed}")

    def cell(self, instance):
        return self.cells[self.module.instances[instance][0]]

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise NetlistError(f"{instance} pin {pin} is {len(nets)} bits wide")
        return nets[0]

    def inputs(self, instance):
        cell = self.cell(instance)
        return [(pin, net) for pin, nets in self.pins[instance].items()
                if cell.direction[pin] == "input" for net in nets]

    def outputs(self, instance):
        cell = self.cell(instance)
        return [net for pin, nets in self.pins[instance].items()
                if cell.direction[pin] == "output" for net in nets]

    # Sources of a net through combinational cells, with the cells passed
    def cone(self, net):
        sources = set()
        passed = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if isinstance(net, str):
                sources.add(("constant", net[6:]))
                continue
            source = self.driver.get(net)
            if source is None:
                sources.add(("undriven", label(net)))
                continue
            if source[0] == "port":
                sources.add(("port", source[1]))
                continue
            instance, pin = source
            cell = self.cell(instance)
            if cell.kind != "comb":
                sources.add((cell.kind, instance, cell.name, pin))
                continue
            passed.add(instance)
            inputs = self.inputs(instance)
            if not inputs:
                sources.add(("constant", f"{cell.name}.{pin}"))
            stack.extend(input_net for _, input_net in inputs)
        return sources, passed

    # First cell that is no buffer or inverter behind a net
    def through_buffers(self, net):
        for _ in range(256):
            if isinstance(net, str):
                return ("constant", net[6:])
            source = self.driver.get(net)
            if source is None:
                return ("undriven", label(net))
            if source[0] == "port":
                return source
            cell = self.cell(source[0])
            if cell.kind == "comb" and not self.inputs(source[0]):
                return ("constant", cell.name)
            if not is_buffer(cell):
                return (cell.kind, source[0], cell.name, source[1])
            net = self.inputs(source[0])[0][1]
        raise NetlistError(f"buffer chain longer than 256 at {label(net)}")

    def port_bits(self, name):
        if name not in self.module.direction:
            return []
        return [(label(bit), self.module.find(bit)) for bit in self.module.bits(name)]


# Check that every SE pin sees only the test ports, constants and the test_entered flops
def check_enables(netlist, entered, errors):
    say("checking the fan-in of every SE pin")
    allowed_registers = {}
    signatures = Counter()
    cone_sizes = Counter()
    kinds = Counter()
    largest = (0, None)
    for instance in netlist.pins:
        cell = netlist.cell(instance)
        if "SE" not in cell.direction:
            continue
        if cell.kind == "flop":
            kind = "scan flop"
        elif cell.kind == "clock_gate" and "SE" in cell.test_pins:
            kind = "clock gate"
        else:
            errors.append(f"{instance} ({cell.name}) has an SE pin but is neither a scan flop nor a clock gate")
            continue
        net = netlist.net(instance, "SE") if "SE" in netlist.pins[instance] else None
        if net is None:
            errors.append(f"{instance} ({cell.name}) SE is open")
            continue
        kinds[kind] += 1
        sources, passed = netlist.cone(net)
        cone_sizes[len(passed)] += 1
        if len(passed) > largest[0]:
            largest = (len(passed), instance)
        names = []
        for source in sorted(sources, key=str):
            if source[0] == "port" and source[1] in TEST_PORTS:
                names.append(source[1])
            elif source[0] == "constant":
                names.append("constant")
            elif source[0] == "flop" and entered.search(source[1]):
                register = source[1]
                if register not in allowed_registers:
                    allowed_registers[register] = check_entered(netlist, register, errors)
                names.append(f"{register} (D from {allowed_registers[register]})")
            else:
                errors.append(f"{instance} SE ({kind}) has {source[0]} {' '.join(source[1:3])} in its fan-in")
                names.append(f"{source[0]} {source[1]}")
        signatures[(kind, " + ".join(names))] += 1
    for kind, count in sorted(kinds.items()):
        say(f"  {count} SE pins of {kind}s")
    for (kind, names), count in sorted(signatures.items()):
        say(f"  {count:6d} {kind} SE pins fed by {names}")
    if cone_sizes:
        sizes = sorted(cone_sizes)
        say(f"  fan-in of an SE pin: {sizes[0]} to {sizes[-1]} combinational cells, "
            f"largest at {largest[1]}")
    return sum(kinds.values()), allowed_registers


# A test_entered flop may stand in an SE fan-in when it is off the chains and its D is test_mode alone
def check_entered(netlist, register, errors):
    cell = netlist.cell(register)
    if "SE" in cell.direction or "SI" in cell.direction:
        errors.append(f"{register} ({cell.name}) is a scan flop, so shifting could change it")
    net = netlist.net(register, "D")
    sources, _ = netlist.cone(net) if net is not None else ({("undriven", "D")}, set())
    others = sorted(str(source) for source in sources if source != ("port", "test_mode"))
    if others:
        errors.append(f"{register} D has {others[:3]} in its fan-in, not test_mode alone")
        return "other logic"
    return "test_mode"


# Check that every scan_in bit reaches only scan inputs, lockup latches, slice scan inputs and buffers
def check_scan_inputs(netlist, stitched, errors):
    say("checking the fan-out of every scan_in bit")
    counts = Counter()
    for name, net in netlist.port_bits("scan_in"):
        heads = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in netlist.loads.get(net, []):
                if load[0] == "port":
                    errors.append(f"{name} reaches the output {load[1]}")
                    continue
                instance, pin = load
                cell = netlist.cell(instance)
                if is_buffer(cell):
                    stack.extend(netlist.outputs(instance))
                elif cell.kind == "flop" and pin == "SI":
                    heads.append(f"{instance}/SI")
                elif cell.kind == "latch" and pin == "D":
                    heads.append(f"{instance}/D (latch)")
                elif cell.kind == "black_box" and pin == "scan_in":
                    heads.append(f"{instance}/scan_in")
                else:
                    errors.append(f"{name} reaches {instance}/{pin} ({cell.name}), which is not a scan input")
        if not heads:
            if stitched:
                errors.append(f"{name} reaches no chain head")
            counts["unconnected"] += 1
        elif len(heads) > 1:
            errors.append(f"{name} reaches {len(heads)} chain heads: {heads[:3]}")
        else:
            counts[re.sub(r"^.*/", "", heads[0]).split(" ")[0]] += 1
    say(f"  {sum(counts.values())} bits: " + ", ".join(f"{count} to {kind}" for kind, count in sorted(counts.items())))


# Check that every scan_out bit is driven by a chain end through buffers, lockup latches and the test_mode gate
def check_scan_outputs(netlist, gate_port, stitched, errors):
    say("checking the drivers of every scan_out bit")
    counts = Counter()
    for name, net in netlist.port_bits("scan_out"):
        latches = 0
        gated = 0
        end = None
        for _ in range(512):
            source = netlist.through_buffers(net)
            if source[0] == "constant":
                end = "constant"
                break
            if source[0] in ("port", "undriven"):
                errors.append(f"{name} is driven by {source[0]} {source[1]}")
                end = "error"
                break
            kind, instance, cell_name, pin = source
            cell = netlist.cells[cell_name]
            if kind == "latch":
                latches += 1
                net = netlist.net(instance, "D")
            elif kind == "flop" and "SI" in cell.direction:
                end = f"chain end {instance}"
                break
            elif kind == "black_box" and pin == "scan_out":
                end = f"slice {instance}"
                break
            elif gate_port and is_and2(cell):
                held = []
                other = []
                for _, input_net in netlist.inputs(instance):
                    sources, _ = netlist.cone(input_net)
                    (held if sources == {("port", gate_port)} else other).append(input_net)
                if len(held) != 1 or len(other) != 1:
                    errors.append(f"{name} passes {instance} ({cell_name}) with {len(held)} inputs from "
                                  f"{gate_port} alone, 1 expected")
                    end = "error"
                    break
                gated += 1
                net = other[0]
            else:
                errors.append(f"{name} is driven through {instance}/{pin} ({cell_name}), "
                              "which is no buffer, lockup latch or test gate")
                end = "error"
                break
        else:
            errors.append(f"{name} passes more than 512 latches or gates")
            continue
        if end == "error":
            continue
        if end == "constant":
            if stitched:
                errors.append(f"{name} is tied to a constant")
            counts["tied"] += 1
            continue
        if gate_port and gated != 1:
            errors.append(f"{name} passes {gated} gates on {gate_port}, 1 expected")
        counts[(end.split(" ")[0] + " " + end.split(" ")[1], latches, gated)] += 1
    for key, count in sorted(counts.items(), key=str):
        if key == "tied":
            say(f"  {count} bits tied to a constant")
        else:
            say(f"  {count} bits from a {key[0]}, {key[1]} lockup latches, {key[2]} test gates")


# List everything that scan_en and test_mode reach
def check_test_ports(netlist, errors, verbose):
    say("following scan_en and test_mode through combinational logic")
    summary = {}
    for port in TEST_PORTS:
        bits = netlist.port_bits(port)
        if not bits:
            errors.append(f"no port {port}")
            continue

        # Walk the port's buffer tree to the first gates
        tree = set()
        first_gates = set()
        endpoints = []
        stack = [bits[0][1]]
        while stack:
            net = stack.pop()
            if net in tree:
                continue
            tree.add(net)
            for load in netlist.loads.get(net, []):
                if load[0] != "port" and is_buffer(netlist.cell(load[0])):
                    stack.extend(netlist.outputs(load[0]))
                elif load[0] != "port" and netlist.cell(load[0]).kind == "comb":
                    first_gates.add(load[0])
                else:
                    endpoints.append(("direct", load))

        # Name each first gate by what its other inputs come from
        groups = defaultdict(set)
        for gate in first_gates:
            others = set()
            for _, input_net in netlist.inputs(gate):
                if input_net in tree:
                    continue
                source = netlist.through_buffers(input_net)
                others.add(source)
            groups[gate_group(netlist, port, gate, others)].add(gate)

        if verbose:
            for group, gates in sorted(groups.items()):
                described = Counter()
                for gate in gates:
                    others = [netlist.through_buffers(net) for _, net in netlist.inputs(gate) if net not in tree]
                    names = sorted({f"{source[0]} {owner(source[1])}" for source in others})
                    described[f"{netlist.cell(gate).name.split('_')[0]} with {', '.join(names)}"] += 1
                for text, count in described.most_common(12):
                    say(f"    {port} {group}: {count} x {text}")

        # Follow each group to its endpoints
        read_gates = defaultdict(Counter)
        for group, gates in groups.items():
            seen = set()
            stack = [net for gate in gates for net in netlist.outputs(gate)]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load in netlist.loads.get(net, []):
                    if load[0] != "port" and netlist.cell(load[0]).kind == "comb":
                        stack.extend(netlist.outputs(load[0]))
                        for _, input_net in netlist.inputs(load[0]):
                            source = netlist.through_buffers(input_net)
                            if source[0] == "macro":
                                read_gates[group][source[1]] += 1
                    else:
                        endpoints.append((group, load))
        summary[port] = report_endpoints(netlist, port, groups, endpoints, errors)
        for group, macros in sorted(read_gates.items()):
            for macro, count in sorted(macros.items()):
                say(f"    {port} {group}: {count} gates on the read data of {macro}")
    return summary


def gate_group(netlist, port, gate, others):
    other_port = "test_mode" if port == "scan_en" else "scan_en"
    kinds = {source[0] for source in others}
    names = {source[1] for source in others}
    if names & set(RESET_PORTS) or any(source[0] == "flop" and "reset_sync" in source[1] for source in others):
        return "reset bypass and clears"
    if "macro" in kinds:
        return "memory read gate"
    if other_port in names:
        return f"OR with {other_port}"
    if any(source[0] == "flop" and "test_entered" in source[1] for source in others):
        return "scan shift enable"
    if is_and2(netlist.cell(gate)) and drives_port(netlist, gate, "scan_out"):
        return "scan output gate"
    return "test mode clears"


def drives_port(netlist, instance, port):
    stack = list(netlist.outputs(instance))
    while stack:
        net = stack.pop()
        for load in netlist.loads.get(net, []):
            if load[0] == "port" and load[1].startswith(port):
                return True
            if load[0] != "port" and is_buffer(netlist.cell(load[0])):
                stack.extend(netlist.outputs(load[0]))
    return False


def endpoint_kind(netlist, load):
    if load[0] == "port":
        return f"output {load[1].split('[')[0]}"
    instance, pin = load
    cell = netlist.cell(instance)
    if pin in cell.clocks:
        return f"{cell.kind} clock pin"
    if cell.kind == "clock_gate":
        return "clock gate SE" if pin in cell.test_pins else f"clock gate {pin}"
    if cell.kind == "flop":
        return "scan flop SE" if pin == "SE" else f"flop {pin}"
    if cell.kind == "black_box":
        return f"slice {pin}"
    return f"{cell.kind} {pin}"


def owner(instance):
    name = instance.lstrip("\\")
    name = re.split(r"[./]", name)[0]
    return re.sub(r"(_reg|\[.*)$", "", name)


def report_endpoints(netlist, port, groups, endpoints, errors):
    table = defaultdict(Counter)
    owners = defaultdict(Counter)
    for group, load in endpoints:
        kind = endpoint_kind(netlist, load)
        table[group][kind] += 1
        if load[0] != "port":
            owners[group][owner(load[0])] += 1
        if kind.endswith("clock pin"):
            errors.append(f"{port} reaches the clock pin {load[0]}/{load[1]}")
        if port == "scan_en" and kind not in ("scan flop SE", "clock gate SE", "slice scan_en"):
            errors.append(f"scan_en reaches {load[0]}/{load[1]} ({kind}) by the {group}")
    distinct = len({load for _, load in endpoints})
    say(f"  {port}: {distinct} endpoint pins, counted below once for each group that reaches them")
    for group in sorted(table):
        gates = len(groups.get(group, ()))
        by_kind = ", ".join(f"{count} {kind}" for kind, count in sorted(table[group].items()))
        heading = "direct loads" if group == "direct" else f"{group} ({gates} first gates)"
        say(f"    {heading}: {by_kind}")
        if owners[group]:
            units = ", ".join(f"{name} {count}" for name, count in owners[group].most_common(8))
            say(f"      in {units}{' and others' if len(owners[group]) > 8 else ''}")
    return {group: dict(kinds) for group, kinds in table.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("guard_slice", "guard_top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitched", action="store_true",
                        help="fail on a scan port that no chain uses, as in a placed or final netlist")
    parser.add_argument("--entered", default=r"test_entered")
    parser.add_argument("--verbose", action="store_true", help="list the first gates of each group")
    args = parser.parse_args()

    start = time.time()
    errors = []
    try:
        files = liberty_files()
        say(f"reading {len(files)} Liberty files")
        cells = read_liberty(files)
        for macro in MACROS:
            if cells.get(macro) is None or cells[macro].kind != "macro":
                raise NetlistError(f"Liberty view of {macro} not read as a memory")
        black_boxes = {}
        gate_port = None
        if args.level == "guard_top":
            black_boxes["guard_slice"] = read_black_box("guard_slice", HERE.parent.parent / "rtl/guard_slice.sv")
            gate_port = "test_mode"
        say(f"{len(cells)} cells read")
        netlist = Netlist(args.netlist, args.level, cells, black_boxes)
        count, registers = check_enables(netlist, re.compile(args.entered), errors)
        if args.stitched and not any(kind == "flop" for kind in
                                     (netlist.cell(name).kind for name in netlist.pins
                                      if "SE" in netlist.pins[name])):
            errors.append("no scan flop in a netlist given as stitched")
        check_scan_inputs(netlist, args.stitched, errors)
        check_scan_outputs(netlist, gate_port, args.stitched, errors)
        check_test_ports(netlist, errors, args.verbose)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        say(f"{type(error).__name__}: {error}")
        print(f"FAIL scan_exceptions {args.level}")
        sys.exit(1)

    for error in errors[:40]:
        say(f"error: {error}")
    if len(errors) > 40:
        say(f"{len(errors) - 40} more errors")
    say(f"done in {time.time() - start:.0f} s")
    if errors:
        print(f"FAIL scan_exceptions {args.level}: {len(errors)} errors")
        sys.exit(1)
    print(f"PASS scan_exceptions {args.level}")


if __name__ == "__main__":
    main()
