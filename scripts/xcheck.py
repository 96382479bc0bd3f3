#!/usr/bin/env python3
# =============================================================================
# xcheck.py : control outputs known after reset, four-state
# =============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

from scan_sim import CannotRun, kit_models, simulation_copy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = {"sxi_lane": "xcheck_lane", "sxi_top": "xcheck_top"}


def run_logged(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def rtl_files(level, replacements):
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    for original, copy in replacements.items():
        matches = [index for index, name in enumerate(files)
                   if os.path.abspath(name) == os.path.abspath(os.path.join(ROOT, original))]
        if not matches:
            raise CannotRun(f"{original} is not an RTL file of {level}")
        files[matches[0]] = os.path.abspath(copy)
    for name in files:
        if not os.path.isfile(name):
            raise CannotRun(f"no file {name}")
    return files


# The places a failed compile names, each with its source line.
def parse_errors(log):
    places = []
    with open(log) as handle:
        for line in handle:
            match = re.match(r"(\S+?):(\d+): (syntax error|error:)", line)
            if match and (match[1], int(match[2])) not in places:
                places.append((match[1], int(match[2])))
    found = []
    for name, number in places:
        text = ""
        if os.path.isfile(name):
            with open(name) as source:
                lines = source.read().splitlines()
            if number <= len(lines):
                text = lines[number - 1].strip()
        found.append((name, number, text))
    return found


# Flat Verilog of the RTL by the slang frontend. Only expression rewrites that
# keep X bits are allowed, so that no optimisation makes an unknown known.
FLATTEN = """\
read_verilog -lib -sv <<EOT
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOT
read_verilog -lib -sv {macros}
read_slang --no-implicit-memories --top {top} {files}
hierarchy -check -top {top}
proc
flatten
opt_expr -keepdc
opt_clean
write_verilog -noattr {netlist}
"""


def flatten(level, files, macros, work):
    netlist = os.path.join(work, f"{level}_flat.v")
    script = os.path.join(work, "flatten.ys")
    with open(script, "w") as handle:
        handle.write(FLATTEN.format(top=level, files=" ".join(files), macros=" ".join(macros),
                                    netlist=netlist))
    log = os.path.join(work, "flatten.log")
    if not run_logged(["yosys", "-q", "-l", log, "-s", script], os.devnull, work):
        raise CannotRun(f"yosys could not flatten {level}, see {log}")
    return netlist


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL or a netlist.")
    parser.add_argument("--level", required=True, choices=sorted(TESTBENCH))
    parser.add_argument("--netlist", help="a gate netlist of the level instead of the RTL")
    parser.add_argument("--lane-netlist", help="with --netlist at the top: the lane's gate netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--flatten", action="store_true",
                        help="go through the flattened netlist even when Icarus reads the RTL")
    parser.add_argument("--work", help="default build/LEVEL/xcheck")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work or os.path.join("build", args.level, "xcheck"))
    os.makedirs(work, exist_ok=True)
    testbench = os.path.join(ROOT, "scripts", f"{TESTBENCH[args.level]}.sv")
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))

    compile_log = os.path.join(work, "compile.log")

    if args.netlist:
        if args.level == "sxi_top" and not args.lane_netlist:
            raise CannotRun("a top netlist needs --lane-netlist for its lane instances")
        cells = kit_models(args.flow_home, ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"])
        design = []
        for tag, netlist in (("", args.netlist), ("lane_", args.lane_netlist)):
            if netlist:
                copy = os.path.join(work, f"{tag}netlist_rvt.v")
                simulation_copy(netlist, copy)
                design.append(copy)
                print(f"xcheck: netlist {netlist}")
        source = "gate netlist"
        command = ["iverilog", "-g2012", "-s", TESTBENCH[args.level], "-o", "xcheck.vvp",
                   testbench] + design + macros + cells
        if not run_logged(command, compile_log, work):
            raise CannotRun(f"iverilog could not read the netlist, see {compile_log}")
    else:
        replacements = dict(item.split("=", 1) for item in args.replace)
        files = rtl_files(args.level, replacements)
        print(f"xcheck: RTL of {args.level}, {len(files)} files from designs/{args.level}.json")
        for original, copy in replacements.items():
            print(f"xcheck: {copy} in place of {original}")

        # The clock gate's model is a UDP latch, whose table sits in the INVBUF file
        cells = kit_models(args.flow_home, ["INVBUF", "SEQ"])
        source = "RTL"
        command = ["iverilog", "-g2012", "-s", TESTBENCH[args.level], "-o", "xcheck.vvp",
                   testbench] + files + macros + cells
        if args.flatten or not run_logged(command, compile_log, work):
            if not args.flatten:
                print("xcheck: Icarus cannot read the RTL:")
                for name, line, text in parse_errors(compile_log):
                    if name.startswith(ROOT + os.sep):
                        name = os.path.relpath(name, ROOT)
                    print(f"  {name}:{line}: {text}")
            netlist = flatten(args.level, files, macros, work)
            print(f"xcheck: flattened by yosys read_slang into {netlist}")
            source = "flattened RTL"
            command = ["iverilog", "-g2012", "-s", TESTBENCH[args.level], "-o", "xcheck.vvp",
                       testbench, netlist] + macros + cells
            if not run_logged(command, compile_log, work):
                raise CannotRun(f"iverilog could not read the flattened RTL, see {compile_log}")

    run_log = os.path.join(work, "run.log")
    if not run_logged(["vvp", "-n", "xcheck.vvp"], run_log, work):
        raise CannotRun(f"the simulation stopped, see {run_log}")
    with open(run_log) as handle:
        report = [line.rstrip() for line in handle if line.startswith("xcheck:")]
    for line in report:
        print(line)

    summary = [line for line in report if "unknown samples" in line]
    elapsed = time.time() - start
    if not summary:
        raise CannotRun(f"no summary in {run_log}")
    if not summary[0].startswith("xcheck: 0 unknown"):
        print(f"FAIL xcheck {args.level} ({source}): a control output is X after reset ({elapsed:.0f} s)")
        return 1
    print(f"PASS xcheck {args.level} ({source}): every control output known after reset ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"FAIL xcheck: cannot run: {problem}")
        sys.exit(2)
