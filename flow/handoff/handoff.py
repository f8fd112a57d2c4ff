#!/usr/bin/env python3
"""Rigel-LG hand-off views of both levels"""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from measure import corner_libs  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
LEVELS = ["guard_slice", "guard_top"]
SLICES = 8

# A written constraint file must give the writer's slack to the rounding of its numbers
SLACK_MATCH_PS = 0.05

# The view logs name the flow's corners, and each view keeps its corner's supply
VIEW_CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
VIEW_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}


class Failure(Exception):
    pass


def log(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head_commit():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    if not commit:
        raise Failure("no git commit for the hand-off run")
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD"], cwd=ROOT).returncode != 0
    return commit + ("+changes" if dirty else "")


def build_record(stamps, step, files):
    """Commit and date of a build step from its chain stamp, checked against its files"""
    stamp = stamps / step
    if not stamp.is_file():
        raise Failure(f"{step} has no build record ({stamp}); build it with make signoff")
    match = re.match(r"\S+ commit (\S+) (\d{4}-\d\d-\d\d \d\d:\d\d:\d\d)$", stamp.read_text().strip())
    if not match:
        raise Failure(f"{stamp} is unreadable")
    built = datetime.datetime.strptime(match.group(2), "%Y-%m-%d %H:%M:%S").timestamp()
    for path in files:
        # The stamp is written when the step ends, after its last file
        if path.stat().st_mtime > built + 120:
            raise Failure(f"{path} is newer than the {step} record of {match.group(2)}, so no commit is known for it")
    return match.group(1), f"make {step} ({match.group(2)})"


def run_session(command, env, log_path, done_line):
    with open(log_path, "w") as out:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    text = log_path.read_text()
    if status != 0 or done_line not in text:
        tail = "\n".join(text.splitlines()[-12:])
        raise Failure(f"{command[0]} session failed (exit {status}), see {log_path}\n{tail}")
    return text


def check_lef(path):
    text = path.read_text()
    if not re.search(r"^MACRO guard_slice$", text, re.M) or not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", text, re.M):
        raise Failure(f"{path} has no guard_slice outline")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = re.search(rf"^\s*PIN {net}$(.*?)^\s*END {net}$", text, re.M | re.S)
        if not pin or f"USE {use}" not in pin.group(1):
            raise Failure(f"{path} has no {net} supply pin")
        layers = set(re.findall(r"LAYER (\S+) ;", pin.group(1)))
        if layers != {"M6"}:
            raise Failure(f"{path}: {net} lies on {sorted(layers)}, not on M6 alone")
    if not re.search(r"^\s*OBS$", text, re.M):
        raise Failure(f"{path} has no obstructions")
    signals = len(re.findall(r"^\s*USE SIGNAL ;", text, re.M))
    log(f"guard_slice.lef: outline, {signals} signal pins, VDD and VSS on M6, obstructions")


def check_liberty(path, corner, view_log):
    text = path.read_text(errors="replace")
    name = f"guard_slice_{corner.lower()}"
    if not re.match(rf"library \({name}\)", text):
        raise Failure(f"{path} is not library {name}")
    if "cell (guard_slice)" not in text and 'cell ("guard_slice")' not in text:
        raise Failure(f"{path} has no guard_slice cell")
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    if not voltage or abs(float(voltage.group(1)) - VIEW_VOLTAGE[corner]) > 1e-6:
        raise Failure(f"{path} is not at the {corner} supply of {VIEW_VOLTAGE[corner]} V")
    # The writer reads one corner's libraries a session and drops set_driving_cell
    session = view_log.read_text(errors="replace") if view_log.is_file() else ""
    written = re.search(rf"^write_views: wrote \S*/{name}\.lib$", session, re.M)
    dropped = re.search(r"^write_views: driving cells left out on (\d+) clock ports$", session, re.M)
    if not written or not dropped or int(dropped.group(1)) < 1:
        raise Failure(f"{view_log} does not show {name}.lib written with its driving cells left out")
    other = [tag for tag in ("_SS_", "_TT_", "_FF_") if tag != f"_{corner}_" and tag in session]
    if other:
        raise Failure(f"{view_log} read libraries of another corner ({', '.join(other)})")
    log(f"{name}.lib: one corner in its session, driving cells left out on {dropped.group(1)} clock ports")


def check_gds(top_gds, slice_gds, work):
    script = work / "gds_check.py"
    # Compare the slice cell's own shapes, instances and child cells. The
    # standard cells are left out, because the top's merge reads their
    # layouts twice (from the kit and from the slice) and doubles their shapes.
    script.write_text(
        "import sys\nimport klayout.db as db\n"
        "top = db.Layout(); top.read(sys.argv[1])\n"
        "block = db.Layout(); block.read(sys.argv[2])\n"
        "cell = top.cell('guard_slice')\n"
        "if cell is None: print('no guard_slice cell'); sys.exit(1)\n"
        "placed = sum(1 for inst in top.top_cell().each_inst() if inst.cell.name == 'guard_slice')\n"
        "own = lambda layout, one: sum(one.shapes(layer).size() for layer in layout.layer_indexes())\n"
        "children = lambda layout, one: sorted(layout.cell(index).name for index in one.called_cells())\n"
        "same = children(top, cell) == children(block, block.top_cell())\n"
        "print(placed, own(top, cell), own(block, block.top_cell()), cell.child_instances(),"
        " block.top_cell().child_instances(), int(same))\n")
    python = os.environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, str(script), str(top_gds), str(slice_gds)], capture_output=True, text=True)
    fields = result.stdout.split()
    if result.returncode != 0 or len(fields) != 6:
        raise Failure(f"GDS check failed: {result.stdout.strip()} {result.stderr.strip()[-400:]}")
    placed, top_shapes, slice_shapes, top_insts, slice_insts, same = map(int, fields)
    if placed != SLICES or (top_shapes, top_insts) != (slice_shapes, slice_insts) or not same or not slice_shapes:
        raise Failure(f"guard_top.gds holds {placed} slices of {top_shapes} shapes and {top_insts} instances, "
                      f"against {SLICES} and the slice GDS's {slice_shapes} and {slice_insts}")
    log(f"guard_top.gds: {placed} slices merged, {top_shapes} shapes and {top_insts} instances each as in guard_slice.gds")


