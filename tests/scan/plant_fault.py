#!/usr/bin/env python3
# Scan check fault planting

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import scan_chains  # noqa: E402

TOP = "guard_slice"
KEY_DATA = "u_mac_engine.u_keys.ram_data"
BROKEN_CHAIN = 3
ENABLE_CHAIN = 5
ENABLE_BUFFERS = 100


def fail(message):
    print(f"plant_fault: FAIL {message}")
    sys.exit(1)


def escaped(name):
    return re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape(name)


def net_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def written(bit):
    name, index = bit
    base = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
    return base if index is None else f"{base}[{index}]"


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + escaped(name) + r"\s*\(", text, flags=re.M)
    if not match:
        fail(f"instance {name} not found in the netlist text")
    end = text.index(");", match.end())
    return match.start(), end + 2


# Tie the scan input of the middle flop of one chain low
def broken_hop(text, traced):
    chain = next((entry for entry in traced["chains"] if entry["chain"] == BROKEN_CHAIN), None)
    if chain is None:
        fail(f"chain {BROKEN_CHAIN} does not trace in the good netlist")
    flop = chain["flops"][len(chain["flops"]) // 2]["name"]
    start, end = instance_span(text, flop)
    block, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail(f"{flop} has {count} SI connections")
    print(f"plant_fault: SI of {flop}, flop {len(chain['flops']) // 2} of chain {BROKEN_CHAIN}, tied low")
    return text[:start] + block + text[end:]


# Feed the SE pin of the middle flop of one chain from test_mode through a
# chain of buffers longer than any that repair builds on the scan enable
def long_enable(text, traced):
    chain = next((entry for entry in traced["chains"] if entry["chain"] == ENABLE_CHAIN), None)
    if chain is None:
        fail(f"chain {ENABLE_CHAIN} does not trace in the good netlist")
    flop = chain["flops"][len(chain["flops"]) // 2]["name"]
    start, end = instance_span(text, flop)
    block, count = re.subn(r"\.SE\([^()]*\)", ".SE(planted_enable_0)", text[start:end])
    if count != 1:
        fail(f"{flop} has {count} SE connections")
    text = text[:start] + block + text[end:]

    # Add the buffers at the end of the slice's module
    module = re.search(r"^module\s+" + TOP + r"\b", text, flags=re.M)
    if not module:
        fail(f"no module {TOP} in the netlist text")
    end = text.index("endmodule", module.end())
    lines = [f" wire planted_enable_{index};" for index in range(ENABLE_BUFFERS)]
    for index in range(ENABLE_BUFFERS):
        source = "test_mode" if index == ENABLE_BUFFERS - 1 else f"planted_enable_{index + 1}"
        lines.append(f" BUFx2_ASAP7_75t_R planted_buffer_{index} (.A({source}),")
        lines.append(f"    .Y(planted_enable_{index}));")
    print(f"plant_fault: SE of {flop}, flop {len(chain['flops']) // 2} of chain {ENABLE_CHAIN}, "
          f"fed from test_mode through {ENABLE_BUFFERS} buffers")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


# Take out the gates between the key SRAM's read data and the flops, so that
# each load of a gate's output reads the SRAM bit directly
def no_key_gate(text, design):
    module = design.modules[TOP]
    loads = {}
    names = set()
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(module.find(bit), []).append((name, pin))
                if not isinstance(bit, str):
                    names.add(bit)

    # Take the SRAM bits as a bus or as 256 escaped names
    pattern = re.compile(re.escape(KEY_DATA) + r"(\[\d+\])?")
    key_bits = sorted(bit for bit in names if pattern.fullmatch(bit[0]))
    if len(key_bits) != 256:
        fail(f"{len(key_bits)} bits of {KEY_DATA} in the netlist, 256 expected")
    ram_roots = {module.find(bit): bit for bit in key_bits}

    # Follow buffers from every SRAM bit to the first gate
    gates = {}
    for root, source in ram_roots.items():
        pending = [root]
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                cell, pins = module.instances[name]
                if scan_chains.BUFFER.match(cell):
                    pending.extend(module.find(bit) for bit in pins.get("Y", []))
                elif not scan_chains.FLOP.match(cell) and "Y" in pins:
                    gates[name] = (source, pins["Y"][0])
    if len(gates) < 256:
        fail(f"found {len(gates)} gates on the key read data, 256 expected")

    # Drop the gates, then move every pin on a gate output to the SRAM bit
    spans = sorted(instance_span(text, name) for name in gates)
    kept = []
    position = 0
    for start, end in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    text = "".join(kept)
    moved = {net_text(output): written(source) for source, output in gates.values()}

    def reconnect(match):
        net = match.group(2).strip().lstrip("\\")
        if net not in moved:
            return match.group(0)
        return f".{match.group(1)}({moved[net]})"

    text = re.sub(r"\.(\w+)\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", reconnect, text)
    print(f"plant_fault: {len(gates)} gates on {KEY_DATA} taken out")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=("broken-hop", "long-enable", "no-key-gate"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    try:
        if args.fault in ("broken-hop", "long-enable"):
            traced = scan_chains.trace_design([args.netlist], TOP, {"scan_shift"}, re.compile("test_entered"))
            text = broken_hop(text, traced) if args.fault == "broken-hop" else long_enable(text, traced)
        else:
            text = no_key_gate(text, scan_chains.Design([args.netlist], TOP))
    except scan_chains.NetlistError as error:
        fail(str(error))
    Path(args.out).write_text(text)
    print(f"plant_fault: wrote {args.out}")


if __name__ == "__main__":
    main()
