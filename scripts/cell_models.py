# =============================================================================
# cell_models.py : netlist copies and cell models for simulation
# =============================================================================

import glob
import os
import re
import signal
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEQUENTIAL_MODELS = os.path.join(ROOT, "scripts", "cell_models.sv")
COMBINATIONAL_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF"]


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The kit ships behavioural models for the RVT cells only. The other
# thresholds have the same function, so their names are mapped onto RVT.
def simulation_copy(netlist, copy):
    if not os.path.isfile(netlist):
        raise CannotRun(f"no netlist {netlist}")
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    with open(copy, "w") as handle:
        handle.write(text)
    return text


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def module_body(text, module):
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise CannotRun(f"the netlist has no module {module}")
    return body[1]


def instances_of(text, module):
    body = module_body(text, module)
    cells = {}
    for cell, name in INSTANCE.findall(body):
        cells[name.lstrip("\\")] = cell
    return cells, body


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", handle.read(), re.M))
    names.update(re.findall(r"^`SXI_(?:CLOCK_GATE|SCAN_FLOP|FLOP)\((\w+)\)", open(SEQUENTIAL_MODELS).read(), re.M))
    return names


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

def kit_models(flow_home, groups):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    models = []
    for group in groups:
        found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CannotRun(f"expected one {group} model file in {folder}, found {len(found)}")
        models += found
    return models + [os.path.join(folder, "empty.v")]


# Kit cells for Verilator: combinational models from the kit, sequential
# ones from this project.
def verilator_models(flow_home):
    return kit_models(flow_home, COMBINATIONAL_GROUPS) + [SEQUENTIAL_MODELS]


def macro_models():
    return sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))


# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------

# The command runs in a process group of its own, so that a time-out also
# stops what it started.
def run_logged(command, log, cwd, timeout=None, name=None):
    name = name or os.path.basename(command[0])
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{name} timed out after {timeout} s, see {log}")
    if returncode != 0:
        raise CannotRun(f"{name} failed, see {log}")
