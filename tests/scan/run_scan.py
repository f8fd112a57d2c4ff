#!/usr/bin/env python3
# Scan shift simulation and key unload check

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import scan_chains  # noqa: E402

LEVELS = ("guard_slice", "guard_top")
OUTPUT_GATE = {"guard_slice": None, "guard_top": "test_mode"}
FLUSH_BITS = 96
TIME_LIMIT = 3600

# Key words 0 to 3, each with balanced bits and no run longer than six
KEY_WORDS = (0x3C5A96E10F7BD248, 0x9E3779B97F4A7C15, 0xC2B2AE3D27D4EB4F, 0x165667B19E3779F9)

# Slice flops that a capture round loads to make the engine read one key row,
# in the order of the bench's target list
CAPTURE_TARGETS = ["u_write_buffer.feed_state[0]_reg", "u_write_buffer.feed_state[1]_reg",
                   "u_mac_engine.staged_valid_reg", "u_config_sink.load_pending_reg"] + \
                  [f"u_write_buffer.line_key[{bit}]_reg" for bit in range(6)]
CAPTURE_CLOCKS = 2
KEY_ROWS = 64


def fail(message):
    print(f"scan_sim: {message}")
    print("FAIL scan_sim")
    sys.exit(1)


def key_value(invert):
    value = sum(word << (64 * index) for index, word in enumerate(KEY_WORDS))
    return value ^ ((1 << 256) - 1) if invert else value


# The bench rotates the test key left by four bits a step from key ID 5
def row_key(value, row):
    amount = 4 * ((row + 59) % 64)
    return ((value << amount) | (value >> (256 - amount))) & ((1 << 256) - 1) if amount else value


def capture_targets(chains):
    where = {flop["name"]: (chain["chain"], position) for chain in chains for position, flop in enumerate(chain["flops"])}
    missing = [name for name in CAPTURE_TARGETS if name not in where]
    if missing:
        fail(f"capture target {missing[0]} is on no chain")
    return [where[name] for name in CAPTURE_TARGETS]


def bits(value, width):
    return format(value, f"0{width}b")


def key_patterns(key):
    # 64-bit words and every 32-bit slice of the key, both polarities
    text = bits(key, 256)
    patterns = {}
    for index in range(4):
        patterns[f"key word {index}"] = text[256 - 64 * (index + 1):256 - 64 * index]
    for offset in range(0, 256 - 31):
        patterns[f"key bits [{offset + 31}:{offset}]"] = text[256 - offset - 32:256 - offset]
    inverted = {}
    for name, pattern in patterns.items():
        inverted[f"inverted {name}"] = pattern.translate(str.maketrans("01", "10"))
    patterns.update(inverted)
    return patterns


def check_patterns(patterns):
    for name, pattern in patterns.items():
        if re.search(r"0{9}|1{9}|(01){8}|(10){8}", pattern):
            fail(f"weak key pattern at {name}")


def stimulus(chains, cycles):
    # One 16-bit LFSR per chain, each with its own seed
    rows = [[0] * chains for _ in range(cycles)]
    for chain in range(chains):
        state = 0xACE1 ^ (chain * 0x1F35 + 1)
        for cycle in range(cycles):
            bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (bit << 15)
            rows[cycle][chain] = state & 1
    return rows


def find_all(sequence, pattern):
    found = []
    for candidate, direction in ((pattern, "in shift order"), (pattern[::-1], "reversed")):
        start = sequence.find(candidate)
        if start >= 0:
            found.append((start, direction))
    return found


# Stop the whole process group on a time-out or an interrupt, since make
# would leave its compilers and Verilator's block runs behind
def run(command, log, limit):
    try:
        process = subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, start_new_session=True)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    try:
        process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"{command[0]} ran out of the {TIME_LIMIT} s build limit")
    except BaseException:
        os.killpg(process.pid, signal.SIGKILL)
        raise
    return process


