#!/usr/bin/env python3
# RTL change equivalence

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
REFERENCE_COMMIT = "b3ac0e5"
BUILD_LIMIT = 600
PROOF_LIMIT = 3600

# A record reaches an entry two cycles after its valid, a lost record needs two
# more to become the count record, and any entry reaches the head within three
# pops. With the two reset cycles, three pops to move the read pointer and two
# cycles to overflow the four entries, about 16 cycles reach every pointer,
# count and pending count record, so 24 cycles leave a third in hand. The
# 16-bit drop count saturates only after 65,535 lost records, far outside it.
ERROR_INPUT = {
    "module": "error_queue",
    "miter": "error_input_miter",
    "harness": "error_input_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "frames": 48,
    "runs": [
        {
            "name": "mutant_ungated_valid",
            "what": "the poison word is queued without its held valid",
            "source": "    candidate_valid[2] = poison_held;\n",
            "mutant": "    candidate_valid[2] = 1'b1;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_late_word",
            "what": "the framing word loads one cycle late",
            "source": "    framing_word <= framing_record;\n  end\n",
            "mutant": "    framing_early <= framing_record;\n    framing_word <= framing_early;\n  end\n",
            "declare": ("  always_ff @(posedge clk) begin\n    request_word <= request_record;\n",
                        "  request_t framing_early;\n\n"),
            "expect": "differ",
        },
        {
            "name": "ungated_words",
            "what": "the file in the worktree",
            "expect": "equal",
        },
    ],
}

# The synchronizer is two flops deep, so two edges after any start both modules
# hold the same state and each transition out of it shows within one more
# cycle. Ten cycles cover that several times over.
RESET_COPIES = {
    "module": "reset_sync",
    "miter": "reset_copies_miter",
    "harness": "reset_copies_harness",
    "sources": [],
    "frames": 20,
    "runs": [
        {
            "name": "mutant_constant_copy",
            "what": "the last of ten copies loads a constant low",
            "source": "      second[copy] <= first;\n",
            "mutant": "      second[copy] <= (copy == COPIES - 1) ? 1'b0 : first;\n",
            "copies": 10,
            "expect": "differ",
        },
        {
            "name": "copies_10",
            "what": "the file in the worktree, ten copies as in the slice",
            "copies": 10,
            "expect": "equal",
        },
        {
            "name": "copies_1",
            "what": "the file in the worktree, one copy as in the top",
            "copies": 1,
            "expect": "equal",
        },
    ],
}

# Both files take a request into the register on the same edges. The new one's
# read pointer runs ahead of the old one's by the number of reads that went
# straight to the register, so a pair of pointers with any offset needs up to
# five such reads, five pops and three cycles to fill the six slots, and a
# full queue takes six more cycles to drain. With the reset cycle that is
# about 20 cycles, and 24 leave a few in hand.
FABRIC_EGRESS = {
    "module": "fabric_egress",
    "miter": "fabric_egress_miter",
    "harness": "fabric_egress_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "frames": 48,
    "runs": [
        {
            "name": "mutant_no_skip",
            "what": "the read pointer moves on pops only",
            "source": "      if (request_load) begin\n        queue_read <=",
            "mutant": "      if (register_free && queue_count != 0) begin\n        queue_read <=",
            "expect": "differ",
        },
        {
            "name": "mutant_direct_counted",
            "what": "a read sent straight to the register stays counted",
            "source": "      queue_count <= request_load ? count_loaded : count_kept;\n",
            "mutant": "      queue_count <= (register_free && queue_count != 0) ? count_loaded : count_kept;\n",
            "expect": "differ",
        },
        {
            "name": "slot_data",
            "what": "the file in the worktree",
            "expect": "equal",
        },
    ],
}

CHECKS = {"error-input": ERROR_INPUT, "fabric-egress": FABRIC_EGRESS, "reset-copies": RESET_COPIES}

SCRIPT = """\
read_slang {sources} --top {miter}{parameters}
hierarchy -top {miter}
proc
flatten
opt_clean
clk2fflogic -nopeepopt
read_verilog -formal -sv {harness}
hierarchy -top {harness_top}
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
write_aiger -zinit {aiger}
"""


class Check:
    def __init__(self, target):
        self.target = target

    def say(self, message):
        print(f"{self.target}: {message}", flush=True)

    def fail(self, message):
        self.say(message)
        print(f"FAIL {self.target}")
        sys.exit(1)

    def run(self, command, log, limit):
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=limit, cwd=ROOT)
        except subprocess.TimeoutExpired:
            self.fail(f"{command[0]} ran out of its {limit} s")
        except FileNotFoundError:
            self.fail(f"{command[0]} not found")
        log.write_text(result.stdout)
        return result


