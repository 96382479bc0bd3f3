#!/usr/bin/env python3
# =============================================================================
# check_slvt.py : SLVT share of standard cells per level
# =============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+\S")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

ODB_DUMP = """
import sys
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
for inst in design.getBlock().getInsts():
    print(inst.getMaster().getName())
"""


def masters_of_netlist(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                yield match.group(1)


def masters_of_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(ODB_DUMP)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", script.name, path],
                                capture_output=True, text=True, check=True)
    finally:
        os.unlink(script.name)
    for line in result.stdout.splitlines():
        if CELL.match(line + " x"):
            yield line.strip()


def check(path):
    masters = masters_of_odb(path) if path.endswith(".odb") else masters_of_netlist(path)
    flavours = collections.Counter()
    for master in masters:
        if master.startswith(PHYSICAL):
            continue
        flavours[master.rsplit("_", 1)[1]] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"{path}: no standard cells found")
        return False
    share = 100.0 * flavours["SL"] / total
    print(f"{path}: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, "
          f"SLVT {flavours['SL']} ({share:.1f}%, limit {LIMIT_PCT:.0f}%)")
    return share <= LIMIT_PCT


def main():
    parser = argparse.ArgumentParser(description="Fail if SLVT cells exceed 25% of a level's cells.")
    parser.add_argument("designs", nargs="+", help="netlists (.v) or databases (.odb), one per level")
    arguments = parser.parse_args()
    passed = True
    for path in arguments.designs:
        try:
            passed &= check(path)
        except (OSError, subprocess.CalledProcessError) as error:
            print(f"{path}: {error}")
            passed = False
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
