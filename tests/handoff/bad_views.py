#!/usr/bin/env python3
"""Hand-off checks on bad copies of the views"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow/handoff"))
import handoff  # noqa: E402


def log(message):
    print(f"bad_views: {message}", flush=True)


def expect_failure(name, check):
    try:
        check()
    except handoff.Failure as error:
        log(f"{name}: refused ({error})")
        return 0
    log(f"FAIL {name}: the check passed a bad input")
    return 1


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--handoff", required=True, type=Path, help="folder of a finished make handoff")
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--view-logs", required=True, type=Path)
parser.add_argument("--signoff", required=True, type=Path)
parser.add_argument("--work", required=True, type=Path)
args = parser.parse_args()
args.work.mkdir(parents=True, exist_ok=True)
faults = 0

# Move the slice's VDD pins to M5
lef = (args.views / "guard_slice.lef").read_text()
start = lef.index("  PIN VDD\n")
bad_lef = lef[:start] + lef[start:].replace("LAYER M6 ;", "LAYER M5 ;", 1)
(args.work / "guard_slice.lef").write_text(bad_lef)
faults += expect_failure("VDD on M5", lambda: handoff.check_lef(args.work / "guard_slice.lef"))

# Give the FF view the SS supply
view = (args.views / "guard_slice_ff.lib").read_text()
(args.work / "guard_slice_ff.lib").write_text(view.replace("nom_voltage                    : 0.77;",
                                                            "nom_voltage                    : 0.63;", 1))
faults += expect_failure("FF view at 0.63 V", lambda: handoff.check_liberty(
    args.work / "guard_slice_ff.lib", "FF", args.view_logs / "views_BC.log"))

# Pair the FF view with the SS session's log
faults += expect_failure("FF view with the SS log", lambda: handoff.check_liberty(
    args.views / "guard_slice_ff.lib", "FF", args.view_logs / "views_WC.log"))

# Stamp a database before its file was written
stamps = args.work / "stamps"
stamps.mkdir(exist_ok=True)
(stamps / "route-top").write_text("0 commit 0000000 2020-01-01 00:00:00\n")
faults += expect_failure("stale build record", lambda: handoff.build_record(
    stamps, "route-top", [args.handoff / "guard_top" / "guard_top.gds"]))

# Shorten the guard clock in the top's written constraints, which moves the slack
sdc = (args.handoff / "guard_top" / "guard_top.func.sdc").read_text()
marker = "create_clock -name guard_clk -period 889.0000"
if marker not in sdc:
    log("FAIL no 889 ps guard_clk in guard_top.func.sdc")
    sys.exit(1)
(args.work / "guard_top.func.sdc").write_text(sdc.replace(marker, marker.replace("889.0000", "800.0000"), 1))
written = None
for line in (args.handoff / "sessions" / "guard_top_func.log").read_text().splitlines():
    if line.startswith("handoff_views: slack func SS "):
        fields = line.split()
        written = (float(fields[5]), float(fields[7]))
if written is None:
    log("FAIL no slack in the top's func session log")
    sys.exit(1)
faults += expect_failure("guard_clk at 800 ps", lambda: handoff.read_back(
    "guard_top", args.work / "guard_top.func.sdc", args.handoff / "guard_top" / "guard_top.v",
    args.views, args.signoff, written, args.work / "readback.log"))

if faults:
    log(f"FAIL {faults} bad inputs passed")
    sys.exit(1)
log("PASS every bad input refused")