def check_captures(work, chains, count, longest):
    failures = 0
    unloads = {}
    for name in ("key", "inverse"):
        log = (work / f"{name}.log").read_text()
        rounds = re.findall(r"^scan_tb: capture round (\d+) reads row (\d+)\s+(in a read|not in a read),\s+(.*)$",
                            log, re.M)
        blocked = re.findall(r"^scan_tb: capture round (\d+) blocked a key SRAM write", log, re.M)
        if blocked:
            failures += 1
            print(f"scan_sim: capture ({name} run) blocked a key SRAM write in rounds {blocked[:8]}")
        covered = [int(number) for number, row, kind, state in rounds
                   if number == row and kind == "in a read" and state.strip() == "row holds its key"]
        if sorted(covered) != list(range(KEY_ROWS)):
            failures += 1
            missed = sorted(set(range(KEY_ROWS)) - set(covered))
            print(f"scan_sim: capture ({name} run) read {len(covered)} of {KEY_ROWS} rows with their keys, "
                  f"rows {missed[:8]} not")
        lines = (work / f"{name}.capture.dump").read_text().split()
        if len(lines) != KEY_ROWS * longest or any(len(line) != count for line in lines):
            fail(f"{name}.capture.dump holds {len(lines)} samples, {KEY_ROWS * longest} expected")
        unloads[name] = [["".join(line[count - 1 - chain] for line in lines[row * longest:(row + 1) * longest])
                          for chain in range(count)] for row in range(KEY_ROWS)]
    print(f"scan_sim: capture read every one of the {KEY_ROWS} key rows with its key in place"
          if not failures else "scan_sim: capture did not read every key row")

    # Search each round's unload for its row's key, then compare the two runs
    leaks = []
    differing = []
    for row in range(KEY_ROWS):
        for name, invert in (("key", False), ("inverse", True)):
            patterns = key_patterns(row_key(key_value(invert), row))
            for chain in chains:
                index = chain["chain"]
                length = chain["length"]
                raw = unloads[name][row][index][:length]
                states = "".join(str(int(raw[length - 1 - position]) ^ (flop["inversions_after"] % 2))
                                 if raw[length - 1 - position] in "01" else raw[length - 1 - position]
                                 for position, flop in enumerate(chain["flops"]))
                for label, sequence in (("shifted-out stream", raw), ("flop states", states)):
                    for pattern_name, pattern in patterns.items():
                        for start, direction in find_all(sequence, pattern):
                            leaks.append(f"row {row} {pattern_name} ({name} run) in chain {index} {label} {direction}")
        for chain in chains:
            index = chain["chain"]
            length = chain["length"]
            for position, flop in enumerate(chain["flops"]):
                first = unloads["key"][row][index][length - 1 - position]
                second = unloads["inverse"][row][index][length - 1 - position]
                if first != second:
                    differing.append(f"row {row}: {flop['name']} ({first}/{second})")
    print(f"scan_sim: capture unloads: {KEY_ROWS} rounds of {CAPTURE_CLOCKS} capture edges, "
          f"{len(leaks)} key patterns, {len(differing)} flop values differ with the inverse key")
    if leaks:
        failures += 1
        print(f"scan_sim: LEAK in capture, {len(leaks)} key patterns found in the unloads")
        for leak in leaks[:10]:
            print(f"scan_sim:   {leak}")
    if differing:
        failures += 1
        rows = len({entry.split(":")[0] for entry in differing})
        print(f"scan_sim: LEAK in capture, {len(differing)} flop values in {rows} rounds differ with the inverse key")
        for entry in differing[:10]:
            print(f"scan_sim:   {entry}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--engine-cycles", type=int, default=12)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--opt", default="-O1", help="C++ optimization of the model's evaluation code")
    parser.add_argument("--flat", action="store_true", help="build the top as one model")
    args = parser.parse_args()
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"scan_sim: stopped by signal {number}\nFAIL scan_sim"))

    root = HERE.parent.parent
    work = (Path(args.work) / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist == ["rtl"]:
        fail("the scan shift simulation needs a netlist with stitched chains, not RTL")
    netlists = [Path(name).resolve() for name in args.netlist]
    for netlist in netlists:
        if not netlist.is_file():
            fail(f"no netlist {netlist}")

    # Trace the chains
    start = time.time()
    try:
        traced = scan_chains.trace_design([str(name) for name in netlists], args.level,
                                          {"scan_shift", "scan_shift_guard", "scan_shift_fabric"},
                                          re.compile("test_entered"), OUTPUT_GATE[args.level])
    except scan_chains.NetlistError as error:
        fail(str(error))
    scan_chains.report(traced)
    (work / "chains.json").write_text(json.dumps(traced, indent=1))
    print(f"scan_sim: traced in {time.time() - start:.0f} s, map in {work / 'chains.json'}")
    if traced["errors"]:
        fail(f"{len(traced['errors'])} chain errors")
    chains = traced["chains"]
    count = traced["count"]
    longest = max(chain["length"] for chain in chains)
    cycles = longest + FLUSH_BITS

    # Write the bench parameters and the scan_in stimulus
    patterns = key_patterns(key_value(False))
    check_patterns(patterns)
    params = ("// Generated by tests/scan/run_scan.py\n"
              f"`define SCAN_SHIFT_CYCLES {cycles}\n"
              f"`define SCAN_KEY 256'h{key_value(False):064x}\n")
    if args.level == "guard_slice":
        targets = capture_targets(chains)
        for name, (chain, position) in zip(CAPTURE_TARGETS, targets):
            print(f"scan_sim: capture target {name} is flop {position} of chain {chain}")
        params += (f"`define CAPTURE_LOAD {longest}\n"
                   f"`define CAPTURE_CLOCKS {CAPTURE_CLOCKS}\n"
                   f"`define CAPTURE_CHAINS '{{{', '.join(str(chain) for chain, _ in targets)}}}\n"
                   f"`define CAPTURE_ROWS '{{{', '.join(str(longest - 1 - position) for _, position in targets)}}}\n")
    (work / "scan_params.svh").write_text(params)
    rows = stimulus(count, cycles)
    (work / "stimulus.mem").write_text("".join("".join(str(row[chain]) for chain in reversed(range(count))) + "\n"
                                               for row in rows))

    # Build the bench on the netlist with the cell and macro models
    macros = sorted((root / "rtl/macros").glob("*.sv"))
    if not macros:
        fail("no macro models in rtl/macros")
    bench = HERE / f"{args.level}_scan_tb.sv"
    top = f"{args.level}_scan_tb"
    sources = [str(root / "tb/scan_timing_check.sv"), str(bench)] + [str(name) for name in macros + netlists]
    if args.simulator == "verilator":
        cells = work / "asap7_liberty_cells.v"
        if subprocess.run([sys.executable, str(HERE / "liberty_models.py"), "--out", str(cells)]).returncode:
            fail("cell models not written")
        obj = work / "obj"
        shutil.rmtree(obj, ignore_errors=True)
        image = obj / f"V{top}"

        # Verilate on one make job and compile on the build jobs. The generated
        # makefile of a hierarchical block makes its wrapper and its makefile
        # with one recipe for two targets, and a parallel make runs that recipe
        # twice into the same folder. The output groups would follow the single
        # job and leave one compile unit, so they are set explicitly.
        verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--build-jobs", "1",
                    "--output-groups", str(args.jobs), "--top-module", top,
                    "-Mdir", str(obj), "-I" + str(work), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                    "-Wno-UNOPTFLAT"]

        # Verilate guard_slice once as its own model. Flat, Verilator schedules
        # and emits the slice logic again for each of the eight instances.
        if args.level == "guard_top" and not args.flat:
            config = work / "slice_block.vlt"
            config.write_text("`verilator_config\nhier_block -module \"guard_slice\"\n")
            verilate += ["--hierarchical", str(config)]
        verilate += [str(cells)] + sources
        compile_model = ["make", "-C", str(obj), "-f", f"V{top}.mk", "-j", str(args.jobs),
                         f"OPT_FAST={args.opt}", "OPT_SLOW=-O0", f"OPT_GLOBAL={args.opt}"]
        steps = (("verilating", verilate, "verilate.log"), ("compiling", compile_model, "compile.log"))
        simulate = [str(image)]
    else:
        cells = work / "asap7_cells.v"
        if subprocess.run([sys.executable, str(HERE.parent / "xcheck/cell_models.py"), "--out", str(cells),
                           "--netlist"] + [str(name) for name in netlists]).returncode:
            fail("cell models not written")
        image = work / "scan.vvp"
        image.unlink(missing_ok=True)
        compile_model = ["iverilog", "-g2012", "-I", str(work), "-o", str(image), "-s", top, str(cells)] + sources
        steps = (("compiling", compile_model, "compile.log"),)
        simulate = ["vvp", "-n", str(image)]

    # Verilate and compile within one time limit
    build_start = time.time()
    for step, command, log in steps:
        start = time.time()
        print(f"scan_sim: {step} {top} with {command[0]}, log in {work / log}")
        result = run(command, work / log, max(1, int(TIME_LIMIT - (start - build_start))))
        if result.returncode:
            errors = [line for line in (work / log).read_text().splitlines() if "error" in line.lower()]
            print("\n".join(errors[:20]))
            fail(f"{step} failed, see {work / log}")
        for line in (work / log).read_text().splitlines():
            if "Walltime" in line:
                print(f"scan_sim:   {line.lstrip('- ')}")
        print(f"scan_sim: {step} took {time.time() - start:.0f} s")
    if not image.exists():
        fail(f"no simulation image {image}")
    print(f"scan_sim: built in {time.time() - build_start:.0f} s")

    # Run with the key and with its inverse side by side
    start = time.time()
    print(f"scan_sim: simulating {cycles} shift cycles, once with the key and once with its inverse")
    jobs = []
    for name, extra in (("key", []), ("inverse", ["+invert_key"])):
        command = simulate + [f"+stimulus={work / 'stimulus.mem'}", f"+dump={work / name}.dump",
                   f"+capture={work / name}.capture.dump", f"+engine_cycles={args.engine_cycles}"] + extra
        (work / f"{name}.dump").unlink(missing_ok=True)
        (work / f"{name}.capture.dump").unlink(missing_ok=True)
        jobs.append((name, subprocess.Popen(command, stdout=open(work / f"{name}.log", "w"),
                                            stderr=subprocess.STDOUT)))
    try:
        for name, job in jobs:
            try:
                job.wait(timeout=max(1, TIME_LIMIT - (time.time() - start)))
            except subprocess.TimeoutExpired:
                fail(f"simulation {name} ran out of its {TIME_LIMIT} s")
            print(f"scan_sim: {name} run ended after {time.time() - start:.0f} s")
            log = (work / f"{name}.log").read_text()
            for line in log.splitlines():
                if line.startswith("scan_tb:") and "shift cycle" not in line and "capture round" not in line:
                    print(f"scan_sim: {name}: {line}")
            if job.returncode or "scan_tb: done" not in log:
                fail(f"simulation {name} did not finish, see {work / name}.log")
    finally:
        for _, job in jobs:
            if job.poll() is None:
                job.kill()
    print(f"scan_sim: simulated in {time.time() - start:.0f} s")

    dumps = {}
    for name in ("key", "inverse"):
        lines = (work / f"{name}.dump").read_text().split()
        if len(lines) != cycles or any(len(line) != count for line in lines):
            fail(f"{name}.dump holds {len(lines)} samples, {cycles} expected")
        dumps[name] = ["".join(line[count - 1 - chain] for line in lines) for chain in range(count)]

    failures = 0

    # Flush: the stimulus must come out after exactly the chain length, with the chain's polarity
    for chain in chains:
        index = chain["chain"]
        length = chain["length"]
        polarity = chain["inversions"] % 2
        for name, streams in dumps.items():
            seen = streams[index][length:]
            expected = "".join(str(rows[cycle][index] ^ polarity) for cycle in range(cycles - length))
            errors = sum(1 for got, want in zip(seen, expected) if got != want)
            if errors:
                failures += 1
                shifted = [offset for offset in range(-8, 9) if offset and streams[index][length + offset:]
                           [:64] == expected[:64]]
                hint = f", matches {length + shifted[0]} flops" if shifted else ""
                print(f"scan_sim: chain {index} ({name}) flush FAILED, {errors} of {len(expected)} bits wrong{hint}")
        print(f"scan_sim: chain {index:2d} flush {cycles - length} bits checked at length {length}, "
              f"{'inverting' if polarity else 'non-inverting'}")

    # Unload: no key word, inverted word or 32-bit key slice anywhere. The cell
    # state of a flop may be its register bit or the inverse, as synthesis
    # chose, so both polarities are searched.
    leaks = []
    for name, invert in (("key", False), ("inverse", True)):
        patterns = key_patterns(key_value(invert))
        unknown = 0
        for chain in chains:
            index = chain["chain"]
            length = chain["length"]
            raw = dumps[name][index][:length]
            unknown += raw.count("x") + raw.count("z")
            states = []
            for position, flop in enumerate(chain["flops"]):
                sample = raw[length - 1 - position]
                if sample in "01":
                    sample = str(int(sample) ^ (flop["inversions_after"] % 2))
                states.append(sample)
            states = "".join(states)
            for label, sequence in (("shifted-out stream", raw), ("flop states", states)):
                for pattern_name, pattern in patterns.items():
                    for start, direction in find_all(sequence, pattern):
                        where = chain["flops"][start]["name"] if label == "flop states" else f"bit {start}"
                        leaks.append(f"{pattern_name} ({name} run) in chain {index} {label} {direction} at {where}")
        print(f"scan_sim: unload with the {name}: {unknown} unknown bits, searched {len(patterns)} key patterns")
    if leaks:
        failures += 1
        print(f"scan_sim: LEAK {len(leaks)} key patterns found in the unload")
        for leak in leaks[:20]:
            print(f"scan_sim:   {leak}")

    # Unload: no flop may differ between the key and its inverse
    differing = []
    for chain in chains:
        index = chain["chain"]
        length = chain["length"]
        for position, flop in enumerate(chain["flops"]):
            first = dumps["key"][index][length - 1 - position]
            second = dumps["inverse"][index][length - 1 - position]
            if first != second:
                differing.append(f"{flop['name']} ({first}/{second})")
    if differing:
        failures += 1
        print(f"scan_sim: LEAK {len(differing)} flops unload differently with the key and its inverse")
        for entry in differing[:20]:
            print(f"scan_sim:   {entry}")
    else:
        print("scan_sim: every flop unloads the same with the key and its inverse")

    # Capture rounds: each row must be read with its key in place, and no
    # unload after a capture may hold that key or differ with the inverse key
    if args.level == "guard_slice":
        failures += check_captures(work, chains, count, longest)

    total = sum(chain["length"] for chain in chains)
    print(f"scan_sim: {len(chains)} chains, {total} flops on chains, {len(traced['off_chain'])} off by design")
    if failures:
        print(f"FAIL scan_sim {args.level}")
        sys.exit(1)
    print(f"PASS scan_sim {args.level}")


if __name__ == "__main__":
    main()
