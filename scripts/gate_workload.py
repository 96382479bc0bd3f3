#!/usr/bin/env python3
# =============================================================================
# gate_workload.py : sustained workload on the gate-level top
# =============================================================================

import argparse
import os
import re
import sys
import time
import tomllib

from cell_models import (ROOT, CannotRun, defined_modules, instances_of, macro_models, run_logged,
                         simulation_copy, verilator_models)

LANES = 8
LIMITS = os.path.join(ROOT, "signoff", "sxi_top.limits.toml")
BENCH = [os.path.join(ROOT, "rtl", "sxi_pkg.sv"), os.path.join(ROOT, "tb", "sxi_tb.sv")]
PERIOD_NS = 1.111

# Bench figure and the specification's goal that bounds it
FIGURES = {
    "first_match_cycles": "bench_first_match_cycles",
    "coords_per_cycle":   "bench_coords_per_cycle",
}


# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

def read_goals(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise CannotRun(f"cannot read {path}: {problem}")
    goals = {}
    for goal in limits.get("goal", []):
        if goal.get("figure") in FIGURES.values():
            bounds = [(key, goal[key]) for key in ("max", "min") if key in goal]
            if len(bounds) != 1:
                raise CannotRun(f"{path}: goal {goal['figure']} needs exactly one of max and min")
            goals[goal["figure"]] = bounds[0]
    missing = sorted(set(FIGURES.values()) - set(goals))
    if missing:
        raise CannotRun(f"{path} sets no goal for {', '.join(missing)}")
    return goals


# -----------------------------------------------------------------------------
# Verdict on a run log
# -----------------------------------------------------------------------------

# Bench lines are those the simulator did not add. Verilator marks its own
# lines with a leading '-' or '%'.
def judge(text, goals):
    problems = []
    figures = {}
    bench_lines = [line.strip() for line in text.splitlines()
                   if line.strip() and not line.startswith(("-", "%"))]

    for line in text.splitlines():
        if line.startswith("%Error") or line.startswith("%Fatal"):
            problems.append(f"simulator: {line.strip()}")
    for line in bench_lines:
        if line.startswith("BENCH FAIL"):
            problems.append(line)
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "nothing"
        problems.append(f"last bench line is '{last}', BENCH PASS expected")

    for name, goal in FIGURES.items():
        values = [fields[2] for fields in (line.split() for line in bench_lines)
                  if len(fields) == 3 and fields[:2] == ["FIGURE", name]]
        if len(values) != 1:
            problems.append(f"{len(values)} FIGURE {name} lines, one expected")
            continue
        try:
            value = float(values[0])
        except ValueError:
            problems.append(f"FIGURE {name} '{values[0]}' is not a number")
            continue
        figures[name] = value
        bound, limit = goals[goal]
        if (bound == "max" and value > limit) or (bound == "min" and value < limit):
            word = "at most" if bound == "max" else "at least"
            problems.append(f"{name} {values[0]} misses the specification's goal {goal}, {word} {limit}")
    return figures, problems


# Made-up logs with the lines the bench prints, one fault each
def self_test(goals):
    good = "\n".join([
        "case tests/cases/workload: 4096 fill beats, 577 jobs, 6291 records, 9 register accesses",
        "FIGURE first_match_cycles 10",
        "lane 0: 9600 and 9600 coordinates retired in 1190 cycles",
        "FIGURE coords_per_cycle 8.064",
        "9435 cycles, 577 jobs, 6291 records, 9 register accesses",
        "BENCH PASS",
        "- tb/sxi_tb.sv:446: Verilog $finish",
        "- Verilator: $finish at 10us; walltime 1.132 s; speed 9.267 us/s",
    ])
    cases = [
        ("good log", good, True),
        ("slow first match", good.replace("first_match_cycles 10", "first_match_cycles 11"), False),
        ("low throughput", good.replace("coords_per_cycle 8.064", "coords_per_cycle 7.998"), False),
        ("missing figure", good.replace("FIGURE first_match_cycles 10\n", ""), False),
        ("repeated figure", good.replace("FIGURE coords_per_cycle 8.064",
                                         "FIGURE coords_per_cycle 8.064\nFIGURE coords_per_cycle 9.000"), False),
        ("figure not a number", good.replace("coords_per_cycle 8.064", "coords_per_cycle nan8"), False),
        ("bench failure", good.replace("BENCH PASS", "BENCH FAIL 1 errors"), False),
        ("failure before pass", good.replace("9435 cycles", "BENCH FAIL cycle 12: lost record\n9435 cycles"),
         False),
        ("crash before the end", good[:good.index("9435 cycles")], False),
        ("simulator error", good + "\n%Error: tb/sxi_tb.sv:300: assertion failed", False),
        ("empty log", "", False),
    ]
    wrong = 0
    for name, text, passes in cases:
        _, problems = judge(text, goals)
        if (not problems) != passes:
            wrong += 1
            print(f"  {name}: judged {'failing' if problems else 'passing'}, "
                  f"{'passing' if passes else 'failing'} expected")
    if wrong:
        print(f"FAIL gate_workload self-test: {wrong} of {len(cases)} logs judged wrongly")
        return 1
    print(f"PASS gate_workload self-test: {len(cases)} logs judged as expected")
    return 0


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The top must hold the lane as eight instances of a module that only the
# lane netlist defines, and every cell must have a model.
def check_netlists(top_text, lane_text, models):
    top_cells, _ = instances_of(top_text, "sxi_top")
    lane_cells, _ = instances_of(lane_text, "sxi_lane")
    if re.search(r"^module sxi_lane\b", top_text, re.M):
        raise CannotRun("the top netlist defines sxi_lane itself")
    lanes = sorted(name for name, cell in top_cells.items() if cell == "sxi_lane")
    if len(lanes) != LANES:
        raise CannotRun(f"the top netlist has {len(lanes)} instances of sxi_lane, {LANES} expected")

    known = defined_modules(models + macro_models()) | {"sxi_lane"}
    used = set(top_cells.values()) | set(lane_cells.values())
    missing = sorted(used - known)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing[:8])}"
                        + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    return len(top_cells) - LANES, len(lane_cells), lanes


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def usage(path):
    figures = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.strip().partition(": ")
                figures[key] = value
    wall = figures.get("Elapsed (wall clock) time (h:mm:ss or m:ss)", "?")
    memory = figures.get("Maximum resident set size (kbytes)")
    if not memory:
        memory = "? MB"
    elif int(memory) < 1048576:
        memory = f"{int(memory) / 1024:.0f} MB"
    else:
        memory = f"{int(memory) / 1048576:.1f} GB"
    return f"{wall} wall, {memory} peak"


