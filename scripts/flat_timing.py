#!/usr/bin/env python3
# =============================================================================
# flat_timing.py : flat timing at both corners in both modes
# =============================================================================

import argparse
import math
import os
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["ss", "ff"]
MODES = ["func", "shift"]
CHECKS = {"ss": ["setup", "hold"], "ff": ["hold"]}

# Netlist and placement-estimated parasitics of a database that has no
# routing yet. ASAP7 has one set of layer values, so one file serves every
# corner.
ESTIMATE = """\
source flow/lib/setup.tcl
foreach lib [concat $cell_libs(ss) $macro_libs] {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
"""


def estimate(level, database, work, build, threads):
    if not os.path.isfile(database):
        print(f"FAIL flat_timing: cannot run: no database {database}")
        sys.exit(2)
    netlist = os.path.join(work, f"{level}.v")
    spef = os.path.join(work, f"{level}.spef")
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=os.path.join(build, level),
                       LIB_CACHE=os.environ.get("LIB_CACHE", os.path.join(build, "lib")),
                       THREADS=str(threads), DATABASE=database, SPEF=spef, NETLIST=netlist)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ESTIMATE)
    log = os.path.join(work, f"estimate_{level}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads",
                                     str(threads), script.name], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.isfile(spef):
        print(f"FAIL flat_timing: cannot run: no estimate for {database}, see {log}")
        sys.exit(2)
    print(f"flat_timing: {database} written as {netlist} with estimated parasitics {spef}")
    return netlist, spef


# -----------------------------------------------------------------------------
# Verdict on a session log
# -----------------------------------------------------------------------------

# Figure lines are written as "flat_timing: %-20s %9.1f ps", so the name
# stands in a fixed field.
def figures(lines):
    found = {}
    for line in lines:
        if line.startswith("flat_timing: ") and len(line) > 33:
            name = line[13:33].strip()
            value = line[33:].split()
            found.setdefault(name, []).append(value[0] if value else "")
    return found


def expected_figures(corner, mode, clocks):
    names = [f"{kind} {figure}" for kind in CHECKS[corner] for figure in ("WNS", "TNS")]
    names += ["over slew limit", "over cap limit"]
    if clocks == "propagated" and mode == "func":
        names += ["core_clk insertion", "core_clk skew"]
    return names


def judge(lines, returncode, corner, mode, clocks):
    problems = [line for line in lines if line.startswith("FAIL")]
    if returncode != 0:
        errors = [line for line in lines if line.startswith("Error")]
        problems.append(f"sta stopped with code {returncode}" + (f" ({errors[-1]})" if errors else ""))
    if problems:
        return problems
    found = figures(lines)
    for name in expected_figures(corner, mode, clocks):
        values = found.get(name, [])
        if len(values) != 1:
            problems.append(f"{len(values)} '{name}' lines, one expected")
            continue
        try:
            number = float(values[0])
        except ValueError:
            number = math.nan
        if not math.isfinite(number):
            problems.append(f"'{name}' reads '{values[0]}', not a number")
    verdict = f"PASS flat_timing {corner} {mode}:"
    passes = [line for line in lines if line.startswith("PASS")]
    if len(passes) != 1 or not passes[0].startswith(verdict):
        problems.append(f"{len(passes)} PASS lines, one '{verdict}' expected")
    return problems


