#!/usr/bin/env python3
# Staged response merge equivalence

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import change_equivalence

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
FROZEN_COMMIT = "91a6660"
FRAMES = 42
BUILD_LIMIT = 600
PROOF_LIMIT = 2400

# Make the head read the entry when the staged beat is the head
HEAD_SOURCE = (
    "      offer_stage_next = fabric_write[fabric_read_next];\n"
    "      offer_entry_next[fabric_read_next] = !fabric_write[fabric_read_next];\n"
)
HEAD_MUTANT = (
    "      offer_stage_next = 1'b0;\n"
    "      offer_entry_next[fabric_read_next] = 1'b1;\n"
)

# Leave the entries unwritten in the first cycle out of reset
RESET_SOURCE = "      stage_write <= '1;\n"
RESET_MUTANT = "      stage_write <= '0;\n"

# The bounded search did not end within its limit after RTL change 15, so the
# staged merge is proved by induction on the register match in
# fabric_stage_miter.sv instead.
PROOF = {
    "miter": "fabric_stage_miter",
    "harness": "fabric_stage_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "proof": {"base": 12, "depth": 6},
}

SCRIPT = """\
read_slang {package} {gate} {merge} {frozen} {miter} --top fabric_stage_miter
hierarchy -top fabric_stage_miter
proc
flatten
opt_clean
clk2fflogic -nopeepopt
read_verilog -formal -sv {harness}
hierarchy -top fabric_stage_harness
proc
flatten
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
setundef -anyseq
aigmap
opt_clean
stat
delete -port w:unmatched w:failed
opt_clean
write_aiger -zinit {aiger}
"""


def fail(message):
    print(f"unit-fabric-stage: {message}")
    print("FAIL unit-fabric-stage")
    sys.exit(1)


def run(command, log, limit):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=limit, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran out of its {limit} s")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    log.write_text(result.stdout)
    return result


def frozen_copy(work):
    result = run(["git", "show", f"{FROZEN_COMMIT}:rtl/response_merge.sv"], work / "git_show.log", 60)
    if result.returncode:
        fail(f"no rtl/response_merge.sv at commit {FROZEN_COMMIT} (a shallow clone?)")
    text, count = re.subn(r"^module response_merge$", "module response_merge_frozen", result.stdout,
                          flags=re.MULTILINE)
    if count != 1:
        fail(f"found {count} module lines to rename in the frozen copy, expected 1")
    path = work / "response_merge_frozen.sv"
    path.write_text(text)
    return path


def mutant_copy(work, name, source, mutant):
    text = (ROOT / "rtl/response_merge.sv").read_text()
    if text.count(source) != 1:
        fail(f"{name}: the line to mutate is not once in rtl/response_merge.sv")
    path = work / name / "response_merge.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(source, mutant))
    return path


def prove(name, merge, frozen, work):
    case = work / name
    case.mkdir(parents=True, exist_ok=True)
    aiger = case / "miter.aig"
    if aiger.exists():
        aiger.unlink()

    # Build the miter as an AIGER model
    script = case / "miter.ys"
    script.write_text(SCRIPT.format(package=ROOT / "rtl/guard_pkg.sv", gate=ROOT / "rtl/clock_gate.sv",
                                    merge=merge, frozen=frozen, miter=HERE / "fabric_stage_miter.sv",
                                    harness=HERE / "fabric_stage_harness.sv", aiger=aiger))
    print(f"unit-fabric-stage: {name}: building the miter")
    result = run(["yosys", "-q", "-l", str(case / "yosys.log"), str(script)], case / "yosys.out", BUILD_LIMIT)
    if result.returncode or not aiger.exists() or aiger.stat().st_size == 0:
        fail(f"{name}: yosys failed, see {case / 'yosys.log'}")

    # Search every frame for a differing output
    print(f"unit-fabric-stage: {name}: searching {FRAMES} solver steps ({FRAMES // 2} cycles)")
    start = time.time()
    result = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; print_stats; bmc3 -F {FRAMES} -T {PROOF_LIMIT - 60}"],
                 case / "abc.log", PROOF_LIMIT)
    seconds = time.time() - start
    asserted = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", result.stdout)
    clean = re.search(r"No output asserted in (\d+) frames", result.stdout)
    if asserted:
        frame = int(asserted.group(2))
        print(f"unit-fabric-stage: {name}: outputs differ at step {frame} (cycle {frame // 2}), {seconds:.0f} s")
        return "differ"
    if clean and int(clean.group(1)) >= FRAMES and result.returncode == 0:
        print(f"unit-fabric-stage: {name}: no output differs in {clean.group(1)} steps, {seconds:.0f} s")
        return "equal"
    print(f"unit-fabric-stage: {name}: undecided after {seconds:.0f} s, see {case / 'abc.log'}")
    return "undecided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/unit/fabric_stage")
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    frozen = frozen_copy(work)
    print(f"unit-fabric-stage: reference is rtl/response_merge.sv at commit {FROZEN_COMMIT}")

    # Show the miter catching a head that ignores the staged beat
    outcome = prove("mutant", mutant_copy(work, "mutant", HEAD_SOURCE, HEAD_MUTANT), frozen, work)
    if outcome != "differ":
        fail(f"the mutant gave '{outcome}', expected a differing output")

    # Show the induction failing on entries left unwritten after reset
    check = change_equivalence.Check("unit-fabric-stage")
    case = {"name": "mutant_reset_unwritten", "what": "stage_write resets to zero"}
    merge = mutant_copy(work, case["name"], RESET_SOURCE, RESET_MUTANT)
    outcome = change_equivalence.prove(check, PROOF, case, [merge], [frozen], work)
    if outcome != "differ":
        fail(f"{case['name']} gave '{outcome}', expected 'differ'")

    case = {"name": "staged", "what": "the file in the worktree"}
    outcome = change_equivalence.prove(check, PROOF, case, [ROOT / "rtl/response_merge.sv"], [frozen], work)
    if outcome != "equal":
        fail(f"the staged merge gave '{outcome}', expected a proof")

    print("PASS unit-fabric-stage (proved by induction, 2 mutants caught)")


if __name__ == "__main__":
    main()
