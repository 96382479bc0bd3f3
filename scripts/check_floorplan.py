#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed level against floorplan and scan targets
# =============================================================================

import argparse
import fnmatch
import json
import os
import subprocess
import sys
import tempfile
import tkinter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------

UTILIZATION_PCT = 52.0
# Placement sits a few points under the routed figure (tree, hold buffers and
# repair still to come), so one band serves the placed and the routed lane.
UTILIZATION_TOLERANCE_PCT = 5.0
MAX_CHANNEL_UM = 12.0
CLOCK_PIN_TOLERANCE_UM = 1.0
EDGE_TOLERANCE_UM = 0.5
PIN_EDGE_ROOM_UM = 1.0

TARGETS = {
    "sxi_lane": {
        "macros": [
            ("fakeram_256x64", "*fine_a*", "MY", "west"),
            ("fakeram_256x64", "*fine_b*", "R0", "east"),
            ("fakeram7_256x32", "*sum_a*", "MY", "north"),
            ("fakeram7_256x32", "*sum_b*", "R0", "north"),
        ],
        "pin_sides": [("south", "*")],
        "route_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": {"core_clk": [0, 1]},
    },
    "sxi_top": {
        "macros": [
            ("sxi_lane", "u_lane[0-3]", "R0", "north"),
            ("sxi_lane", "u_lane[4-7]", "MX", "south"),
        ],
        "pin_sides": [("west", "fill_*"), ("west", "desc_*"), ("east", "res*"), ("south", "*")],
        "route_layer": "M7",
        "supply_pin_layer": "M9",
        "chains": {"core_clk": [16, 17, 18], "reg_clk": [19]},
    },
}

# -----------------------------------------------------------------------------
# Database dump, run inside openroad -python
# -----------------------------------------------------------------------------

DUMP = r'''
import json, sys
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

def um(value):
    return value / dbu

def box(rect):
    return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))

def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return None

# Source of a net behind buffers: a port name or an instance output pin.
def source(net):
    for depth in range(256):
        if net is None:
            return None
        found = driver(net)
        if found is None:
            return None
        kind, item = found
        if kind == "port":
            return "port:" + item
        inst = item.getInst()
        if not is_buffer(inst):
            return inst.getName() + "/" + item.getMTerm().getName()
        net = inst.findITerm("A").getNet()
    return None

def clock_source(iterm):
    for depth in range(64):
        net = iterm.getNet()
        if net is None:
            return ""
        found = driver(net)
        if found is None:
            return ""
        kind, item = found
        if kind == "port":
            return item
        inst = item.getInst()
        nxt = inst.findITerm("CLK") or inst.findITerm("A")
        if nxt is None:
            return ""
        iterm = nxt
    return ""

result = {"dbu": dbu, "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
          "rows": [box(row.getBBox()) for row in block.getRows()],
          "insts": [], "flops": {}, "ports": {}, "blockages": []}

flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    halo = inst.getHalo()
    result["insts"].append({
        "name": inst.getName(), "master": master.getName(), "type": master.getType(),
        "block": master.isBlock(), "orient": inst.getOrient(), "box": box(inst.getBBox()),
        "placed": inst.getPlacementStatus(),
        "halo": box(halo) if halo is not None else None,
    })
    if master.getName().startswith(("SDF", "DFF")):
        flops.append(inst)

clock_of = {}
for inst in flops:
    clock_of[inst.getName()] = clock_source(inst.findITerm("CLK"))

# A flop whose D cone reaches a flop of another clock within four gates is a
# synchronizer's first stage.
def first_stage(inst):
    clock = clock_of[inst.getName()]
    frontier = [inst.findITerm("D")]
    for depth in range(4):
        following = []
        for pin in frontier:
            net = pin.getNet()
            if net is None:
                continue
            for other in net.getITerms():
                if not other.isOutputSignal():
                    continue
                cell = other.getInst()
                if cell.getName() in clock_of:
                    if clock_of[cell.getName()] != clock:
                        return True
                    continue
                if cell.getMaster().isBlock():
                    continue
                following.extend(p for p in cell.getITerms() if p.isInputSignal())
        frontier = following
    return False

for inst in flops:
    pins = {name: inst.findITerm(name) for name in ("SI", "SE", "QN")}
    se = pins["SE"].getNet() if pins["SE"] else None
    result["flops"][inst.getName()] = {
        "master": inst.getMaster().getName(),
        "clock": clock_of[inst.getName()],
        "si": source(pins["SI"].getNet()) if pins["SI"] else None,
        "se": source(se) if se else None,
        "first_stage": first_stage(inst),
    }

for bterm in block.getBTerms():
    pins = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            pins.append({"layer": shape.getTechLayer().getName(), "box": box(shape)})
    net = bterm.getNet()
    entry = {"io": bterm.getIoType(), "sig": bterm.getSigType(), "pins": pins}
    if bterm.getIoType() == "OUTPUT" and net is not None:
        entry["source"] = source(net)
    result["ports"][bterm.getName()] = entry

for blockage in block.getBlockages():
    result["blockages"].append({"box": box(blockage.getBBox()), "soft": blockage.isSoft()})

json.dump(result, open(sys.argv[2], "w"))
'''