def reference_copy(check, setup, work):
    module = setup["module"]
    result = check.run(["git", "show", f"{REFERENCE_COMMIT}:rtl/{module}.sv"], work / "git_show.log", 60)
    if result.returncode:
        check.fail(f"no rtl/{module}.sv at commit {REFERENCE_COMMIT} (a shallow clone?)")
    text, count = re.subn(rf"^module {module}\b", f"module {module}_frozen", result.stdout, flags=re.MULTILINE)
    if count != 1:
        check.fail(f"found {count} module lines to rename in the reference copy, expected 1")
    path = work / f"{module}_frozen.sv"
    path.write_text(text)
    return path


def mutant_copy(check, setup, case, work):
    module = setup["module"]
    text = (ROOT / f"rtl/{module}.sv").read_text()
    edits = [(case["source"], case["mutant"])]
    if "declare" in case:
        anchor, declaration = case["declare"]
        edits.append((anchor, declaration + anchor))
    for source, mutant in edits:
        if text.count(source) != 1:
            check.fail(f"{case['name']}: the line to mutate is not once in rtl/{module}.sv")
        text = text.replace(source, mutant)
    path = work / case["name"] / f"{module}.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def search(check, setup, case, design, reference, work):
    name = case["name"]
    frames = setup["frames"]
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    aiger = folder / "miter.aig"
    if aiger.exists():
        aiger.unlink()

    # Build the miter as an AIGER model
    sources = [ROOT / source for source in setup["sources"]] + [design, reference, HERE / f"{setup['miter']}.sv"]
    parameters = f" -G COPIES={case['copies']}" if "copies" in case else ""
    script = folder / "miter.ys"
    script.write_text(SCRIPT.format(sources=" ".join(str(source) for source in sources), miter=setup["miter"],
                                    parameters=parameters, harness=HERE / f"{setup['harness']}.sv",
                                    harness_top=setup["harness"], aiger=aiger))
    check.say(f"{name}: building the miter ({case['what']})")
    result = check.run(["yosys", "-q", "-l", str(folder / "yosys.log"), str(script)], folder / "yosys.out",
                       BUILD_LIMIT)
    if result.returncode or not aiger.exists() or aiger.stat().st_size == 0:
        check.fail(f"{name}: yosys failed, see {folder / 'yosys.log'}")

    # Search every frame for a differing output
    check.say(f"{name}: searching {frames} solver steps ({frames // 2} cycles)")
    start = time.time()
    commands = f"read_aiger {aiger}; strash; print_stats; bmc3 -F {frames} -T {PROOF_LIMIT - 60}"
    result = check.run(["yosys-abc", "-c", commands], folder / "abc.log", PROOF_LIMIT)
    seconds = time.time() - start
    asserted = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", result.stdout)
    clean = re.search(r"No output asserted in (\d+) frames", result.stdout)
    if asserted:
        frame = int(asserted.group(2))
        check.say(f"{name}: outputs differ at step {frame} (cycle {frame // 2}), {seconds:.0f} s")
        return "differ"
    if clean and int(clean.group(1)) >= frames and result.returncode == 0:
        check.say(f"{name}: no output differs in {clean.group(1)} steps, {seconds:.0f} s")
        return "equal"
    check.say(f"{name}: undecided after {seconds:.0f} s, see {folder / 'abc.log'}")
    return "undecided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=sorted(CHECKS), required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    setup = CHECKS[args.check]
    check = Check(f"unit-{args.check}")
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    reference = reference_copy(check, setup, work)
    check.say(f"reference is rtl/{setup['module']}.sv at commit {REFERENCE_COMMIT}")

    # Run the mutants first, so the miter is seen to fail before it passes
    caught = 0
    for case in setup["runs"]:
        design = mutant_copy(check, setup, case, work) if "mutant" in case else ROOT / f"rtl/{setup['module']}.sv"
        outcome = search(check, setup, case, design, reference, work)
        if outcome != case["expect"]:
            check.fail(f"{case['name']} gave '{outcome}', expected '{case['expect']}'")
        if outcome == "differ":
            caught += 1

    print(f"PASS {check.target} ({setup['frames'] // 2} cycles, {caught} mutants caught)")


if __name__ == "__main__":
    main()
