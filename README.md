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
| `core_clk` setup, lane, SS with OCV | 1.111 ns, slack >= 0 | +2.6 ps routed and extracted (sign-off) | S6 to S19 |
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | +4.4 ps in sign-off and flat timing | S18 |
| Hold at SS and FF | slack >= 0 | lane +1.5 ps at FF in both modes; top -4.6 ps at FF in both modes at one endpoint (sign-off and flat timing) | S18 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload; gate-level workload on S19's final netlists |
| Throughput per lane | 8 coordinates per operand per cycle | 8.000, counted inside its window | bench, workload (B2); gate-level workload on S19's final netlists |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,675 (34,608 routed) | R3, S6 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 (41,024 routed) | S18 |
| Instances over both levels (estimate about 225,000) | none | 317,054 routed with the 48 macros, without tap and fill cells; 338,862 with the tap cells; 3,294,987 with fill and decap cells too | S19 |
| SLVT share | at most 25% of cells | lane 7.0%, top 8.4% (routed) | S18 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 53.3% routed | S3 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay | 600 ps | 520.6 ps at most at SS (flat timing) | S18 |
| Skew | 100 ps | over the flops 89.9 ps at SS, 70.3 ps at FF (108.5 ps at SS with the SRAM clock pins) | S18 |
| Static IR drop | 1.25% per level | lane 0.32% (sign-off figure); top 1.03% | S18 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | both levels: no router violation, LVS trace passes, DRC passes in the windows drawn | S18 |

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
317,006 standard cells and 48 SRAM macros.

## Status

**Not signed off.** The figures above come from run S18 on commit f273bcc,
except where the table names an earlier run or the bench. The RTL is frozen
at 5d599f5 (specification, section 15).

Closed: the lane gives SIGNOFF PASS (S19, with the die area goal). At the top every check passes except
slack, and setup, insertion delay, skew, slew, IR drop, SLVT share, routing,
LVS and DRC in the windows drawn meet their targets. The bench meets the
latency and throughput targets at both levels, with the throughput counted
only inside its window (8.000 coordinates per operand per cycle in every
lane, run B2; `runs/s19_window_hold.rst`).

Open: the top misses hold by 4.6 ps at FF at one endpoint in S18, which
stands in `signoff/pending`, so its sign-off gives SIGNOFF OPEN. Since S18
the lane's early view carries the derate, the top repairs hold to 8 ps
before routing, and a hold stage after the ECO puts routed delay cells on
paths with no cell to swap. Run S19, `make -j2 signoff` from an empty build
folder with these changes (06af461, resumed on b5257c3 with the same stage
inputs), gave SIGNOFF PASS for the lane with the goals included; the top's
ECO routed clean in its fifth routing session, after two ended with a
fault at one corner of lane 2, and met setup (+1.5 ps) and hold (+2.1 ps)
in its own session; the hold stage found nothing to mend. The top's
figures differed between runs because `optimize_mirroring` visits cells in
the order of memory addresses (runs T1 and T2); the flow no longer runs it
(896f528), and the top's grid keeps its M5 straps 1 um clear of the
lanes' side edges (4d05b06). The closing run, S20, started again from
an empty build folder on this flow (6531cb3) and is under way.
The history of the closing runs is in
runs/README.rst and the run records.

## Open items

- Hold at the top: S18 missed by 4.6 ps at one scan hop (listed in
  `signoff/pending`). In S19 the hold stage ran on a routed top for the
  first time and found no endpoint under its 2 ps, but the final netlist
  reads -1.17 ps at FF on the input path from `desc_data[1]`, since the
  ECO, hold and final sessions read the constraints before the parasitics
  and so judged the ports' budgets from a clock without wires; they read
  them again after the parasitics since fd2fade, which has not yet run
  through a layout.
- No run has yet gone from an empty build folder to sign-off on the current
  scripts. S19's top ECO needed five routing sessions at one corner of
  lane 2, where the grid's strap stood 48 nm from the lane; the grid
  change that clears it (4d05b06) and the sessions' rerouting of the nets
  around a lasting marker (5cbe1d5) have not yet run through a layout.
- Two runs of the top on two machines with equal figures have not been
  shown. The cause of the differences so far was traced on one machine:
  `optimize_mirroring` mirrored one tree delay cell differently in a
  repeat of S19's tree stage (T1), and the C library's FMA and AVX2 paths
  changed nothing up to there (T2) (`runs/s20_repeat.rst`, section 2).
  The flow runs no mirroring since 896f528.
- The gate-level workload passed on S19's final netlists (10 cycles,
  8.000), and the hand-off SDC, manifest and withdrawn-shape script ran on
  its final databases (`runs/s20_repeat.rst`); S19's manifests name the
  run "unnamed", since it was started without `RUN`.
- DRC is judged in the windows that `signoff` draws (372 of the top's
  1,860, 37 of the lane's 182), not over the whole die. Another draw
  (`--seed 2`) passed on S19's lane; the top's has not been drawn again.
- The mutant check passes at both levels, and four mutants of its draws
  survive. Each is functionally equivalent at the ports for well-formed
  inputs, so no test can catch it. The reasons, and the runs that reach
  the state in which each would act, are in the mutant record (M1,
  survivors of the current draws). In the lane they are the record FIFO's
  reset gate term (`rtl/sxi_record_fifo.sv`, line 108, `rst_n` stuck at 1)
  and bit 6 of the fine stage's B pointer step (`rtl/sxi_fine.sv`, line
  545, stuck at 0). At the top they are a record FIFO bank write enable in
  lane 7 (`rtl/sxi_record_fifo.sv`, line 104, stuck at 1) and the coarse
  stage's context gate reset term in lane 3 (`rtl/sxi_coarse.sv`, line
  111, stuck at 1). Sign-off's own proofs of them run out of time.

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
