#!/usr/bin/env python3
"""Rigel-LG figures that sign-off does not measure"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
SLICES = [f"u_slice{index}" for index in range(8)]

# Aims from the specification
UTILIZATION_MAX_PCT = 54.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 35.0
PORT_SKEW_PCT = 5.0

# Static drop of each slice across both levels at the workload's power: the
# 19 mV limit at 1.25 times, solved at SS, and the shares that sign-off holds
IR_CORNER = "SS"
IR_VDD = 0.63
IR_SUM_MV = 19.0 / 1.25
IR_SLICE_SHARE_MV = 6.3
IR_TOP_SHARE_MV = 8.5


class Failure(Exception):
    pass


def corner_libs(corner):
    nldm = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    tag = CORNERS[corner]
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        libs += [
            nldm / f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz",
            nldm / f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
            nldm / f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz",
            nldm / f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
            nldm / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib",
        ]
    # The SRAMs have a typical view only, used at every corner
    libs += [nldm / f"{macro}.lib" for macro in ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64")]
    return [str(lib) for lib in libs]


def log(message):
    print(f"measure: {message}", flush=True)


# Flat timing summary

FLAT_LINE = re.compile(r"^flat_timing: (\w+) (\w+): (setup|hold) wns (\S+) tns (\S+)$")
CROSSING_LINE = re.compile(r"^flat_timing: (\w+) (\w+): (setup|hold) crossing slack (\S+) from (\S+) to (\S+)$")
UNCLOCKED_LINE = re.compile(r"^flat_timing: (\w+) (\w+): registers (\d+) unclocked (\d+)$")
FLAT_SECTIONS = [f"== {check} {part}" for check in ("setup", "hold")
                 for part in ("endpoints", "worst path", "worst crossing path")]


def flat_summary(reports, output):
    rows = []
    failed = []
    for report in map(Path, reports):
        if not report.is_file():
            failed.append(f"{report} is missing")
            continue
        text = report.read_text()
        missing = [section for section in FLAT_SECTIONS if section not in text]
        for section in missing:
            failed.append(f"{report.name} has no section '{section[3:]}'")
        session = {}
        for line in text.splitlines():
            if match := FLAT_LINE.match(line):
                mode, corner, check, wns, tns = match.groups()
                session.update(mode=mode, corner=corner)
                session[f"{check}_wns_ps"] = float(wns)
                session[f"{check}_tns_ps"] = float(tns)
            elif match := CROSSING_LINE.match(line):
                mode, corner, check, slack, start, end = match.groups()
                session[f"{check}_crossing_ps"] = float(slack)
                session[f"{check}_crossing"] = f"{start} -> {end}"
            elif match := UNCLOCKED_LINE.match(line):
                session["registers"] = int(match.group(3))
                session["unclocked"] = int(match.group(4))
            elif " crossing none " in line:
                failed.append(f"{report.name}: {line.split(': ', 2)[-1]}")
            elif line.startswith("flat_timing:"):
                failed.append(f"{report.name}: line not understood: {line}")
        needed = [f"{check}_{figure}" for check in ("setup", "hold") for figure in ("wns_ps", "tns_ps", "crossing_ps")]
        for key in needed:
            if key not in session:
                failed.append(f"{report.name} gives no {key}")
        if not missing and all(key in session for key in needed):
            rows.append(session)

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>12} {'hold WNS':>10} {'TNS':>10} {'setup cross':>12} {'hold cross':>11}")
    for row in rows:
        print(f"{row['mode']:6} {row['corner']:6} {row['setup_wns_ps']:10.1f} {row['setup_tns_ps']:12.1f} "
              f"{row['hold_wns_ps']:10.1f} {row['hold_tns_ps']:10.1f} {row['setup_crossing_ps']:12.1f} {row['hold_crossing_ps']:11.1f}")
    for row in rows:
        if row.get("unclocked"):
            print(f"{row['mode']} {row['corner']}: {row['unclocked']} of {row['registers']} registers untimed (no clock reaches them)")
        print(f"{row['mode']} {row['corner']} setup crossing: {row['setup_crossing']}")
        print(f"{row['mode']} {row['corner']} hold crossing: {row['hold_crossing']}")
    if output:
        Path(output).parent.mkdir(parents=True, exist_ok=True)
        Path(output).write_text(json.dumps({"sessions": rows, "failures": failed}, indent=2) + "\n")
    for message in failed:
        print(f"flat_timing: FAIL {message}")
    if failed:
        return 1
    print(f"flat_timing: {len(rows)} sessions summarized, every report whole")
    return 0


# Layout and clock figures

FIGURE_LINE = re.compile(r"^measure: figure (\w+) (\w+) (\w+) (.*)$")
CLOCK_VALUE = re.compile(r"^(\w+) registers (\d+) mean (\S+) min (\S+) max (\S+) port_registers (\d+) port_offset (\S+) period (\S+)$")
SLEW_VALUE = re.compile(r"^pins (\d+) worst (\S+) at (\S+)$")


def run_session(level, corner, args):
    odb = getattr(args, f"{level.split('_')[1]}_odb")
    spef = getattr(args, f"{level.split('_')[1]}_spef")
    libs = corner_libs(corner)
    if level == "guard_top":
        libs.append(str(Path(args.views) / f"guard_slice_{corner}.lib"))
    environment = dict(os.environ, PROJECT_ROOT=str(ROOT), MEASURE_LEVEL=level, MEASURE_CORNER=corner,
                       MEASURE_ODB=odb, MEASURE_SPEF=spef, MEASURE_LIBS=" ".join(libs),
                       MEASURE_SDC=str(ROOT / "constraints" / f"{level}.func.sdc"))
    log_file = Path(args.work) / f"{level}_{corner}.log"
    log(f"{level} {corner}: openroad on {odb}, log {log_file}")
    with open(log_file, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(ROOT / "flow/common/measure.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log_file.read_text()
    if result.returncode or f"measure: done {level} {corner}" not in text:
        failures = [line for line in text.splitlines() if "FAIL" in line or "Error" in line]
        raise Failure(f"{level} {corner} session failed ({result.returncode}): {' / '.join(failures[-3:]) or 'see ' + str(log_file)}")
    log(f"{level} {corner}: done")
    return text


def parse_figures(text):
    figures = {}
    for line in text.splitlines():
        if not line.startswith("measure: figure"):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            raise Failure(f"line not understood: {line}")
        level, corner, name, value = match.groups()
        place = figures.setdefault(level, {}).setdefault(corner, {})
        if name == "clock":
            clock = CLOCK_VALUE.match(value)
            if not clock:
                raise Failure(f"clock line not understood: {line}")
            numbers = [float(item) for item in clock.groups()[1:]]
            place.setdefault("clocks", {})[clock.group(1)] = dict(zip(
                ("registers", "mean_ps", "min_ps", "max_ps", "port_registers", "port_offset_ps", "period_ps"), numbers))
        elif name == "channel_um":
            left, right, width = value.split()
            place.setdefault("channels_um", {})[f"{left}-{right}"] = float(width)
        elif name == "slice_clock":
            pin, arrival = value.split()
            place.setdefault("slice_clock_ps", {})[pin] = float(arrival)
        elif name == "clock_slew":
            slew = SLEW_VALUE.match(value)
            if not slew:
                raise Failure(f"slew line not understood: {line}")
            place["clock_slew"] = {"pins": int(slew.group(1)), "worst_ps": float(slew.group(2)), "pin": slew.group(3)}
        else:
            try:
                place[name] = float(value)
            except ValueError:
                raise Failure(f"value not understood: {line}")
    return figures


TREE_PATH = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([-0-9.eE+]+)\"\s*\)")


def view_insertion(views, corner):
    """The slice's insertion delay in ps from its view, midway between its earliest and latest register"""
    path = Path(views) / f"guard_slice_{corner}.lib"
    if not path.is_file():
        raise Failure(f"{path} is missing; the slices' registers at the top are not measured")
    text = path.read_text()
    unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    start = text.find('pin("guard_clk")')
    if not unit or start < 0:
        raise Failure(f"{path} gives no time unit or no guard_clk pin")
    end = text.find("pin(", start + 1)
    paths = dict(TREE_PATH.findall(text[start:end if end > 0 else len(text)]))
    if set(paths) != {"min", "max"}:
        raise Failure(f"{path} gives no rising min and max clock tree path on guard_clk")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    early, late = (scale * float(paths[key]) for key in ("min", "max"))
    return (early + late) / 2.0, early, late


