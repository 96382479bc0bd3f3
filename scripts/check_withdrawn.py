#!/usr/bin/env python3
# =============================================================================
# check_withdrawn.py : refuse the withdrawn memory shape anywhere
# =============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

WITHDRAWN = "fakeram_256x128"
PATTERN = re.compile(r"\b" + WITHDRAWN + r"\b")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BAD_CASE = os.path.join(ROOT, "tests", "cases", "withdrawn_bad.v")

# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read().splitlines()


# Master names of every instance and library cell in a database.
ODB_DUMP = """
import sys
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
for lib in design.getDb().getLibs():
    for master in lib.getMasters():
        print("master", master.getName())
for inst in design.getBlock().getInsts():
    print("inst", inst.getName(), inst.getMaster().getName())
"""


def read_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(ODB_DUMP)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", script.name, path],
                                capture_output=True, text=True, check=True)
    finally:
        os.unlink(script.name)
    return [line for line in result.stdout.splitlines() if line.startswith(("master ", "inst "))]


# The run-time macro lists of a level, as flow/lib/setup.tcl builds them. The
# kit's Liberty files are not unpacked for this: exec only creates the file.
FLOW_DUMP = r"""
rename exec real_exec
proc exec {args} {
  set target [lindex $args [expr {[lsearch $args >] + 1}]]
  close [open $target w]
}
cd [lindex $argv 0]
source flow/lib/setup.tcl
foreach path [concat $macro_lefs $macro_libs] {
  puts "macro $path"
}
foreach corner [array names libs] {
  foreach path $libs($corner) {
    puts "liberty $corner $path"
  }
}
"""


def read_flow_lists(level):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(FLOW_DUMP)
        environment = dict(os.environ, LEVEL=level, THREADS="1",
                           BUILD_DIR=os.path.join(scratch, level),
                           LIB_CACHE=os.path.join(scratch, "lib"))
        result = subprocess.run(["tclsh", script, ROOT], capture_output=True, text=True,
                                env=environment)
    if result.returncode != 0:
        raise RuntimeError(f"flow/lib/setup.tcl for {level} failed: {result.stderr.strip()}")
    return result.stdout.splitlines()

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def scan(label, lines):
    hits = [(number, line.strip()) for number, line in enumerate(lines, 1) if PATTERN.search(line)]
    print(f"read {label}: {len(lines)} lines, {len(hits)} naming {WITHDRAWN}")
    for number, line in hits[:10]:
        print(f"  {label}:{number}: {line[:120]}")
    return len(hits)


def inputs(arguments):
    for level in arguments.flow:
        yield f"run-time lists of {level}", read_flow_lists(level)
    for listing in arguments.list:
        paths = read_text(listing)
        yield listing, paths
        for path in paths:
            path = path.strip()
            if path and not path.startswith("#") and os.path.isfile(path) and not path.endswith((".lef", ".lib", ".gz")):
                yield path, read_text(path)
    for path in arguments.files:
        if path.endswith(".odb"):
            yield path, read_odb(path)
        else:
            yield path, read_text(path)


def run(arguments):
    found = 0
    for label, lines in inputs(arguments):
        found += scan(label, lines)
    if found:
        print(f"FAIL: {WITHDRAWN} named {found} times")
        return 1
    print(f"PASS: {WITHDRAWN} named nowhere")
    return 0


def self_test():
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as clean:
        clean.write("module clean (input wire a, output wire y);\n  assign y = a;\nendmodule\n")
    try:
        bad = run(argparse.Namespace(flow=[], list=[], files=[BAD_CASE]))
        good = run(argparse.Namespace(flow=[], list=[], files=[clean.name]))
    finally:
        os.unlink(clean.name)
    if bad == 1 and good == 0:
        print("self-test PASS")
        return 0
    print("self-test FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=f"Fail if {WITHDRAWN} appears in any input.")
    parser.add_argument("files", nargs="*", help="netlists, DEF, LEF, Liberty, odb databases")
    parser.add_argument("--flow", action="append", default=[], metavar="LEVEL",
                        help="check the macro lists that flow/lib/setup.tcl builds for LEVEL")
    parser.add_argument("--list", action="append", default=[], metavar="FILE",
                        help="a list of paths, one a line; the list and the text files it names are read")
    parser.add_argument("--self-test", action="store_true",
                        help=f"must fail on {os.path.relpath(BAD_CASE, ROOT)} and pass on a clean netlist")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not (arguments.files or arguments.flow or arguments.list):
        parser.error("nothing to check")
    try:
        return run(arguments)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