# Made-up logs with the lines a session prints, one fault each
def self_test():
    good = [
        "flat_timing: 15 cell and 2 macro Liberty files of corner ss",
        "flat_timing: setup paths reported at 310 s",
        "flat_timing: setup WNS                  4.4 ps",
        "flat_timing: setup TNS                  0.0 ps",
        "flat_timing: hold paths reported at 330 s",
        "flat_timing: hold WNS                   1.2 ps",
        "flat_timing: hold TNS                   0.0 ps",
        "flat_timing: over slew limit            0 pins",
        "flat_timing: over cap limit             0 pins",
        "flat_timing: core_clk insertion     520.6 ps  (u_lane3/u_fine_a.u_high/clk)",
        "flat_timing: core_clk skew           89.9 ps  over 280000 flops",
        "PASS flat_timing ss func: setup and hold slack, slew, capacitance, insertion and skew within limits",
    ]

    def without(text):
        return [line for line in good if not line.startswith(text)]

    def replaced(old, new):
        return [line.replace(old, new) for line in good]

    cases = [
        ("good log", good, 0, True),
        ("session failed", good[:-1] + ["FAIL flat_timing ss func: hold WNS -2.8 ps"], 1, False),
        ("failure and pass", good + ["FAIL flat_timing ss func: hold WNS -2.8 ps"], 0, False),
        ("sta stopped", good[:4], 1, False),
        ("nonzero code after pass", good, 1, False),
        ("no hold figure", without("flat_timing: hold WNS"), 0, False),
        ("no setup total", without("flat_timing: setup TNS"), 0, False),
        ("no skew", without("flat_timing: core_clk skew"), 0, False),
        ("no slew count", without("flat_timing: over slew"), 0, False),
        ("figure twice", good + ["flat_timing: hold WNS                   3.0 ps"], 0, False),
        ("figure not a number", replaced("1.2 ps", "nan ps"), 0, False),
        ("pass of another mode", replaced("PASS flat_timing ss func", "PASS flat_timing ss shift"), 0, False),
        ("pass of another corner", replaced("PASS flat_timing ss func", "PASS flat_timing ff func"), 0, False),
        ("no pass", without("PASS"), 0, False),
        ("empty log", [], 0, False),
    ]
    wrong = 0
    for name, lines, returncode, passing in cases:
        problems = judge(lines, returncode, "ss", "func", "propagated")
        if (not problems) != passing:
            wrong += 1
            print(f"  {name}: judged {'failing' if problems else 'passing'}, "
                  f"{'passing' if passing else 'failing'} expected")
    if wrong:
        print(f"FAIL flat_timing self-test: {wrong} of {len(cases)} logs judged wrongly")
        return 1
    print(f"PASS flat_timing self-test: {len(cases)} logs judged as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Flat timing of lanes and top, one corner and mode a session.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--estimate", metavar="STAGE",
                        help="time STAGE.odb of both levels with placement-estimated parasitics")
    parser.add_argument("--clocks", default="propagated", choices=["propagated", "ideal"])
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--mode", action="append", choices=MODES)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of MODE; default constraints/sxi_top.MODE.sdc")
    parser.add_argument("--lane-database", help="with --estimate; default BUILD/sxi_lane/STAGE.odb")
    parser.add_argument("--top-database", help="with --estimate; default BUILD/sxi_top/STAGE.odb")
    parser.add_argument("--work", help="default BUILD/sxi_top/flat_timing")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--self-test", action="store_true", help="judge made-up logs, and run nothing")
    args = parser.parse_args()

    if args.self_test:
        return self_test()

    constraints = {mode: os.path.join(ROOT, "constraints", f"sxi_top.{mode}.sdc") for mode in MODES}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if mode not in MODES or not path:
            parser.error(f"--sdc {item}: MODE=FILE expected, MODE one of {', '.join(MODES)}")
        constraints[mode] = os.path.abspath(path)

    build = os.path.abspath(args.build)
    work = os.path.abspath(args.work or os.path.join(build, "sxi_top", "flat_timing"))
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, BUILD=build, CLOCKS=args.clocks, THREADS=str(args.threads),
                       REPORTS=work)

    if args.estimate:
        lane_database = args.lane_database or os.path.join(build, "sxi_lane", f"{args.estimate}.odb")
        top_database = args.top_database or os.path.join(build, "sxi_top", f"{args.estimate}.odb")
        lane_netlist, lane_spef = estimate("sxi_lane", lane_database, work, build, args.threads)
        top_netlist, top_spef = estimate("sxi_top", top_database, work, build, args.threads)
        environment.update(LANE_NETLIST=lane_netlist, TOP_NETLIST=top_netlist,
                           LANE_SPEF=lane_spef, TOP_SPEF=top_spef)

    # One session per corner and mode
    failed = []
    summary = []
    for mode in args.mode or MODES:
        for corner in args.corner or CORNERS:
            start = time.time()
            log = os.path.join(work, f"{corner}_{mode}.log")
            with open(log, "w") as handle:
                result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(args.threads),
                                         os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                                        cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                        env=dict(environment, CORNER=corner, MODE=mode,
                                                 SDC=constraints[mode]))
            seconds = time.time() - start
            with open(log) as handle:
                lines = [line.rstrip() for line in handle]
            for line in lines:
                if line.startswith(("flat_timing:", "PASS", "FAIL")):
                    print(line)
            problems = judge(lines, result.returncode, corner, mode, args.clocks)
            if problems:
                if not any(line.startswith("FAIL") for line in lines):
                    print(f"FAIL flat_timing {corner} {mode}: {', '.join(problems)}, see {log}")
                failed.append(f"{corner} {mode}")
            print(f"flat_timing: {corner} {mode} took {seconds:.0f} s")

            found = figures(lines)
            slacks = [found.get(f"{kind} WNS", ["-"])[0] if kind in CHECKS[corner] else ""
                      for kind in ("setup", "hold")]
            summary.append((corner, mode, *slacks, f"{seconds:.0f} s", "FAIL" if problems else "PASS"))

    # Summary
    print(f"flat_timing: {'corner':6} {'mode':6} {'setup WNS':>10} {'hold WNS':>10} {'time':>7}  verdict")
    for corner, mode, setup, hold, seconds, verdict in summary:
        print(f"flat_timing: {corner:6} {mode:6} {setup:>10} {hold:>10} {seconds:>7}  {verdict}")
    if failed:
        listed = failed[0] if len(failed) == 1 else f"{', '.join(failed[:-1])} and {failed[-1]}"
        print(f"FAIL flat_timing: {listed} failed")
        return 1
    print("PASS flat_timing: every corner and mode within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
