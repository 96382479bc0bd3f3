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

<img src="runs/images/top_final_signals.png" width="480" alt="Routed top: eight lanes in two rows, the switch and distributor routed in the spine between them">

The routed top of run S18. The eight lanes stand in two rows, and the spine
between them holds the distributor, the dispatcher, the result switch and the
registers.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that measured it (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane, SS with OCV | 1.111 ns, slack >= 0 | +2.7 ps routed and extracted (sign-off) | S21 |
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | -32.8 ps at 7 endpoints in `func` (sign-off and flat timing); `shift` +267.2 ps | S21 |
| Hold at SS and FF | slack >= 0 | lane +4.2 ps in both modes; top +2.1 ps at FF and +7.3 ps at SS in both modes (sign-off and flat timing) | S21 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload and gate-level workload on S21's final netlists |
| Throughput per lane | 8 coordinates per operand per cycle | 8.000, counted inside its window | bench, workload and gate-level workload on S21's final netlists |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,724 (34,332 routed) | S21 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 (40,705 routed) | S21 |
| Instances over both levels (estimate about 225,000) | none | 315,409 routed with the 48 macros, without tap and fill cells; 337,217 with the tap cells; 3,294,409 with fill and decap cells too | S21 |
| SLVT share | at most 25% of cells | lane 6.7%, top 8.4% (`scripts/check_slvt.py`) | S21 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 53.3% routed | S3 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay | 600 ps | 540.5 ps at most at SS (flat timing) | S21 |
| Skew | 100 ps | over the flops 113.1 ps at SS, 87.5 ps at FF (116.5 ps at SS with the SRAM clock pins), flat timing | S21 |
| Static IR drop | 1.25% per level | lane 0.56% on VSS, 0.52% on VDD; top 1.03% on VDD, 0.95% on VSS | S21 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | no router violation, LVS trace and DRC in the windows drawn pass at both levels | S21 |

Timing figures rest on the SRAM macros' typical-only Liberty with a 10%
derate, and are estimates.

Both levels hold 317,888 standard cells as routed, without tap and fill
cells, against about 224,000 in the estimate (8 lanes of 34,608 and the
top's 41,024). The lane synthesizes 22% over its estimate because the
compare array stays at eight coordinates per operand, which the throughput
target needs, and the top nearly doubles its estimate because the result
switch buffers hold 6,912 of its 11,592 flops (specification, sections 1.2
and 9.2). Scan, the clock trees and repair add 9% in the lane and 39% at
the top. In S19's final databases the lane holds 34,608 standard cells,
2,416 tap cells and 276,067 fill and decap cells, and the top 40,142,
2,480 and 747,589, beside its eight lanes; over both levels that is
317,006 standard cells and 48 SRAM macros. These counts are on the RTL before the
fill-stream fix. S21's lane, on the current RTL, holds 34,332 standard
cells, 2,416 tap cells and 276,479 fill and decap cells.

## Status

**Not signed off.** All figures come from run S21 on the RTL of 38df207 and
the flow of a31b76d, except where the table names the bench. The RTL is
frozen at 38df207 (specification, section 15), where a read held by fill
writes gets its store within four turns (specification, section 5.7). The
run record is `runs/s21_fill_stream.rst`.

Closed: the lane gives SIGNOFF PASS (29 checks, with the die area goal, the
lock and the record; setup +2.7 ps, hold +4.2 ps). The bench meets the
latency and throughput targets at both levels, also on the final netlists,
and its fillorder and lane_stream runs show that a job finishes while a long
fill stream to its lane goes on. The top meets hold in both modes at every
corner (+2.1 ps at FF), its route and routed ECO end without a router
violation, and its checks of routing, DRC, LVS, power, IR and electrical
pass.

Open: the top misses setup by 32.8 ps at SS in `func` at 7 endpoints, and
clock slew at TT (70.6 ps against 60) at 5 register clock pins, and flat
timing reads skew 113.1 ps over the flops against 100. Each comes from a
repair of the ECO on long nets in the spine: its slew repair put a buffer in
series on the path (`max_length34502`), and its clock leaf splits gave one
twin sinks 47 um apart and left two switch leaves 15 ps later than the
rest. `signoff/pending` holds one row for each failing item. The ECO's
routing now takes out the supply via stacks around a router fault against a
supply (cb7c7a6), which let it route clean through the cluster of switch
clock gates at x = 413 um, and the hold stage moves a slew repair buffer
that stands beside its driver to its loads (62db54d), which took setup from
-65.0 to -32.8 ps. The history of the closing runs is in runs/README.rst
and the run records.

## Open items

- Top setup, `func` at SS: -32.8 ps at 7 endpoints (-68.3 ps in all), from
  `u_switch.column[0]_reg` to `res3_data[102]_reg`, in sign-off and flat
  timing. The route gave +3.3 ps there. The ECO's slew repair of a BUFx10
  net with 25 loads put a BUFx16f in series 7 um from the BUFx10, and the
  routed result read -65.0 ps; the hold stage's move of that buffer to its
  loads gave -32.8 ps. The repair should size the driver up, or drive the
  far loads from a twin in parallel, and be judged on the routed wires.
- Top clock slew at TT: 70.6 ps (limit 60) at 5 register clock pins, all on
  one twin of the ECO's leaf splits (`eco_clock_twin_4`), which halves a
  leaf along its wider spread and here gave the twin sinks 47 um apart
  across it.
- Top skew in flat timing: 113.1 ps over the flops at SS (limit 100). The
  latest 12 flops, at 537 to 540.5 ps, hang on two switch leaves that the
  ECO split (`eco_clock_twin_0` and `1`); before the ECO the registers
  spanned 427.4 to 506.4 ps. The split leaves and the routing hotspot share
  a cause: about 50 switch clock gates (`u_icg_clone*`) and their BUFx12
  drivers stand in 5 by 6 um at the centre of the spine, far from their
  flops. Keeping those gates near their flops is the lead for the next
  layout.
- The top's record check fails on three items: the fill-limited rate (0.731
  against 0.747, moved by the fill-stream fix), the setup slack above, and
  7 more endpoints under the listed exceptions (12,364 against 12,357),
  which have not been traced to the cells that the ECO and the hold stage
  added since the recorded run.
- Two runs of the top on two machines with equal figures have not been
  shown. The differences so far came from `optimize_mirroring`, which the
  flow no longer runs (896f528; `runs/s20_repeat.rst`, section 2).
- DRC is judged in the windows that `signoff` draws (372 of the top's
  1,860, 37 of the lane's 182), not over the whole die. Another draw
  (`--seed 2`) passed on S19's lane; the top's has not been drawn again.
- The mutant check passes at both levels, and three mutants of its draws
  survive, all functionally equivalent at the ports for well-formed inputs,
  with the reasons and runs in the mutant record (M1): the record FIFO's
  reset gate term (`rtl/sxi_record_fifo.sv`, line 108) and bit 6 of the
  fine stage's B pointer step (`rtl/sxi_fine.sv`, line 545) in the lane's
  draw, and a record FIFO bank write enable in lane 7
  (`rtl/sxi_record_fifo.sv`, line 104) in the top's. The two survivors in
  the write buffer's count of held reads are now caught by the last part
  of the fillorder run (`runs/s21_fill_stream.rst`, section 3).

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
`make lane-gds`, `make lane-abstract`, `make top-place`, `make top-gds`,
`make views` (the hand-off set of both levels under `build/handoff/`),
`make -j2 signoff` (every level from a clean checkout to GDS, then
`signoff run` on both levels and the project's scripts), `make checks`
(scan shift, four-state reset check), `make checks-routed` (withdrawn
shape, floorplan and utilization, SLVT share and scan shift on the final
databases), `make flat-timing`, `make gate-workload` (the bench's workload run on
the final netlists of the top and the lane, which `make signoff` also
runs) and `make clean`. Detailed routing runs at
`ROUTE_THREADS` (8). The build folder is `build/`. The chip integration
notes are in doc/integration.rst.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
