# SXI: hierarchical sparse-index intersector

The SXI finds the coordinates that two sparse operands have in common, so that
the PE array of a compute cluster fetches only blocks that can produce a
product. Eight identical lane partitions each run a two-level intersection: a
coarse stage merges the block summaries of both operands and skips every block
that the other operand lacks, and a fine stage compares eight 16-bit
coordinates of each operand per step and emits a record for every match with
both value indices. The top holds the fill distributor, the job dispatcher, a
result crossbar from the eight lanes to four ports, and the registers. The
block is built on ASAP7 at 900 MHz, with six SRAM macros in each lane (48 in
all) and no use of the withdrawn 256x128 macro.

<img src="runs/images/lane_final_signals.png" width="320" alt="Routed lane: fine stores west and east, summary stores at the north centre, signal routing over the logic">

The routed lane (run S1): fine stores A (west) and B (east) with their pins
toward the compare logic, summary stores at the north centre, pins on the
south edge, cells spread over the free core at a placement density of 0.50.

**Status: not signed off.** The RTL is frozen at 5d599f5 (specification,
section 15). The lane is routed in three passes of the router, with 2,174
violations left, and has its final database, GDS and views; its whole
sign-off run (run S1, `runs/s1_signoff_lane.txt`) passes the function,
placement, grid, macro, clock and constraint checks and leaves setup at
-28.8 ps into the fine macros. It also found a fault of the flow: the lane's
clock script gave six macro clock buffers and their nets one name, which
makes the written netlist illegal Verilog, so equivalence, gate simulation,
power, IR drop and the scan shift on the routed lane could not run. The
script is fixed and the lane is to be rebuilt from its tree. The top is
placed and has its clock tree with setup at -9.8 ps and hold met (run C6),
built against lane views from the lane's global route; its global route ends
with overflow around the switch's gated clock nets and it has not been
routed in detail, so it has no GDS or sign-off run yet, and the flat timing
across both levels has not run. Every open check stands in
`signoff/pending` with its reason.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that measured it (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane, SS with OCV | 1.111 ns, slack >= 0 | -28.8 ps routed and extracted (15 endpoints at fine macro inputs) | S1 |
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | -9.8 ps after the tree, placement wires | C6 |
| Hold at SS and FF | slack >= 0 | lane -0.05 ps at a port, -41 ps on scan_en in shift mode (S1); top +3.1 ps after the tree (C6) | S1, C6 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload |
| Throughput per lane | 8 coordinates per operand per cycle | 8.064 | bench, workload |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,675 | R3 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 | C6 |
| SLVT share | at most 25% of cells | lane 8.9%, top 4.7% (synthesis) | C6 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 54% routed | S1 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay, skew | 600 ps, 100 ps | lane 219 to 267 ps from its pin (S1); top registers 505 to 537 ps from the block pin, skew 31 ps (C6, tree stage); flat timing not run | S1, C6 |
| Static IR drop | 1.25% per level | not run: the lane's netlist did not load (S1) | S1 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | lane 2,174 router violations after three passes, 109 shorts in the GDS trace (S1); top not routed | S1 |

Timing figures rest on the SRAM macros' typical-only Liberty with a 10%
derate. The top's tree was built against lane views written from the lane's
global route, and the top's figures use placement wires; they are estimates
until the top is routed and signed off.

## Use

The test command is

    bash .ci/run

which runs `make ci`: the function checks of `signoff` on both levels
(lock, design, bench, coverage and mutants), the lane flow through global placement
with its constraint, macro and supply checks, `signoff run --early` on the
placed lane and the synthesized top, and the project's scripts
(`scripts/check_withdrawn.py`, `scripts/check_floorplan.py`,
`scripts/check_slvt.py`, the four-state reset check `scripts/xcheck.py` and
the scan shift simulation `scripts/scan_sim.py` on the placed lane). It ends with a line `N passed, N failed`.

Other targets: `make lane-place`, `make lane-route`, `make lane-eco`,
`make lane-gds`, `make lane-abstract`,
`make top-place`, `make top-gds`, `make views` (the hand-off set of both
levels under `build/handoff/`), `make signoff` (every level from a clean
checkout to GDS, then `signoff run` on both levels and the scripts below),
`make checks` (scan shift, four-state reset check), `make checks-routed`
(withdrawn shape, floorplan and utilization, SLVT share and scan shift on
the final databases) and `make flat-timing`, and `make clean`. The top's
stages up to detailed routing read lane views written from the lane's global
route (`build/sxi_lane/abstract_early`), its ECO and later stages the routed
lane's views. Detailed routing runs at `ROUTE_THREADS` (12). The
build folder is `build/`.

## Tools

The project needs the tools of the machine image. `.ci/run` installs only
the system package `python3-tk` where `python3` lacks tkinter, which the
floorplan script uses to read the flow's Tcl settings:

- `signoff`, the sign-off command: it judges every check of both levels
  (`signoff/sxi_lane.toml`, `signoff/sxi_top.toml`). Only SIGNOFF PASS is
  signed off.
- Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
  KLayout, GNU make and Python 3.
- The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
  read where it is installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top and lane testbenches, behavioural SRAM models |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated test cases and bad inputs of the scripts |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library, level files, scan scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |
