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

<img src="runs/images/top_final_signals_s22.png" width="480" alt="Routed top: eight lanes in two rows, the switch and distributor routed in the spine between them">

The routed top of run S22. The eight lanes stand in two rows, and the spine
between them holds the distributor, the dispatcher, the result switch and the
registers.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that measured it (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane, SS with OCV | 1.111 ns, slack >= 0 | +2.7 ps routed and extracted (sign-off) | S21, again in S22 |
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | +8.0 ps in `func`, +267.3 ps in `shift` (sign-off and flat timing) | S22 |
| Hold at SS and FF | slack >= 0 | lane +4.2 ps in both modes (S21, again in S22); top +2.4 ps at FF and TT and +3.9 ps at SS in both modes (sign-off), +2.4 ps at FF and +3.9 ps at SS (flat timing) | S22 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload and gate-level workload on S22's final netlists |
| Throughput per lane | 8 coordinates per operand per cycle | 8.000, counted inside its window | bench, workload and gate-level workload on S22's final netlists |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,724 (34,332 routed) | S21 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 (40,702 routed) | S22 |
| Instances over both levels (estimate about 225,000) | none | 315,406 routed with the 48 macros, without tap and fill cells; 337,214 with the tap cells; 3,294,423 with fill and decap cells too | S22 |
| SLVT share | at most 25% of cells | lane 6.7%, top 8.5% (`scripts/check_slvt.py`) | S22 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 53.3% routed | S3 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay | 600 ps | 521.5 ps at most at SS (flat timing) | S22 |
| Skew | 100 ps | over the flops 94.1 ps at SS, 76.4 ps at FF (97.5 ps at SS with the SRAM clock pins), flat timing | S22 |
| Static IR drop | 1.25% per level | lane 0.56% on VSS, 0.52% on VDD (S21); top 1.03% on VDD, 0.95% on VSS | S22 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | no router violation, LVS trace and DRC in the windows drawn pass at both levels | S22 |

Timing figures rest on the SRAM macros' typical-only Liberty with a 10%
derate, and are estimates.

Both levels hold 315,358 standard cells as routed in S22, without tap and
fill cells, against about 224,000 in the estimate (8 lanes of 34,332 and
the top's 40,702). The lane synthesizes 22% over its estimate because the
compare array stays at eight coordinates per operand, which the throughput
target needs, and the top nearly doubles its estimate because the result
switch buffers hold 6,912 of its 11,592 flops (specification, sections 1.2
and 9.2). Scan, the clock trees and repair add 8% in the lane and 38% at
the top. The lane also holds 2,416 tap cells and 276,479 fill and decap
cells, and the top 2,480 and 745,377.

## Status

**Signed off: SIGNOFF PASS at both levels.** All figures come from run S22
on the RTL of 38df207 and the flow of d8b3bd6, except where the table names
the bench or S21; S22's lane is S21's, whose ECO ran again with the same
result. The RTL is frozen at 38df207 (specification, section 15), where a
read held by fill writes gets its store within four turns (specification,
section 5.7). The run record is `runs/s22_eco_splits.rst`, and S21's,
which laid both levels out on that RTL, `runs/s21_fill_stream.rst`.

The lane gives SIGNOFF PASS (29 checks, with the die area goal, the lock and
the record; setup +2.7 ps, hold +4.2 ps). The top gives SIGNOFF PASS (30
checks with the record, `runs/s22_signoff_top.txt`; recorded again in S22,
`runs/s22_signoff_top_record.txt`); before the new record it read OPEN on
the two record items alone, the fill-limited rate that the fill-stream fix
moved and the endpoints under the exceptions, which follow the number of
clock gate clones (`runs/s22_signoff_top_open.txt`). Flat timing passes in
both modes at SS and FF (setup +8.0 ps, hold +2.4 ps at FF, skew 94.1 ps at
SS), the gate-level workload passes on both final netlists, and the routed
checks pass at both levels. The bench meets the latency and throughput
targets at both levels, and its fillorder and lane_stream runs show that a
job finishes while a long fill stream to its lane goes on. The pending list
is empty.

The top closed on its ECO (bd130c8, d8b3bd6): clock leaves over the slew
limit are split in both directions, with the twin placed where its input
and output wires balance, only leaves above 62 ps at SS are split, and the
routed rounds of swaps make the cells of any path under 2 ps of setup
slack faster on the extracted wires. The history of the closing runs is in
runs/README.rst and the run records.

## Open items

- The switch's cloned clock gates (`u_icg_clone*`) and their first buffers
  stand in a few um at the centre of the spine (about x = 403 to 421 um, y =
  145 to 156 um), where the sinks of many gates overlap. The routing there
  is crowded: the top's detailed route takes about two hours, and in S21 and
  S22 each routing of the ECO and the hold stage stopped in its first one or
  two sessions at a switch flop's scan enable pin without access (DRT-1231)
  before a later session routed clean. A trial of the tree stage on S21's
  placement with gates cloned above 20 um in place of 40 made 1,180 clones
  and stopped in the scan restitch with no clock arrival at a switch flop;
  it is not part of the flow.
- Two runs of the top on two machines with equal figures have not been
  shown. The differences so far came from `optimize_mirroring`, which the
  flow no longer runs (896f528; `runs/s20_repeat.rst`, section 2).
- DRC is judged in the windows that `signoff` draws (372 of the top's
  1,860, 37 of the lane's 182), not over the whole die. Another draw
  (`--seed 2`) passed on S22's layouts at both levels
  (`runs/s22_eco_splits.rst`, section 5).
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