def sdc_slew_limit(level, sdc_dir):
    """Smallest set_max_transition in the level's constraints, in ps, or None"""
    limits = []
    for path in sorted(Path(sdc_dir).glob(f"{level}*.sdc")):
        for line in path.read_text().splitlines():
            code = line.split("#", 1)[0]
            if "set_max_transition" in code:
                numbers = [word for word in code.split() if re.fullmatch(r"[0-9.]+", word)]
                if not numbers:
                    raise Failure(f"{path}: set_max_transition not understood: {line.strip()}")
                limits.append(float(numbers[0]))
    return min(limits) if limits else None


class Table:
    def __init__(self):
        self.rows = []
        self.missed = []

    def add(self, figure, value, aim, passed):
        status = "-" if passed is None else ("ok" if passed else "MISS")
        self.rows.append((figure, value, aim, status))
        if passed is False:
            self.missed.append(figure)

    def print(self):
        widths = [max(len(str(row[column])) for row in self.rows + [("Figure", "Value", "Aim", "")]) for column in range(4)]
        for row in [("Figure", "Value", "Aim", "")] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


def judge(figures, args, table):
    corners = args.corners
    for level in ("guard_slice", "guard_top"):
        for corner in corners:
            if corner not in figures.get(level, {}):
                raise Failure(f"no figures for {level} at {corner}")

    # Judge the slice's area figures, which do not change with the corner
    slice_figures = figures["guard_slice"][corners[0]]
    for key in ("utilization_pct", "cells", "slvt_cells"):
        if key not in slice_figures:
            raise Failure(f"guard_slice gives no {key}")
    utilization = slice_figures["utilization_pct"]
    table.add("slice utilization", f"{utilization:.1f}%", f"at most {UTILIZATION_MAX_PCT:.0f}%", utilization <= UTILIZATION_MAX_PCT)
    share = 100.0 * slice_figures["slvt_cells"] / slice_figures["cells"]
    table.add("slice SLVT share", f"{share:.1f}% of {slice_figures['cells']:.0f}", f"under {SLVT_MAX_PCT:.0f}%", share < SLVT_MAX_PCT)

    # Judge the channels between slices
    top_figures = figures["guard_top"][corners[0]]
    channels = top_figures.get("channels_um", {})
    if top_figures.get("slices") != 8 or len(channels) != 7:
        raise Failure(f"expected 8 slices and 7 channels at the top, found {top_figures.get('slices')} and {len(channels)}")
    widest = max(channels.values())
    table.add("channel between slices", f"{min(channels.values()):.3f} to {widest:.3f} um", f"at most {CHANNEL_MAX_UM:.0f} um", widest <= CHANNEL_MAX_UM)

    # Judge the clocks at each level and corner
    for level in ("guard_slice", "guard_top"):
        limit = sdc_slew_limit(level, args.sdc_dir)
        for corner in corners:
            place = figures[level][corner]
            if "guard_clk" not in place.get("clocks", {}):
                raise Failure(f"{level} {corner}: no guard_clk arrivals")
            for name, clock in sorted(place["clocks"].items()):
                label = f"{level} {name} {corner}"
                table.add(f"{label} insertion", f"mean {clock['mean_ps']:.1f}, {clock['min_ps']:.1f} to {clock['max_ps']:.1f} ps",
                          "reported", None)
                allowed = PORT_SKEW_PCT / 100.0 * clock["period_ps"]
                table.add(f"{label} port registers", f"{clock['port_offset_ps']:.1f} ps from mean ({clock['port_registers']:.0f})",
                          f"within {allowed:.1f} ps", clock["port_offset_ps"] <= allowed)
            for pin, arrival in sorted(place.get("slice_clock_ps", {}).items()):
                table.add(f"{level} {corner} {pin}", f"{arrival:.1f} ps", "reported", None)
            if level == "guard_top":
                judge_slices(place, args.views, corner, table)
            if "clock_slew" not in place:
                raise Failure(f"{level} {corner}: no clock slew")
            slew = place["clock_slew"]
            value = f"{slew['worst_ps']:.1f} ps at {slew['pin']}"
            if limit is None:
                table.add(f"{level} {corner} clock slew", value, "no limit in the SDC", None)
            else:
                table.add(f"{level} {corner} clock slew", value, f"at most {limit:.1f} ps (SDC)", slew["worst_ps"] <= limit)


