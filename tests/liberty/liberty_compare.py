#!/usr/bin/env python3
"""Slice Liberty views against the routed slice"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow/common"))
from measure import corner_libs  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

# Ports without arcs in the functional mode: the clock, the reset (timed by
# its maximum delay), the two test ports (held by case analysis) and the
# view's supply pins
SKIPPED = ["guard_clk", "guard_rst_n", "scan_en", "test_mode", "VDD", "VSS"]

# A view may differ from the layout by at most 5 ps on any arc. That is
# under the 8 ps of hold uncertainty, so a view that passes cannot spend the
# top's hold margin by itself, and it is well under the two faults that a view
# is known to carry: the 25 ps of a driving cell counted into every arc and
# the slow corner's clock-to-output in a fast view.
BOUND_PS = 5.0

COLUMNS = ["setup_rise", "setup_fall", "hold_rise", "hold_fall",
           "late_rise", "late_fall", "early_rise", "early_fall"]
ARCS = {"input": [("setup", "setup"), ("hold", "hold")],
        "output": [("clock to output", "late")]}


class Failure(Exception):
    pass


def log(message):
    print(f"liberty_compare: {message}", flush=True)


def run_session(command, env, log_path, done_line):
    with open(log_path, "w") as out:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    text = log_path.read_text()
    if status != 0 or done_line not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise Failure(f"{command[0]} session failed (exit {status}), see {log_path}\n{tail}")


def view_ports(view):
    """Ports of the view's cell: name to (direction, bit indices or None)"""
    ports = {}
    lines = view.read_text().splitlines()
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?"?\)\s*\{', line)
        if not match:
            continue
        direction = None
        for following in lines[number + 1:number + 4]:
            found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", following)
            if found:
                direction = found.group(1)
                break
        if direction not in ("input", "output"):
            raise Failure(f"{view}:{number + 1}: pin {match.group(1)} has no input or output direction")
        name, bit = match.group(1), match.group(2)
        known = ports.setdefault(name, (direction, set() if bit is not None else None))
        if known[0] != direction or (bit is None) != (known[1] is None):
            raise Failure(f"{view}:{number + 1}: pin {name} is declared twice")
        if bit is not None:
            known[1].add(int(bit))
    if "guard_clk" not in ports:
        raise Failure(f"{view} has no guard_clk pin")
    return ports


def write_harness(ports, path):
    declarations = []
    for name, (direction, bits) in ports.items():
        if bits is None:
            declarations.append(f"  {direction} {name};")
        else:
            declarations.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    path.write_text("module liberty_harness (" + ", ".join(ports) + ");\n"
                    + "\n".join(declarations) + "\n"
                    + "  guard_slice u_slice (\n" + connections + "\n  );\nendmodule\n")


def write_harness_sdc(layout_sdc, path):
    # Propagate the clock as the top does. On an ideal clock OpenSTA moves the
    # view's arcs by its clock tree path delays, about 300 ps at SS.
    text = layout_sdc.read_text()
    period = re.search(r"^create_clock -name guard_clk -period (\S+) ", text, re.M)
    if not period:
        raise Failure(f"{layout_sdc} has no guard_clk clock")
    loads = re.findall(r"^set_load .*$", text, re.M)
    if not loads:
        raise Failure(f"{layout_sdc} sets no output load")
    path.write_text(
        f"create_clock -name guard_clk -period {period.group(1)} [get_ports guard_clk]\n"
        "set_propagated_clock [get_clocks guard_clk]\n"
        "foreach port [all_inputs] {\n"
        "  if {[get_full_name $port] ne \"guard_clk\"} {\n"
        "    set_input_delay 0 -clock guard_clk $port\n"
        "  }\n"
        "}\n" + "\n".join(loads) + "\n")


