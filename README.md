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

The routed lane (run S3) and top (run S15). In the lane, fine stores A
(west) and B (east) face the compare logic, the summary stores sit at the
north centre and the pins on the south edge. At the top, the eight lanes
stand in two rows, and the spine between them holds the distributor, the
dispatcher, the result switch and the registers.

**Status: not signed off.** The RTL is frozen at 5d599f5 (specification,
section 15). `make -j2 signoff` has run in one go from an empty build
folder (run S9, on a4c32d5, 3 hours 25 minutes; run S11, on d548fac on
another machine, 2 hours 44 minutes, with the same figures): both levels
to GDS and views, `signoff run` on each and the scripts below. Both levels are routed
with no router violation (excerpts and record `runs/s9_s10_one_go.rst`).

The lane gives SIGNOFF PASS (runs S9, S11, S12, S13 and S15, the figures
of S6). The top's last run, S15 (9e2c3a3), passes every check but slack
and the record: electrical and the clock slew pass with the ECO's routed
repair in place, and slack misses hold by 1.1 ps at FF at two endpoints
(setup is met). The run before, S13 (d050313), met setup (+4.4 ps) and hold
(+5.0 ps) but missed electrical and the clock slew, whose repair the ECO
had discarded after 12 router violations; S15's ECO routes it clean in
seven passes. S15's ECO database comes from the ECO's third routing
session run by hand under the committed script, the rest from make
(`runs/s13_placement_tree.rst`, section 5). The misses stand in
`signoff/pending`.

What changed between S12 and S13 (`runs/s13_placement_tree.rst`): S12's
global placement had blown its wire length up by 35% in its last
iterations, after a timing-driven round kept 1,166 buffers late in the
run; the top's placer rounds now keep none, and the place stage rebuilds
its repair buffers as timing-driven trees. The top's clock tree is
balanced to the middle of the lanes' register window instead of its end.
The global route then carries 928,347 um (S12: 1,127,165 um) and meets
setup by 15.8 ps before routing.

The flat timing script joins the top's parasitics to the lanes' since run
S11. On S15 it reads setup -1.4 ps at SS (from the `core_rst_n` input to
a switch register; sign-off, which budgets the ports by the tree, meets
setup), hold -1.1 ps at FF (the path that sign-off names), insertion up to
520.6 ps (limit 600 ps; S12: 613.6 ps), skew over the flops of 90.0 ps at
SS (limit 100 ps; 108.5 ps with the SRAM clock pins) and 70.0 ps at FF,
and no pin over its slew or capacitance limit.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that measured it (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane, SS with OCV | 1.111 ns, slack >= 0 | +2.6 ps routed and extracted (sign-off) | S6 |
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | met in sign-off (S13: +4.4 ps); flat timing -1.4 ps at the `core_rst_n` input | S13, S15 |
| Hold at SS and FF | slack >= 0 | lane met in both modes; top missed by 1.1 ps at FF in both modes, 2 endpoints (sign-off and flat timing; S13 +5.0 ps) | S15 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload |
| Throughput per lane | 8 coordinates per operand per cycle | 8.064 | bench, workload |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,675 | R3 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 (40,996 routed) | S13 |
| SLVT share | at most 25% of cells | lane 7.0%, top 8.3% (routed) | S13 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 53.3% routed | S3 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay, skew | 600 ps, 100 ps | flat timing: 520.6 ps at most at SS; skew over the flops 90.0 ps at SS, 70.0 ps at FF (108.5 ps at SS with the SRAM clock pins); lane 205 to 264 ps from its pin | S3, S15 |
| Static IR drop | 1.25% per level | lane 0.32% (sign-off figure); top 1.03% | S9, S13 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | lane: no router violation, DRC and LVS trace pass; top: no router violation, LVS trace passes, DRC passes in the windows drawn | S9, S13 |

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
levels under `build/handoff/`), `make -j2 signoff` (every level from a clean checkout to GDS, then
`signoff run` on both levels and the scripts below; run S9),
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