def judge_slices(place, views, corner, table):
    """Place each slice's registers at its pin arrival plus its view's insertion delay, against the top's mean"""
    pins = place.get("slice_clock_ps", {})
    missing = [name for name in SLICES if f"{name}/guard_clk" not in pins]
    if missing:
        raise Failure(f"guard_top {corner}: no clock arrival at {', '.join(missing)}")
    insertion, early, late = view_insertion(views, corner)
    clock = place["clocks"]["guard_clk"]
    offsets = {name: pins[f"{name}/guard_clk"] + insertion - clock["mean_ps"] for name in SLICES}
    worst = max(offsets, key=lambda name: abs(offsets[name]))
    place["slice_registers"] = {"insertion_ps": insertion, "offsets_ps": offsets}
    allowed = PORT_SKEW_PCT / 100.0 * clock["period_ps"]
    table.add(f"guard_top guard_clk {corner} slice registers",
              f"{min(offsets.values()):+.1f} to {max(offsets.values()):+.1f} ps from mean, worst {worst} "
              f"(view {insertion:.1f} ps, {early:.1f} to {late:.1f})",
              f"within {allowed:.1f} ps", abs(offsets[worst]) <= allowed)


def judge_ir(path, table):
    ir_file = Path(path)
    if not ir_file.is_file():
        raise Failure(f"{ir_file} is missing; the slice drop at the top is not measured")
    result = json.loads(ir_file.read_text())
    solved = (result.get("corner"), result.get("vdd"), result.get("scale"))
    if solved != (IR_CORNER, IR_VDD, 1.0):
        raise Failure(f"{ir_file} was solved at corner, supply and scale {solved}, not ({IR_CORNER}, {IR_VDD}, 1.0)")
    drops = result.get("slices")
    if not isinstance(drops, dict):
        raise Failure(f"{ir_file} has no slices table")
    for name in SLICES:
        fields = drops.get(name, {})
        if not {"drop_mv", "top_mv", "slice_mv"} <= set(fields):
            raise Failure(f"{ir_file} has no drop_mv, top_mv and slice_mv for {name}")
        label = f"{name} static drop" + (" (beside the keep-out)" if name == "u_slice0" else "")
        table.add(label, f"{fields['drop_mv']:.2f} mV at {IR_CORNER} (top {fields['top_mv']:.2f}, share {IR_TOP_SHARE_MV}; "
                         f"slice {fields['slice_mv']:.2f}, share {IR_SLICE_SHARE_MV})",
                  f"at most {IR_SUM_MV:.1f} mV", fields["drop_mv"] <= IR_SUM_MV)
    return drops


