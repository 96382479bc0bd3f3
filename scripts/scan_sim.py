#!/usr/bin/env python3
# =============================================================================
# scan_sim.py : shift a pattern through every scan chain
# =============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

from cell_models import (ROOT, CannotRun, instances_of, kit_models, macro_models, run_logged,
                         simulation_copy, verilator_models)

LANE_CHAINS = 2
TOP_CHAINS = 20
LANES = 8
TAIL_CYCLES = 64
SNAPSHOTS = 16
HALF_PERIOD_NS = 5


class Chain:
    def __init__(self, bit, clock, length, flops):
        self.bit = bit
        self.clock = clock
        self.length = length
        self.flops = flops


# -----------------------------------------------------------------------------
# Chain lists
# -----------------------------------------------------------------------------

def read_chain_list(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain list {path}")
    chains = {}
    through = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6:
                current = Chain(int(fields[1]), fields[2], int(fields[5]), [])
                chains[current.bit] = current
            elif fields[0] == "through" and len(fields) in (2, 3):
                through.append((" ".join(fields[1:-1]), fields[-1]))
            elif line[0].isspace() and current is not None and len(fields) == 1:
                current.flops.append(fields[0])
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    for chain in chains.values():
        if len(chain.flops) != chain.length:
            raise CannotRun(f"{path}: chain {chain.bit} gives length {chain.length} "
                            f"but lists {len(chain.flops)} flops")
    return chains, through


# The top lists its own chains and, for every lane pin, the top port behind
# it. Lane L's chain k must run from scan_in[2L+k] to scan_out[2L+k].
def lane_chains_at_top(through, lane_chains):
    ports = {}
    for port, pin in through:
        match = re.fullmatch(r"u_lane(\d+)/scan_(in|out)\[(\d+)\]", pin)
        if not match:
            raise CannotRun(f"unexpected pass-through pin {pin}")
        lane, direction, index = int(match[1]), match[2], int(match[3])
        ports[(lane, direction, index)] = port

    chains = {}
    for lane in range(LANES):
        for index in range(LANE_CHAINS):
            bit = 2 * lane + index
            for direction in ("in", "out"):
                expected = f"scan_{direction}[{bit}]"
                found = ports.get((lane, direction, index))
                if found != expected:
                    raise CannotRun(f"u_lane{lane}/scan_{direction}[{index}] is reached from "
                                    f"'{found or 'nothing'}', {expected} expected")
            inner = lane_chains[index]
            flops = [f"u_lane{lane}/{name}" for name in inner.flops]
            chains[bit] = Chain(bit, inner.clock, inner.length, flops)
    return chains


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def write_netlist(database, netlist, log):
    if not os.path.isfile(database):
        raise CannotRun(f"no database {database}")
    environment = dict(os.environ, DATABASE=database, NETLIST=netlist)
    command = ["openroad", "-no_init", "-no_splash", "-exit",
               os.path.join(ROOT, "scripts", "scan_netlist.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CannotRun(f"openroad could not write {netlist}, see {log}")


def ports_of(body):
    return {name: direction for direction, name in
            re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M)}


# Chain list names escape brackets; the netlist writes the plain name as an
# escaped identifier.
def netlist_name(name):
    return name.replace("\\", "")


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def check_flops(chains, cells_of):
    problems = []
    for chain in chains.values():
        for position, name in enumerate(chain.flops):
            scope, _, leaf = name.rpartition("/")
            cell = cells_of[scope].get(netlist_name(leaf))
            if cell is None:
                problems.append(f"chain {chain.bit} position {position}: {name} is not in the netlist")
            elif not cell.startswith("SDFH"):
                problems.append(f"chain {chain.bit} position {position}: {name} is a {cell}")
    if problems:
        raise CannotRun("; ".join(problems[:5]) + (f" and {len(problems) - 5} more"
                                                  if len(problems) > 5 else ""))


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

# Clock edges with scan_en low come first, so that the simulator cannot fold
# a constant enable into the flops. The flops of every chain are read back
# in list order after each of the last edges, which shows a chain list that
# disagrees with the netlist even where the chain's output is right.
def write_testbench(path, design, ports, chains, width, cycles):
    connections = []
    for name, direction in sorted(ports.items()):
        if name in ("core_clk", "reg_clk"):
            value = "clock"
        elif name == "scan_en":
            value = "scan_enable"
        elif name == "test_mode":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"  localparam int CHAINS    = {width};",
        f"  localparam int CYCLES    = {cycles};",
        f"  localparam int SNAPSHOTS = {SNAPSHOTS};",
        "",
        "  logic              clock       = 1'b0;",
        "  logic              scan_enable = 1'b0;",
        "  logic [CHAINS-1:0] scan_in     = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] pattern [0:CYCLES-1];",
        "  integer            log;",
        "",
        f"  always #{HALF_PERIOD_NS} clock = ~clock;",
        "",
        f"  {design} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ]
    for chain in chains.values():
        pins = []
        for name in chain.flops:
            hierarchy = ".".join(reference(netlist_name(part)) for part in name.split("/"))
            pins.append(f"dut.{hierarchy}.QN")
        lines.append(f"  wire [0:{chain.length - 1}] chain_{chain.bit} = {{")
        lines.append(",\n".join("    " + pin for pin in pins))
        lines.append("  };")
        lines.append("")

    lines += [
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    log = $fopen("shift.log", "w");',
        "    repeat (2) @(posedge clock);",
        "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      scan_enable = 1'b1;",
        '      $fdisplay(log, "out %0d %b", cycle, scan_out);',
        "      if (cycle > CYCLES - SNAPSHOTS) begin",
    ]
    for chain in chains.values():
        lines.append(f'        $fdisplay(log, "flops %0d {chain.bit} %b", cycle, chain_{chain.bit});')
    lines += [
        "      end",
        "      if (cycle < CYCLES) begin",
        "        scan_in = pattern[cycle];",
        "      end",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Simulators
# -----------------------------------------------------------------------------

def simulate(args, work, sources):
    macros = macro_models()
    if args.simulator == "verilator":
        models = verilator_models(args.flow_home)
        # The kit's timing blocks and port widths warn by the thousand. The
        # shift itself runs in about a second, so the model is compiled
        # without optimisation, which takes a fraction of the build time.
        command = ["verilator", "--binary", "--top-module", "scan_tb", "-j", str(args.threads),
                   "-MAKEFLAGS", "OPT_FAST=-O0",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-Mdir", "obj", "-o", "scan_sim"] + sources + macros + models
        run_logged(command, os.path.join(work, "compile.log"), work)
        run_logged([os.path.join(work, "obj", "scan_sim")], os.path.join(work, "run.log"), work)
    else:
        models = kit_models(args.flow_home, ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"])
        command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", "scan_sim.vvp"] + sources + macros + models
        run_logged(command, os.path.join(work, "compile.log"), work)
        run_logged(["vvp", "-n", "scan_sim.vvp"], os.path.join(work, "run.log"), work)


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

def read_log(path, width):
    outputs = {}
    snapshots = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "out":
                bits = fields[2]
                outputs[int(fields[1])] = {bit: bits[width - 1 - bit] for bit in range(width)}
            elif fields[0] == "flops":
                snapshots.setdefault(int(fields[1]), {})[int(fields[2])] = fields[3]
    return outputs, snapshots


# Delay and inversion that explain a chain's output stream, if any.
def measured_delay(stream, pattern, cycles):
    for delay in range(1, cycles - SNAPSHOTS):
        for invert in (0, 1):
            if all(stream[n] == str(pattern[n - delay] ^ invert) for n in range(delay, cycles + 1)):
                return delay, invert
    return None, None


def judge(chain, outputs, snapshots, pattern, cycles):
    invert = chain.length & 1
    stream = [outputs[n][chain.bit] for n in range(cycles + 1)]
    wrong_out = sum(stream[n] != str(pattern[n - chain.length] ^ invert)
                    for n in range(chain.length, cycles + 1))

    # After edge n-1, flop j holds the bit shifted in at n-1-j, inverted j+1 times
    wrong_flops = []
    for position, name in enumerate(chain.flops):
        for n, chains in snapshots.items():
            expected = pattern[n - 1 - position] ^ ((position + 1) & 1)
            if chains[chain.bit][position] != str(expected):
                wrong_flops.append((position, name))
                break

    notes = []
    if wrong_out:
        delay, inverted = measured_delay(stream, pattern, cycles)
        if delay is None:
            notes.append(f"output matches no delay ({wrong_out} wrong bits)")
        else:
            notes.append(f"output after {delay} cycles{' inverted' if inverted != invert else ''}, "
                         f"{chain.length} expected")
    if wrong_flops:
        shown = ", ".join(f"{position} ({name})" for position, name in wrong_flops[:3])
        notes.append(f"{len(wrong_flops)} flops out of order, first at {shown}")
    return notes


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

TREE_STAGES = ("cts", "grt", "route", "eco", "final")


def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain.")
    parser.add_argument("--level", required=True, choices=["sxi_lane", "sxi_top"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="place", help="database stage, e.g. place or route")
    parser.add_argument("--database", help="default BUILD/LEVEL/STAGE.odb")
    parser.add_argument("--netlist", help="use this netlist instead of writing the database's")
    parser.add_argument("--chains", help="default BUILD/LEVEL/scan_chains.txt, or "
                        "scan_chains_cts.txt from the clock tree stage on")
    parser.add_argument("--lane-database", help="top only; default BUILD/sxi_lane/STAGE.odb")
    parser.add_argument("--lane-netlist", help="top only; instead of writing the lane database's")
    parser.add_argument("--lane-chains", help="top only; default as --chains, in BUILD/sxi_lane")
    parser.add_argument("--work", help="default BUILD/LEVEL/scan_sim")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    start = time.time()
    level_dir = os.path.join(args.build, args.level)
    lane_dir = os.path.join(args.build, "sxi_lane")
    work = os.path.abspath(args.work or os.path.join(level_dir, "scan_sim"))
    os.makedirs(work, exist_ok=True)

    # Chain lists. From the clock tree on, the chains are reordered by clock
    # leaf (flow/scan/restitch.tcl) and listed in a file of their own.
    chain_file = "scan_chains_cts.txt" if args.stage in TREE_STAGES else "scan_chains.txt"
    chain_path = args.chains or os.path.join(level_dir, chain_file)
    chains, through = read_chain_list(chain_path)
    print(f"scan_sim: chain list {chain_path}")
    if args.level == "sxi_top":
        lane_chain_path = args.lane_chains or os.path.join(lane_dir, chain_file)
        lane_chains, _ = read_chain_list(lane_chain_path)
        print(f"scan_sim: lane chain list {lane_chain_path}")
        if sorted(lane_chains) != list(range(LANE_CHAINS)):
            raise CannotRun(f"{lane_chain_path} lists chains {sorted(lane_chains)}")
        chains.update(lane_chains_at_top(through, lane_chains))
    width = LANE_CHAINS if args.level == "sxi_lane" else TOP_CHAINS
    if sorted(chains) != list(range(width)):
        raise CannotRun(f"chains {sorted(chains)} listed, 0 to {width - 1} expected")

    # Netlists
    sources = []
    cells_of = {}
    levels = [(args.level, args.netlist, args.database or os.path.join(level_dir, f"{args.stage}.odb"), "")]
    if args.level == "sxi_top":
        levels.append(("sxi_lane", args.lane_netlist,
                       args.lane_database or os.path.join(lane_dir, f"{args.stage}.odb"), "lane_"))
    for module, given, database, tag in levels:
        netlist = given
        if netlist is None:
            netlist = os.path.join(work, f"{tag}netlist.v")
            write_netlist(database, netlist, os.path.join(work, f"{tag}netlist.log"))
            print(f"scan_sim: {module} netlist written from {database}")
        else:
            print(f"scan_sim: {module} netlist {netlist}")
        copy = os.path.join(work, f"{tag}netlist_rvt.v")
        text = simulation_copy(netlist, copy)
        cells, body = instances_of(text, module)
        if module == args.level:
            ports = ports_of(body)
            cells_of[""] = cells
        else:
            for lane in range(LANES):
                cells_of[f"u_lane{lane}"] = cells
        sources.append(copy)
    check_flops(chains, cells_of)

    # Pattern and testbench
    longest = max(chain.length for chain in chains.values())
    cycles = longest + TAIL_CYCLES
    generator = random.Random(args.seed)
    patterns = {bit: [generator.getrandbits(1) for _ in range(cycles)] for bit in range(width)}
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for n in range(cycles):
            handle.write("".join(str(patterns[bit][n]) for bit in reversed(range(width))) + "\n")
    testbench = os.path.join(work, "scan_tb.sv")
    write_testbench(testbench, args.level, ports, chains, width, cycles)
    flop_count = sum(chain.length for chain in chains.values())
    print(f"scan_sim: {len(chains)} chains, {flop_count} flops, {cycles} shift cycles at 100 MHz, "
          f"{args.simulator}")

    simulate(args, work, [testbench] + sources)
    outputs, snapshots = read_log(os.path.join(work, "shift.log"), width)
    if len(outputs) != cycles + 1 or len(snapshots) != SNAPSHOTS:
        raise CannotRun(f"{work}/shift.log is incomplete")

    failed = 0
    for bit in sorted(chains):
        chain = chains[bit]
        notes = judge(chain, outputs, snapshots, patterns[bit], cycles)
        verdict = "ok" if not notes else "FAILED: " + "; ".join(notes)
        inversion = "inverting" if chain.length & 1 else "non-inverting"
        print(f"  chain {bit:2d}  {chain.clock:8s}  {chain.length:5d} flops  {inversion:14s}  {verdict}")
        failed += bool(notes)

    elapsed = time.time() - start
    if failed:
        print(f"FAIL scan_sim {args.level}: {failed} of {len(chains)} chains broken ({elapsed:.0f} s)")
        return 1
    print(f"PASS scan_sim {args.level}: {len(chains)} chains, each pattern out after exactly "
          f"its chain length ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"FAIL scan_sim: cannot run: {problem}")
        sys.exit(2)
