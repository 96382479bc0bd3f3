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
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | +1.5 ps in sign-off and flat timing | S19 |
| Hold at SS and FF | slack >= 0 | lane +4.2 ps in both modes (S21); top -2.8 ps at FF, -1.2 ps at SS and -0.1 ps at TT in both modes at one endpoint (sign-off), -2.8 ps at FF in flat timing, which timed only `func` then (S19) | S21, S19 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload (S21's RTL); gate-level workload on S19's final netlists |
| Throughput per lane | 8 coordinates per operand per cycle | 8.000, counted inside its window | bench, workload (S21's RTL); gate-level workload on S19's final netlists |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,724 (34,332 routed) | S21 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 (40,142 routed) | S19 |
| Instances over both levels (estimate about 225,000) | none | 317,054 routed with the 48 macros, without tap and fill cells; 338,862 with the tap cells; 3,294,987 with fill and decap cells too | S19 |
| SLVT share | at most 25% of cells | lane 6.7% (S21, final cell report); top 8.2% (S19, `scripts/check_slvt.py`) | S21, S19 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 53.3% routed | S3 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay | 600 ps | 529.8 ps at most at SS (flat timing) | S19 |
| Skew | 100 ps | over the flops 95.4 ps at SS, 70.7 ps at FF (120.3 ps at SS with the SRAM clock pins), flat timing | S19 |
| Static IR drop | 1.25% per level | lane 0.56% on VSS, 0.52% on VDD (S21); top 1.03% (S18) | S21, S18 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | lane: no router violation, LVS trace and DRC in the windows drawn pass (S21); top: the same in S19 | S21, S19 |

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

**Not signed off.** The lane's figures come from run S21 on commit 38df207,
the top's from run S19 on b5257c3, except where the table names an earlier
run or the bench. The RTL is frozen at 38df207 (specification, section 15),
where a read held by fill writes gets its store within four turns
(specification, section 5.7). That change is in the lane only, so the top
needs a layout on it; S21 is that layout, and had reached the top's ECO
when these figures were taken (`runs/s21_fill_stream.rst`).

Closed: the lane gives SIGNOFF PASS in S21 (28 checks, with the die area
goal and the lock; setup +2.7 ps, hold +4.2 ps). The bench meets the latency
and throughput targets at both levels on the RTL of 38df207, and its
fillorder and lane_stream runs show that a job finishes while a long fill
stream to its lane goes on. In S19, on the RTL before the fix, every check of
the top passed except slack.

Open: the top has not been signed off on the current RTL. In S21 its route
left 7 violations after its 30 passes, in one patch of the spine, which the
ECO routes again; its ECO met setup (+3.3 ps) and hold (+1.7 ps) with
threshold swaps before its routing. The top's last sign-off (S19) missed
hold at one input path in both modes, by 2.8 ps at FF, 1.2 ps at SS and
0.1 ps at TT, because its ECO, hold and final sessions judged the port
budget on a clock without wires; they read the constraints again after the
parasitics since fd2fade, and S21 is the first layout with it. The flow's
hold stage puts routed delay cells on paths that have no cell to swap
(since bf363f6). The history of the closing runs is in runs/README.rst and
the run records.

## Open items

- The top on the current RTL: S21's route left 7 violations after its 30
  passes and the ECO's third routing session 2 (27 in its middle passes),
  all in one patch of the spine (x = 411 to 419 um, y = 140 to 162 um)
  around the cells of one switch buffer,
  `u_switch.g_column[2].g_port[0].u_buffer`. S21 was stopped in the
  fourth session, so the top's hold stage, final database, views and sign-off, the
  flat timing, the gate-level workload and the routed checks did not run
  on the current RTL. `signoff/pending` still holds the top's S19 hold
  items, one row for each failing item with its corner and figure.
- Flat timing now times setup at SS and hold at SS and FF in both `func`
  and `shift` (`scripts/flat_timing.py`), with its sessions' log judge
  checked on made-up logs. It has run only on S21's placement estimates, not
  yet on routed databases; S19's flat run timed `func` alone (hold -2.8 ps
  at FF).
- Two runs of the top on two machines with equal figures have not been
  shown. The differences so far came from `optimize_mirroring`, which the
  flow no longer runs (896f528; `runs/s20_repeat.rst`, section 2).
- DRC is judged in the windows that `signoff` draws (372 of the top's
  1,860, 37 of the lane's 182), not over the whole die. Another draw
  (`--seed 2`) passed on S19's lane; the top's has not been drawn again.
- The mutant check passes at both levels, and six mutants of its draws
  survive. Four are older, functionally equivalent at the ports for
  well-formed inputs, with the reasons and runs in the mutant record (M1):
  the record FIFO's reset gate term (`rtl/sxi_record_fifo.sv`, line 108),
  bit 6 of the fine stage's B pointer step (`rtl/sxi_fine.sv`, line 545),
  a record FIFO bank write enable in lane 7 (`rtl/sxi_record_fifo.sv`,
  line 104) and the coarse stage's context gate reset term in lane 3
  (`rtl/sxi_coarse.sv`, line 111). Two are in the write buffer's count of
  held reads and change only the cycle of some beats: the fine read flag
  of lane 5 (`rtl/sxi_lane.sv`, line 223), since a fine stream leaves free
  turns in every credit round trip, and bit 1 of the count in lane 0
  (`rtl/sxi_write_buffer.sv`, line 115), which makes reads wait less
  (`runs/s21_fill_stream.rst`, section 3). Sign-off's own proofs of them
  run out of time.
- The fill-limited rate of the fillrate run fell from 0.747 to 0.731 with
  the fix, since summary writes now give way to coarse steps that wait
  behind them; `runs/signoff.csv` holds the new lane figure, and the top's
  record check will read the old one until the top is recorded again.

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