def measure(args):
    Path(args.work).mkdir(parents=True, exist_ok=True)
    table = Table()
    if args.figures:
        log(f"reading figures from {args.figures}")
        path = Path(args.figures)
        if not path.is_file():
            raise Failure(f"{path} is missing")
        text = path.read_text()
    else:
        for key in ("slice_odb", "top_odb"):
            if not Path(getattr(args, key)).is_file():
                raise Failure(f"{getattr(args, key)} is missing")
        sessions = [(level, corner) for level in ("guard_slice", "guard_top") for corner in args.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            texts = list(pool.map(lambda session: run_session(*session, args), sessions))
        text = "\n".join(texts)
    figures = parse_figures(text)
    judge(figures, args, table)
    ir_failure = None
    try:
        drops = judge_ir(args.ir, table)
    except Failure as failure:
        drops = None
        ir_failure = failure
        table.add("slice static drop at the top", "not available", f"at most {IR_SUM_MV:.1f} mV", False)

    table.print()
    result = {"figures": figures, "ir_slices": drops, "table": table.rows, "missed": table.missed}
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(json.dumps(result, indent=2) + "\n")
    log(f"wrote {args.output}")
    missed = [figure for figure in table.missed if not (ir_failure and figure == "slice static drop at the top")]
    if missed:
        print(f"measure: FAIL {len(missed)} figures miss their aim: {', '.join(missed)}", flush=True)
    if ir_failure:
        raise ir_failure
    if missed:
        raise Failure("see the misses above")
    log("PASS every figure meets its aim")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    libs = commands.add_parser("libs", help="print one corner's Liberty files")
    libs.add_argument("corner", choices=CORNERS)

    flat = commands.add_parser("flat", help="summarize flat timing reports")
    flat.add_argument("reports", nargs="+")
    flat.add_argument("--output")

    layout = commands.add_parser("layout", help="measure both levels' final databases")
    layout.add_argument("--slice-odb", required=True)
    layout.add_argument("--slice-spef", required=True)
    layout.add_argument("--top-odb", required=True)
    layout.add_argument("--top-spef", required=True)
    layout.add_argument("--views", default=str(ROOT / "build/views"))
    layout.add_argument("--sdc-dir", default=str(ROOT / "constraints"))
    layout.add_argument("--ir", default=str(ROOT / "build/measure/ir_slices.json"))
    layout.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"], choices=CORNERS)
    layout.add_argument("--work", default=str(ROOT / "build/measure/sessions"))
    layout.add_argument("--output", default=str(ROOT / "build/measure/measure.json"))
    layout.add_argument("--figures", help="read figures from a log instead of running openroad")
    layout.add_argument("--jobs", type=int, default=2)
    layout.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if args.command == "libs":
        print(" ".join(corner_libs(args.corner)))
        return 0
    if args.command == "flat":
        return flat_summary(args.reports, args.output)
    try:
        measure(args)
    except (Failure, subprocess.TimeoutExpired, OSError, json.JSONDecodeError) as failure:
        print(f"measure: FAIL {failure}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