def read_back(level, sdc, netlist, views, signoff, written, log_path):
    """Read a written constraint file in OpenSTA alone and hold it to the writer's slack at SS"""
    libs = corner_libs("ss") + ([str(views / "guard_slice_ss.lib")] if level == "guard_top" else [])
    env = {"HANDOFF_LEVEL": level, "HANDOFF_CORNER": "SS", "HANDOFF_LIBS": " ".join(libs),
           "HANDOFF_NETLIST": str(netlist), "HANDOFF_SPEF": str(signoff / level / "parasitics" / "SS.spef"),
           "HANDOFF_SDC": str(sdc)}
    log(f"reading back {sdc.name}")
    text = run_session(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                        str(ROOT / "flow/handoff/handoff_readback.tcl")], env, log_path, "handoff_readback: done")
    reading = text.split("handoff_readback: reading", 1)[1].split("handoff_readback: read\n", 1)[0]
    messages = [line for line in reading.splitlines()[1:] if line.strip()]
    if messages:
        raise Failure(f"{sdc.name} gives messages in OpenSTA: {messages[:3]}")
    found = re.search(r"^handoff_readback: slack SS setup (\S+) hold (\S+)$", text, re.M)
    if not found:
        raise Failure(f"no slack from reading back {sdc.name}")
    read = (float(found.group(1)), float(found.group(2)))
    if any(abs(a - b) > SLACK_MATCH_PS for a, b in zip(read, written)):
        raise Failure(f"{sdc.name} gives setup {read[0]} and hold {read[1]} ps at SS, "
                      f"the writer {written[0]} and {written[1]} ps")
    log(f"{sdc.name}: OpenSTA alone reads it without a message, "
        f"setup {read[0]:.2f} and hold {read[1]:.2f} ps at SS as written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--slice-results", required=True, type=Path)
    parser.add_argument("--top-results", required=True, type=Path)
    parser.add_argument("--slice-stamps", required=True, type=Path)
    parser.add_argument("--top-stamps", required=True, type=Path)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--view-logs", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="folder of both levels' sign-off runs")
    args = parser.parse_args()

    results = {"guard_slice": args.slice_results, "guard_top": args.top_results}
    stamps = {"guard_slice": args.slice_stamps, "guard_top": args.top_stamps}
    inputs = [results[level] / f"6_final.{kind}" for level in LEVELS for kind in ("odb", "gds")]
    inputs += [args.views / "guard_slice.lef"]
    inputs += [args.views / f"guard_slice_{corner.lower()}.lib" for corner in CORNERS]
    inputs += [args.signoff / level / "parasitics" / f"{corner}.spef" for level in LEVELS for corner in CORNERS]
    inputs += [args.signoff / level / "report.json" for level in LEVELS]
    inputs += [ROOT / "constraints" / f"{level}.{mode}.sdc" for level in LEVELS for mode in MODES]
    missing = [path for path in inputs if not path.is_file() or path.stat().st_size == 0]
    for path in missing:
        log(f"FAIL missing {path}")
    if missing:
        return 1

    try:
        commit = head_commit()
        work = args.out / "sessions"
        shutil.rmtree(args.out, ignore_errors=True)
        work.mkdir(parents=True)
        manifest = {level: [] for level in LEVELS}

        def deliver(level, source, name, made_commit, run):
            target = args.out / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if source is not None:
                shutil.copyfile(source, target)
            if not target.is_file() or target.stat().st_size == 0:
                raise Failure(f"{target} was not written")
            manifest[level].append((name, target, made_commit, run))
            log(f"{level}/{name}")

        # Build records of the databases and views
        route = {level: build_record(stamps[level], step, [results[level] / "6_final.odb", results[level] / "6_final.gds"])
                 for level, step in (("guard_slice", "route-slice"), ("guard_top", "route-top"))}
        view_files = [args.views / "guard_slice.lef"] + [args.views / f"guard_slice_{c.lower()}.lib" for c in CORNERS]
        views = build_record(stamps["guard_slice"], "views-slice", view_files)

        # Layout and views, as built
        check_gds(results["guard_top"] / "6_final.gds", results["guard_slice"] / "6_final.gds", work)
        check_lef(args.views / "guard_slice.lef")
        for corner in CORNERS:
            check_liberty(args.views / f"guard_slice_{corner.lower()}.lib", corner,
                          args.view_logs / f"views_{VIEW_CORNERS[corner]}.log")
        for level in LEVELS:
            deliver(level, results[level] / "6_final.gds", f"{level}.gds", *route[level])
        for path in view_files:
            deliver("guard_slice", path, path.name, *views)

        # Sign-off's extraction, only where it was made from the final database
        for level in LEVELS:
            report = json.loads((args.signoff / level / "report.json").read_text())
            odb_hash = sha256(results[level] / "6_final.odb")
            recorded = [digest for name, digest in report.get("inputs", {}).items()
                        if name.endswith(f"/{level}/base/6_final.odb")]
            if recorded != [odb_hash]:
                raise Failure(f"the {level} sign-off run in {args.signoff / level} was not made on "
                              f"{results[level] / '6_final.odb'}")
            run = f"signoff run signoff/{level}.toml, parasitics check ({report.get('verdict', 'no verdict')})"
            for corner in CORNERS:
                deliver(level, args.signoff / level / "parasitics" / f"{corner}.spef",
                        f"{level}_{corner.lower()}.spef", route[level][0], run)

        # Netlists and resolved constraints, one session a level and mode
        slack = {}
        for level in LEVELS:
            for mode in MODES:
                env = {"HANDOFF_LEVEL": level, "HANDOFF_MODE": mode, "HANDOFF_DIR": str(args.out / level),
                       "HANDOFF_ODB": str(results[level] / "6_final.odb"),
                       "HANDOFF_SDC": str(ROOT / "constraints" / f"{level}.{mode}.sdc"),
                       "HANDOFF_NETLISTS": "1" if mode == "func" else "0", "PROJECT_ROOT": str(ROOT)}
                for corner in CORNERS:
                    libs = corner_libs(corner.lower())
                    if level == "guard_top":
                        libs.append(str(args.views / f"guard_slice_{corner.lower()}.lib"))
                    env[f"HANDOFF_LIBS_{corner}"] = " ".join(libs)
                    env[f"HANDOFF_SPEF_{corner}"] = str(args.signoff / level / "parasitics" / f"{corner}.spef")
                log(f"writing {level} {mode}")
                text = run_session(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit",
                                    str(ROOT / "flow/handoff/handoff_views.tcl")],
                                   env, work / f"{level}_{mode}.log", "handoff_views: done")
                for corner, setup, hold in re.findall(
                        rf"^handoff_views: slack {mode} (\S+) setup (\S+) hold (\S+)$", text, re.M):
                    slack[level, mode, corner] = (float(setup), float(hold))
                if (level, mode, "SS") not in slack:
                    raise Failure(f"no slack at SS in {work / f'{level}_{mode}.log'}")
                sdc = args.out / level / f"{level}.{mode}.sdc"
                # Name the units, because the file holds ps and fF and a reader
                # that reads the SRAM views first works in ns and pF
                sdc.write_text("set_units -time ps -capacitance fF\n" + sdc.read_text())
            source = f"from 6_final.odb of {route[level][1]} at {route[level][0]}"
            deliver(level, None, f"{level}.pg.v", commit, f"make handoff, write_verilog -include_pwr_gnd {source}")
            deliver(level, None, f"{level}.v", commit, f"make handoff, write_verilog -remove_cells {source}")
            for mode in MODES:
                deliver(level, None, f"{level}.{mode}.sdc", commit,
                        f"make handoff, write_sdc of constraints/{level}.{mode}.sdc {source}")

        # Read every written constraint file back in OpenSTA alone at SS
        for level in LEVELS:
            for mode in MODES:
                read_back(level, args.out / level / f"{level}.{mode}.sdc", args.out / level / f"{level}.v",
                          args.views, args.signoff, slack[level, mode, "SS"], work / f"readback_{level}_{mode}.log")

        # List each level's files
        for level in LEVELS:
            lines = [f"# {level} hand-off, written by make handoff at commit {commit}",
                     "# file\tsize_bytes\tsha256\tcommit\trun"]
            for name, path, made_commit, run in sorted(manifest[level]):
                lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{made_commit}\t{run}")
            (args.out / level / "MANIFEST").write_text("\n".join(lines) + "\n")
            print("\n".join(lines))
    except Failure as error:
        log(f"FAIL {error}")
        return 1
    log(f"PASS both levels in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
