#!/usr/bin/env python3
# =============================================================================
# flat_timing.py : flat timing at the slow and fast corners
# =============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["ss", "ff"]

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


def main():
    parser = argparse.ArgumentParser(description="Flat timing of lanes and top, one corner a session.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--estimate", metavar="STAGE",
                        help="time STAGE.odb of both levels with placement-estimated parasitics")
    parser.add_argument("--clocks", default="propagated", choices=["propagated", "ideal"])
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--lane-database", help="with --estimate; default BUILD/sxi_lane/STAGE.odb")
    parser.add_argument("--top-database", help="with --estimate; default BUILD/sxi_top/STAGE.odb")
    parser.add_argument("--work", help="default BUILD/sxi_top/flat_timing")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    args = parser.parse_args()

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

    failed = []
    for corner in args.corner or CORNERS:
        start = time.time()
        log = os.path.join(work, f"{corner}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(args.threads),
                                     os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                                    cwd=ROOT, env=dict(environment, CORNER=corner),
                                    stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            lines = [line.rstrip() for line in handle]
        for line in lines:
            if line.startswith(("flat_timing:", "PASS", "FAIL")):
                print(line)
        if result.returncode != 0 or not any(line.startswith("PASS") for line in lines):
            if not any(line.startswith("FAIL") for line in lines):
                print(f"FAIL flat_timing {corner}: sta stopped, see {log}")
            failed.append(corner)
        print(f"flat_timing: corner {corner} took {time.time() - start:.0f} s")

    if failed:
        print(f"FAIL flat_timing: {' and '.join(failed)} missed")
        return 1
    print("PASS flat_timing: every corner within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