def dump_database(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.py")
        output = os.path.join(scratch, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        subprocess.run(["openroad", "-python", "-exit", script, path, output],
                       capture_output=True, text=True, check=True)
        with open(output) as handle:
            return json.load(handle)


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.setvar("root", ROOT)
    tcl.eval(f"source {{{path}}}")
    settings = {}
    for name in ("macro_places", "macro_halo", "pin_sides", "clock_pin", "max_route_layer",
                 "lane_channel", "tap_halo_x", "tap_halo_y"):
        if tcl.eval(f"info exists {name}") == "1":
            settings[name] = tcl.splitlist(tcl.getvar(name))
    return settings


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"clock": words[2], "in": words[3], "out": words[4],
                                   "length": int(words[5]), "flops": []}
            elif words[0] == "through":
                current = None
            elif current is not None:
                chains[current]["flops"].append(words[0])
    return chains

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<26} {detail}")
        self.failed += not passed


def side_of(box, die):
    distances = {"west": abs(box[0] - die[0]), "east": abs(die[2] - box[2]),
                 "south": abs(box[1] - die[1]), "north": abs(die[3] - box[3])}
    return min(distances, key=distances.get)


def first_match(rules, name):
    for edge, pattern in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def check_settings(report, level, settings, targets):
    layer = settings.get("max_route_layer", ("?",))[0]
    report.item("route layer setting", layer == targets["route_layer"],
                f"max_route_layer {layer}, target {targets['route_layer']}")

    if "macro_places" in settings:
        words = list(settings["macro_places"])
        places = [tuple(words[i:i + 4]) for i in range(0, len(words), 4)]
        report.item("macro place settings", places == targets["macros"],
                    "; ".join(" ".join(place) for place in places))

    if "pin_sides" in settings:
        words = list(settings["pin_sides"])
        rules = []
        for edge, patterns in zip(words[0::2], words[1::2]):
            rules += [(edge, pattern) for pattern in tkinter.Tcl().splitlist(patterns)]
        probe = ["fill_tdata[0]", "desc_valid", "res3_ready", "reg_ack", "core_clk", "scan_in[0]",
                 "job_valid", "out_data[0]", "wr_data[0]"]
        wrong = [name for name in probe if first_match(rules, name) != first_match(targets["pin_sides"], name)]
        report.item("pin side settings", not wrong, "differs for " + ", ".join(wrong) if wrong else "")

    if level == "sxi_top" and "lane_channel" in settings:
        channel = float(settings["lane_channel"][0])
        report.item("channel setting", channel <= MAX_CHANNEL_UM, f"{channel} um, at most {MAX_CHANNEL_UM}")


