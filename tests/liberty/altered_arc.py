#!/usr/bin/env python3
"""Liberty comparison on a view with one altered arc"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# Alter an input's setup arc. The output groups carry the views' known late
# clock-to-output error and can fail on the written view, while every input
# group has read 0.0 ps since the views keep the data inputs' driving cells.
PORT = "link_req_data[0]"
GROUP = "link inputs"
ARC = "setup"
SHIFT_PS = 10.0


def log(message):
    print(f"altered_arc: {message}", flush=True)


def shift_setup_rise(text):
    """Add SHIFT_PS to the setup rise constraint of PORT"""
    start = text.index(f'pin("{PORT}")')
    table = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\(")'
                       r'([^"]*)(")')
    match = table.search(text, start)
    if not match or text.find("pin(", start + 1) < match.start():
        raise SystemExit(f"altered_arc: FAIL no setup rise constraint under {PORT}")
    values = ",".join(f"{float(value) + SHIFT_PS:.5f}" for value in match.group(2).split(","))
    return text[:match.start(2)] + values + text[match.end(2):]


def compare(views, work):
    for name in ("layout_ss.tsv", "layout_ocv_ss.tsv", "layout_ss.sdc"):
        shutil.copyfile(args.layout / name, work / name)
    result = subprocess.run([sys.executable, str(ROOT / "tests/liberty/liberty_compare.py"), "--views", str(views),
                             "--odb", "-", "--spef-dir", "-", "--sdc", "-", "--work", str(work),
                             "--corners", "ss", "--reuse-layout"], capture_output=True, text=True)
    (work / "compare.log").write_text(result.stdout + result.stderr)
    rows = [line for line in result.stdout.splitlines() if line.startswith(f"{GROUP:<22} {ARC:<16}")]
    if len(rows) != 1:
        raise SystemExit(f"altered_arc: FAIL no {GROUP} {ARC} row in {work / 'compare.log'}")
    return result.returncode, rows[0]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--layout", required=True, type=Path, help="work folder of an earlier liberty-compare")
parser.add_argument("--work", required=True, type=Path)
args = parser.parse_args()

# Compare the view as written, then the copy with one arc moved
shutil.rmtree(args.work, ignore_errors=True)
for case in ("written", "altered"):
    (args.work / case / "views").mkdir(parents=True)
view = (args.views / "guard_slice_ss.lib").read_text()
(args.work / "written/views/guard_slice_ss.lib").write_text(view)
(args.work / "altered/views/guard_slice_ss.lib").write_text(shift_setup_rise(view))
log(f"{PORT} setup rise constraint moved by {SHIFT_PS:+.1f} ps in {args.work / 'altered/views'}")

status, row = compare(args.work / "written/views", args.work / "written")
log(f"written view:  {row}")
if row.endswith("FAIL"):
    raise SystemExit(f"altered_arc: FAIL the {GROUP} {ARC} group fails on the written view, so it cannot show the fault")

status, row = compare(args.work / "altered/views", args.work / "altered")
log(f"altered view:  {row}")
if status == 0 or not row.endswith("FAIL") or f"{PORT} rise" not in row:
    raise SystemExit(f"altered_arc: FAIL the comparison did not name the altered arc of {PORT}")
log(f"PASS the comparison fails on the altered arc and names {PORT}")
