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

<img src="runs/images/lane_final_signals.png" width="320" alt="Routed lane: fine stores west and east, summary stores at the north centre, signal routing over the logic"> <img src="runs/images/top_final_signals.png" width="480" alt="Routed top: eight lanes in two rows, the switch and distributor routed in the spine between them">

The routed lane (run S3) and top (run S8). In the lane, fine stores A
(west) and B (east) face the compare logic, the summary stores sit at the
north centre and the pins on the south edge. At the top, the eight lanes
stand in two rows, and the spine between them holds the distributor, the
dispatcher, the result switch and the registers.

**Status: not signed off.** The RTL is frozen at 5d599f5 (specification,
section 15). Both levels are routed with no router violation and have their
final databases, GDS and views, and each has had a whole sign-off run since
its last change (runs S6 and S8, excerpts in `runs/`).

The lane's run S6 gives SIGNOFF PASS. Its ECO swaps cells between
threshold voltage flavours, which keeps every wire, and then buffers
`scan_en`'s shift paths and routes the change.

The top's ECO (runs S7 and S8, on the routed top of S5 and the lane of S6)
now also puts one buffer ahead of each lane's clock pin, chosen so that
the lanes' flops stand in the middle of the top's register window, splits
the two leaf clock nets over 58 ps of slew at SS, and buffers five hold
endpoints. The change is routed in sessions of their own: the router stops
twice at scan enables far from any change (DRT-1231), and the third
session, with those two nets' wires destroyed too, routes clean. Run S8
passes 28 checks: setup and hold in both modes at every corner, clock slew,
IR drop (1.03% VDD, 0.95% VSS against 1.25%), routing, DRC in the 372
windows drawn, the LVS trace, levels (the lane of S6) and the function
checks. Only electrical is open: 85 pins over the 0.32 ns slew limit at SS,
up to 0.436 ns, at input buffers and at the enables of the switch's cloned
clock gates, which the routed repair leaves, since with the 43 buffers of a
slew repair its router did not converge. They need buffers before
detailed routing, that is, a new layout of the top from its global route.

The flat timing across both levels (S8) reads +13.4 ps of setup at SS,
insertion up to 534.8 ps, +4.9 ps of hold at FF, and skew over the flops
of 89.3 ps at SS and 64.8 ps at FF (limit 100 ps; 113.0 ps at SS with the
SRAM clock pins, which each lane clocks ahead of its flops). Every open
check stands in `signoff/pending` with its reason.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that measured it (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane, SS with OCV | 1.111 ns, slack >= 0 | +2.6 ps routed and extracted (sign-off) | S6 |
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | met (sign-off); +13.4 ps in flat timing | S8 |
| Hold at SS and FF | slack >= 0 | met at both levels in both modes (sign-off); +4.9 ps at FF in flat timing | S6, S8 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload |
| Throughput per lane | 8 coordinates per operand per cycle | 8.064 | bench, workload |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,675 | R3 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 (40,200 routed) | S8 |
| SLVT share | at most 25% of cells | lane 7.0%, top 8.5% (routed) | S6, S8 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 53.3% routed | S3 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay, skew | 600 ps, 100 ps | flat timing: 534.8 ps at most at SS; skew over the flops 89.3 ps at SS, 64.8 ps at FF (113.0 ps at SS with the SRAM clock pins); lane 205 to 264 ps from its pin | S3, S8 |
| Static IR drop | 1.25% per level | lane 0.30% VDD, 0.32% VSS; top 1.03% VDD, 0.95% VSS | S6, S8 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | lane: no router violation, DRC and LVS trace pass; top: no router violation, LVS trace passes, DRC passes in the windows drawn | S6, S8 |

Timing figures rest on the SRAM macros' typical-only Liberty with a 10%
derate.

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
levels under `build/handoff/`), `make signoff` (not yet run in one go: every level from a clean
checkout to GDS, then `signoff run` on both levels and the scripts below),
`make checks` (scan shift, four-state reset check), `make checks-routed`
(withdrawn shape, floorplan and utilization, SLVT share and scan shift on
the final databases) and `make flat-timing`, and `make clean`. The top's
stages up to detailed routing read lane views written from the lane's global
route (`build/sxi_lane/abstract_early`), its ECO and later stages the routed
lane's views. Detailed routing runs at `ROUTE_THREADS` (8). The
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