def check_macros(report, design, targets):
    die, core = design["die"], design["core"]
    macros = [inst for inst in design["insts"] if inst["block"]]
    for master, pattern, orient, edge in targets["macros"]:
        found = [inst for inst in macros if inst["master"] == master and fnmatch.fnmatchcase(inst["name"], pattern)]
        wrong = [f"{inst['name']} {inst['orient']}" for inst in found if inst["orient"] != orient]
        report.item(f"orientation {pattern}", found and not wrong,
                    f"{len(found)} found, {orient} wanted" + (", got " + ", ".join(wrong) if wrong else ""))
        reference = core if master != "sxi_lane" else die
        index = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
        off = [inst["name"] for inst in found if abs(inst["box"][index] - reference[index]) > EDGE_TOLERANCE_UM]
        report.item(f"edge {pattern}", found and not off,
                    f"flush with the {edge} edge" + (", not " + ", ".join(off) if off else ""))

    unplaced = [inst["name"] for inst in macros if inst["placed"] not in ("FIRM", "LOCKED", "COVER")]
    report.item("macros fixed", not unplaced, ", ".join(unplaced))


def check_lane_macros(report, design):
    macros = {inst["name"]: inst for inst in design["insts"] if inst["block"]}
    for column in ("fine_a", "fine_b"):
        low = [inst for name, inst in macros.items() if column in name and name.endswith("u_low")]
        high = [inst for name, inst in macros.items() if column in name and name.endswith("u_high")]
        passed = len(low) == 1 and len(high) == 1 and low[0]["box"][1] >= high[0]["box"][3] - EDGE_TOLERANCE_UM
        report.item(f"low above high {column}", passed)

    sums = sorted((inst for name, inst in macros.items() if "sum_" in name), key=lambda inst: inst["box"][0])
    if len(sums) == 2:
        centre = (design["core"][0] + design["core"][2]) / 2
        channel_centre = (sums[0]["box"][2] + sums[1]["box"][0]) / 2
        report.item("summary pair centred", abs(channel_centre - centre) <= CLOCK_PIN_TOLERANCE_UM,
                    f"channel centre {channel_centre:.2f} um, core centre {centre:.2f} um")

    # Room for hold buffers: a blockage along every memory's pin edge
    for inst in macros.values():
        box = inst["box"]
        pin_x = box[2] if inst["orient"] in ("MY", "R180") else box[0]
        room = [b for b in design["blockages"]
                if min(abs(b["box"][0] - pin_x), abs(b["box"][2] - pin_x)) <= 0.01
                and b["box"][2] - b["box"][0] >= PIN_EDGE_ROOM_UM
                and b["box"][1] <= box[1] + 0.01 and b["box"][3] >= box[3] - 0.01]
        report.item(f"pin edge room {inst['name']}", bool(room), f"blockage of at least {PIN_EDGE_ROOM_UM} um")


def overlaps(box, macro, halo):
    return box[2] > macro[0] - halo[0] + 0.001 and box[0] < macro[2] + halo[0] - 0.001 and \
        box[3] > macro[1] - halo[1] + 0.001 and box[1] < macro[3] + halo[1] - 0.001


def check_keepouts(report, design, settings):
    halo = [float(value) for value in settings.get("macro_halo", ())] or \
           [float(settings.get("tap_halo_x", ("0",))[0]), float(settings.get("tap_halo_y", ("0",))[0])]
    macros = [inst["box"] for inst in design["insts"] if inst["block"]]
    label = f"{halo[0]} x {halo[1]} um around every macro"

    rows = [row for row in design["rows"] if any(overlaps(row, macro, halo) for macro in macros)]
    report.item("rows clear of macros", not rows,
                label + (f", {len(rows)} rows inside" if rows else ""))

    # Global placement leaves cells off the rows, and only legalization
    # honours the keep-out, so cells are judged once they sit on rows.
    row_ys = {round(row[1], 3) for row in design["rows"]}
    cells = [inst for inst in design["insts"]
             if not inst["block"] and inst["placed"] != "NONE"
             and inst["type"] not in ("CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")]
    if any(round(inst["box"][1], 3) not in row_ys for inst in cells):
        print(f"note  {'cells in keep-out':<26} not judged before legalization")
        return
    intruders = [inst["name"] for inst in cells if any(overlaps(inst["box"], macro, halo) for macro in macros)]
    report.item("cells clear of macros", not intruders,
                label + (f", {len(intruders)} cells inside, e.g. {intruders[0]}" if intruders else ""))


def check_utilization(report, design):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in design["insts"]:
        if inst["type"] in ("CORE_SPACER",) or inst["master"].startswith(("FILLER", "DECAP")):
            continue
        box = inst["box"]
        width = min(box[2], core[2]) - max(box[0], core[0])
        height = min(box[3], core[3]) - max(box[1], core[1])
        used += max(width, 0) * max(height, 0)
    share = 100.0 * used / core_area
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    report.item("utilization", low <= share <= high,
                f"{share:.1f}% of {core_area:.0f} um2, target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}")


def check_pins(report, level, design, settings, targets):
    die = design["die"]
    wrong = []
    high = []
    route_index = int(targets["route_layer"][1:])
    for name, port in design["ports"].items():
        if port["sig"] in ("POWER", "GROUND") or not port["pins"]:
            continue
        edge = side_of(port["pins"][0]["box"], die)
        if edge != first_match(targets["pin_sides"], name):
            wrong.append(f"{name} on {edge}")
        if any(int(pin["layer"][1:]) > route_index for pin in port["pins"]):
            high.append(name)
    unplaced = [name for name, port in design["ports"].items()
                if port["sig"] not in ("POWER", "GROUND") and not port["pins"]]
    report.item("pin sides", not wrong and not unplaced,
                ", ".join((wrong + [f"{name} unplaced" for name in unplaced])[:6]))
    report.item("pin layers", not high, f"at most {targets['route_layer']}" + (", not " + ", ".join(high[:6]) if high else ""))

    clock = settings.get("clock_pin", ("core_clk",))[0]
    pins = design["ports"].get(clock, {}).get("pins")
    if not pins:
        report.item("clock pin", False, f"{clock} not placed")
        return
    x = (pins[0]["box"][0] + pins[0]["box"][2]) / 2
    if level == "sxi_lane":
        target = (die[0] + die[2]) / 2
        detail = "centre of the south edge"
    else:
        south = sorted((inst["box"] for inst in design["insts"] if inst["block"] and inst["orient"] == "MX"),
                       key=lambda box: box[0])
        target = (south[1][2] + south[2][0]) / 2 if len(south) == 4 else float("nan")
        detail = "mouth of the centre channel"
    report.item("clock pin", abs(x - target) <= CLOCK_PIN_TOLERANCE_UM, f"{clock} at {x:.2f} um, {detail} {target:.2f} um")


def check_channels(report, design):
    rows = {}
    for inst in design["insts"]:
        if inst["block"]:
            rows.setdefault(inst["orient"], []).append(inst["box"])
    widest = 0.0
    for boxes in rows.values():
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            widest = max(widest, right[0] - left[2])
    report.item("channel width", 0 < widest <= MAX_CHANNEL_UM, f"widest {widest:.3f} um, at most {MAX_CHANNEL_UM}")


def check_supply_pins(report, design, targets):
    layers = set()
    for port in design["ports"].values():
        if port["sig"] in ("POWER", "GROUND"):
            layers.update(pin["layer"] for pin in port["pins"])
    top = max(layers, key=lambda name: int(name[1:])) if layers else "none"
    report.item("supply pins", top == targets["supply_pin_layer"],
                f"top supply pin layer {top}, target {targets['supply_pin_layer']}")