def timed(command, usage_file):
    return ["/usr/bin/time", "-v", "-o", usage_file] + command


def main():
    parser = argparse.ArgumentParser(description="Workload run of the top testbench on the gate-level netlist.")
    parser.add_argument("--top-netlist", default="build/sxi_top/final.v")
    parser.add_argument("--lane-netlist", default="build/sxi_lane/final.v")
    parser.add_argument("--work", default="build/sxi_top/gate_workload")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 3)))
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    parser.add_argument("--build-timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--run-timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--log", help="judge this run log, and run nothing")
    parser.add_argument("--self-test", action="store_true", help="judge made-up logs, and run nothing")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    goals = read_goals(LIMITS)
    if args.self_test:
        return self_test(goals)

    start = time.time()
    run_problems = []
    work = os.path.abspath(args.work)
    run_log = os.path.join(work, "run.log")
    if args.log:
        run_log = args.log
    else:
        os.makedirs(work, exist_ok=True)

        # Netlists
        models = verilator_models(args.flow_home)
        top_copy = os.path.join(work, "sxi_top_rvt.v")
        lane_copy = os.path.join(work, "sxi_lane_rvt.v")
        top_text = simulation_copy(args.top_netlist, top_copy)
        lane_text = simulation_copy(args.lane_netlist, lane_copy)
        top_count, lane_count, lanes = check_netlists(top_text, lane_text, models)
        print(f"gate_workload: top {args.top_netlist}, {top_count} cells")
        print(f"gate_workload: lane {args.lane_netlist}, {lane_count} cells in each of {', '.join(lanes)}")
        print(f"gate_workload: {top_count + LANES * lane_count} cells in all")

        # Build
        # The kit's timing blocks and port widths warn by the thousand, and
        # the netlist's own clock gates make UNOPTFLAT loops that settle.
        binary = os.path.join(work, "obj", "sxi_gate")
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                   "--top-module", "sxi_tb", "-j", str(args.threads),
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "--output-split", "20000", "--output-split-cfuncs", "1000",
                   "-Mdir", "obj", "-o", "sxi_gate"] + BENCH + macro_models() + models + [top_copy, lane_copy]
        with open(os.path.join(work, "compile.cmd"), "w") as handle:
            handle.write(" ".join(command) + "\n")
        run_logged(timed(command, os.path.join(work, "compile.time")), os.path.join(work, "compile.log"),
                   work, timeout=args.build_timeout, name="verilator")
        print(f"gate_workload: built in {usage(os.path.join(work, 'compile.time'))}")

        # Run from the project root, where the bench finds its case files.
        # Flops, memories and the bench's uninitialised variables start at
        # random, so that nothing before reset decides the result.
        command = [binary, f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
                   "+test=workload", f"+period_ns={PERIOD_NS}"]
        with open(os.path.join(work, "run.cmd"), "w") as handle:
            handle.write(f"cd {ROOT} && " + " ".join(command) + "\n")
        try:
            run_logged(timed(command, os.path.join(work, "run.time")), run_log, ROOT,
                       timeout=args.run_timeout, name="simulation")
        except CannotRun as problem:
            run_problems.append(str(problem))
        print(f"gate_workload: ran in {usage(os.path.join(work, 'run.time'))}")

    # Verdict
    if not os.path.isfile(run_log):
        raise CannotRun(f"no run log {run_log}")
    with open(run_log, errors="replace") as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("FIGURE ") or line.startswith("BENCH ") or line.startswith("lane "):
            print(f"  {line}")
    figures, problems = judge(text, goals)
    problems = run_problems + problems
    elapsed = time.time() - start
    if problems:
        for problem in problems:
            print(f"  {problem}")
        counted = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"FAIL gate_workload: {counted} in {run_log} ({elapsed:.0f} s)")
        return 1
    shown = ", ".join(f"{name} {value:g}" for name, value in figures.items())
    print(f"PASS gate_workload: BENCH PASS on the gate-level top, {shown} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"FAIL gate_workload: cannot run: {problem}")
        sys.exit(2)