def read_arcs(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction"] + COLUMNS:
        raise Failure(f"{path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 + len(COLUMNS) or fields[1] not in ARCS:
            raise Failure(f"{path}:{number}: unreadable line {line!r}")
        try:
            values = [None if field == "-" else float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: unreadable line {line!r}")
        rows[fields[0]] = (fields[1], dict(zip(COLUMNS, values)))
    if not rows:
        raise Failure(f"{path} lists no port")
    return rows


def port_group(name, direction):
    prefix = name.split("_")[0]
    if prefix in ("scan", "test"):
        prefix = "scan and test"
    return f"{prefix} {direction}s"


def compare(corner, view_rows, layout_rows, ocv_rows):
    """Print the difference per port group and return the number of faults"""
    faults = 0
    missing = sorted(set(layout_rows) ^ set(view_rows))
    for name in missing:
        side = "view" if name in view_rows else "layout"
        log(f"FAIL {corner}: port {name} is only in the {side}")
        faults += 1

    groups = {}
    for name in sorted(set(layout_rows) & set(view_rows)):
        direction, layout = layout_rows[name]
        view_direction, view = view_rows[name]
        if view_direction != direction:
            log(f"FAIL {corner}: {name} is an {direction} in the layout and an {view_direction} in the view")
            faults += 1
            continue
        ocv = ocv_rows[name][1]
        for label, kind in ARCS[direction]:
            entry = groups.setdefault((port_group(name, direction), label), {"diffs": [], "ocv": [], "early": []})
            for edge in ("rise", "fall"):
                column = f"{kind}_{edge}"
                if (layout[column] is None) != (view[column] is None):
                    side = "view" if view[column] is None else "layout"
                    log(f"FAIL {corner}: {name} {label} {edge} has no arc in the {side}")
                    faults += 1
                    continue
                if layout[column] is None:
                    continue
                entry["diffs"].append((view[column] - layout[column], name, edge))
                entry["ocv"].append(ocv[column] - layout[column])
                if kind == "late":
                    entry["early"].append(view[column] - layout[f"early_{edge}"])

    print(f"\nCorner {CORNERS[corner]}: view less layout (ps), bound {BOUND_PS:.1f}")
    print(f"{'group':<22} {'arc':<16} {'arcs':>5} {'mean':>8} {'worst':>8}  {'worst port':<28}"
          f" {'OCV':>7} {'early':>7}")
    for (group, label), entry in sorted(groups.items()):
        if not entry["diffs"]:
            continue
        diffs = entry["diffs"]
        mean = sum(diff for diff, _, _ in diffs) / len(diffs)
        worst, name, edge = max(diffs, key=lambda item: abs(item[0]))
        ocv = max(entry["ocv"], key=abs)
        early = f"{max(entry['early']):7.1f}" if entry["early"] else f"{'':>7}"
        verdict = ""
        if abs(worst) > BOUND_PS:
            verdict = "  FAIL"
            faults += 1
        print(f"{group:<22} {label:<16} {len(diffs):>5} {mean:8.1f} {worst:8.1f}  {name + ' ' + edge:<28}"
              f" {ocv:7.1f} {early}{verdict}")
    print("OCV: the layout with the constraints' derates less without them, largest in the group.")
    print("early: the view's clock-to-output less the layout's earliest arrival, largest in the group.\n")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder with guard_slice_CORNER.lib")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--spef-dir", required=True, type=Path, help="folder with CORNER.spef")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--reuse-layout", action="store_true",
                        help="take the layout's timing from an earlier run in the same folder")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    faults = 0
    try:
        for corner in args.corners:
            view = args.views / f"guard_slice_{corner}.lib"
            spef = args.spef_dir / f"{CORNERS[corner]}.spef"
            inputs = [view] + ([] if args.reuse_layout else [args.odb, spef, args.sdc])
            for path in inputs:
                if not path.is_file():
                    raise Failure(f"{path} is missing")

            layout_tsv = args.work / f"layout_{corner}.tsv"
            ocv_tsv = args.work / f"layout_ocv_{corner}.tsv"
            if args.reuse_layout:
                log(f"{CORNERS[corner]}: layout timing from {layout_tsv}")
            else:
                log(f"{CORNERS[corner]}: timing the layout ({args.odb.name}, {spef})")
                for path in (layout_tsv, ocv_tsv):
                    path.unlink(missing_ok=True)
                run_session(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                             str(ROOT / "tests/liberty/liberty_layout.tcl")],
                            {"LIBERTY_ODB": str(args.odb), "LIBERTY_SPEF": str(spef),
                             "LIBERTY_LIBS": " ".join(corner_libs(corner)), "LIBERTY_SDC": str(args.sdc),
                             "LIBERTY_WORK": str(args.work), "LIBERTY_CORNER": corner,
                             "LIBERTY_SKIPPED": " ".join(SKIPPED), "PROJECT_ROOT": str(ROOT)},
                            args.work / f"layout_{corner}.log", "liberty_layout: done")

            log(f"{CORNERS[corner]}: timing the view {view}")
            write_harness(view_ports(view), args.work / "harness.v")
            write_harness_sdc(args.work / f"layout_{corner}.sdc", args.work / f"harness_{corner}.sdc")
            view_tsv = args.work / f"view_{corner}.tsv"
            view_tsv.unlink(missing_ok=True)
            run_session(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                         str(ROOT / "tests/liberty/liberty_model.tcl")],
                        {"LIBERTY_VIEW": str(view), "LIBERTY_WORK": str(args.work),
                         "LIBERTY_CORNER": corner, "LIBERTY_OUT": str(view_tsv),
                         "LIBERTY_SKIPPED": " ".join(SKIPPED)},
                        args.work / f"view_{corner}.log", "liberty_model: done")

            faults += compare(corner, read_arcs(view_tsv), read_arcs(layout_tsv), read_arcs(ocv_tsv))
    except Failure as error:
        log(f"FAIL {error}")
        return 1
    if faults:
        log(f"FAIL {faults} faults in {', '.join(CORNERS[corner] for corner in args.corners)}")
        return 1
    log(f"PASS every port group within {BOUND_PS:.1f} ps at {', '.join(CORNERS[corner] for corner in args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