def check_scan(report, design, chains, targets):
    flops = design["flops"]
    plain = [name for name, flop in flops.items() if not flop["master"].startswith("SDFH")]
    report.item("scan flops", not plain, f"{len(flops)} flops" + (f", {len(plain)} not SDFH" if plain else ""))
    loose = [name for name, flop in flops.items() if flop["master"].startswith("SDFH") and flop["se"] != "port:scan_en"]
    report.item("scan enable", not loose, f"{len(loose)} SE pins off scan_en" if loose else "every SE on scan_en")

    if chains is None:
        report.item("scan chains", False, "no chain list")
        return
    planned = {bit: clock for clock, bits in targets["chains"].items() for bit in bits}
    report.item("chain count", sorted(chains) == sorted(planned),
                f"{len(chains)} chains, bits {sorted(chains)}, planned {sorted(planned)}")

    seen = set()
    for bit, chain in sorted(chains.items()):
        problems = []
        if planned.get(bit) != chain["clock"]:
            problems.append(f"clock {chain['clock']} planned {planned.get(bit)}")
        if len(chain["flops"]) != chain["length"]:
            problems.append("length differs from its header")
        expected = f"port:{chain['in']}"
        for name in chain["flops"]:
            flop = flops.get(name)
            if flop is None:
                problems.append(f"{name} not in the database")
                break
            if flop["clock"] != chain["clock"]:
                problems.append(f"{name} on {flop['clock']}")
            if flop["si"] != expected:
                problems.append(f"{name}/SI from {flop['si']}, not {expected}")
            expected = f"{name}/QN"
            seen.add(name)
        if design["ports"].get(chain["out"], {}).get("source") != expected:
            problems.append(f"{chain['out']} not driven by the last flop")
        if chain["flops"] and flops.get(chain["flops"][-1], {}).get("first_stage"):
            problems.append("ends on a synchronizer first stage")
        report.item(f"chain {bit}", not problems,
                    f"{chain['clock']}, {len(chain['flops'])} flops" + ("; " + "; ".join(problems[:3]) if problems else ""))

    missing = [name for name, flop in flops.items() if flop["master"].startswith("SDFH") and name not in seen]
    report.item("every flop chained", not missing, f"{len(missing)} left out" if missing else "")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("database", help="placed database (.odb), or a JSON dump of one")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--settings", help="settings file, default flow/LEVEL/setup.tcl")
    parser.add_argument("--chains", help="chain list, default scan_chains.txt beside the database")
    parser.add_argument("--dump", help="write the database dump to this JSON file")
    arguments = parser.parse_args()

    targets = TARGETS[arguments.level]
    settings_path = arguments.settings or os.path.join(ROOT, "flow", arguments.level, "setup.tcl")
    chains_path = arguments.chains or os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "scan_chains.txt")

    try:
        if arguments.database.endswith(".json"):
            with open(arguments.database) as handle:
                design = json.load(handle)
        else:
            design = dump_database(arguments.database)
        settings = read_settings(settings_path)
        chains = read_chains(chains_path) if os.path.exists(chains_path) else None
    except (OSError, ValueError, tkinter.TclError, subprocess.CalledProcessError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 2
    if arguments.dump:
        with open(arguments.dump, "w") as handle:
            json.dump(design, handle)

    print(f"level {arguments.level}: {arguments.database}")
    print(f"settings {os.path.relpath(settings_path, ROOT)}, chains {chains_path if chains else 'none'}")
    report = Report()
    check_settings(report, arguments.level, settings, targets)
    check_macros(report, design, targets)
    if arguments.level == "sxi_lane":
        check_lane_macros(report, design)
        check_utilization(report, design)
    else:
        check_channels(report, design)
    check_keepouts(report, design, settings)
    check_pins(report, arguments.level, design, settings, targets)
    check_supply_pins(report, design, targets)
    check_scan(report, design, chains, targets)

    print("FAIL" if report.failed else "PASS", f"({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
