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

The routed lane (run S3) and top (run S18). In the lane, fine stores A
(west) and B (east) face the compare logic, the summary stores sit at the
north centre and the pins on the south edge. At the top, the eight lanes
stand in two rows, and the spine between them holds the distributor, the
dispatcher, the result switch and the registers.

**Status: not signed off.** The lane gives SIGNOFF PASS; the top misses
hold by 4.6 ps at FF at one endpoint (run S18, on f273bcc), which stands
in `signoff/pending`. The RTL is frozen at 5d599f5 (specification,
section 15).

Up to run S17 both levels gave SIGNOFF PASS (runs S16 and S17, on the
scripts of 759a981 and on 98fa8db, each `make -j2 signoff` from an empty
build folder on a machine of its own). That pass rested on the lanes'
timing views, through which the top's sign-off reads the lanes, and those
views were wrong: `write_timing_model` times a level's setup and hold
checks with no on-chip variation derate, so the top credited every lane
input with up to 11.2 ps of hold at FF and 37.3 ps of setup at SS that it
did not have (`runs/s17_s18_views.rst`, section 2). This was the cause of
the 8 ps by which flat timing read hold at lane 7's scan inputs worse than
sign-off did since run S15. Run S17's layout still meets setup and hold
when timed with corrected views (hold +1.4 ps at lane 7's `scan_in[1]`),
and flat timing on it passes (hold +2.4 ps at FF, at that pin).

Since f273bcc the routed views carry the derate: the abstract session
times each check again, holds the view's value to the check timed without
derate (within 0.05 ps, else it fails) and writes the derated value.
Run S18 built the top again from its ECO with these views (from a copy of
S17's earlier stages, whose inputs are unchanged). The ECO's repair then
put in 9 hold buffers that S17 had not needed, and after its routing a
split clock leaf delayed the capture clock of a scan hop between two
switch flops by 14.8 ps; the ECO's routed hold round, which only swaps
threshold flavours, found no cell to slow on a path that has none between
its flops. Sign-off and flat timing both read hold -4.6 ps at FF there;
every other check of the top passes (setup +4.4 ps at SS). The routed
hold round that this needs, with a delay cell on the data net routed in
the ECO's sessions, is not written yet.

Both levels are routed with no router violation. `make -j2 signoff` has
run in one go from an empty build folder four times (runs S9, S11, S16
and S17), in 2 h 23 min to 3 h 25 min.
The top's figures from the clock tree on differ between machines of the
same kind (S13, S15 and S17 on two of them, S16 on a third; cause not
traced), while the lane and the top's placement repeat exactly
(`runs/s16_one_go.rst`, section 2). The DRC check runs the kit's deck on
the windows that `signoff` draws (372 of the top's 1,860, 37 of the
lane's 182), not on the whole die.

The flat timing script joins the top's parasitics to the lanes' and takes
the port budgets from the mean arrival over the top's own registers, as
sign-off does. On S18 it reads setup +4.4 ps at SS and hold -4.6 ps at FF
(the path that sign-off names), insertion up to 520.6 ps (limit 600 ps),
skew over the flops of 89.9 ps at SS (limit 100 ps; 108.5 ps with the
SRAM clock pins) and 70.3 ps at FF, and no pin over its slew or
capacitance limit.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that measured it (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane, SS with OCV | 1.111 ns, slack >= 0 | +2.6 ps routed and extracted (sign-off) | S6 |
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | +4.4 ps in sign-off and flat timing | S18 |
| Hold at SS and FF | slack >= 0 | lane met in both modes (+1.5 ps at FF); top missed: -4.6 ps at FF in both modes at one endpoint (sign-off and flat timing; S17 +4.8 ps through views without derate, +2.4 ps flat) | S18 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload |
| Throughput per lane | 8 coordinates per operand per cycle | 8.064 | bench, workload |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,675 | R3 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 (41,024 routed; 259,317 with the lanes) | S18 |
| SLVT share | at most 25% of cells | lane 7.0%, top 8.4% (routed) | S18 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 53.3% routed | S3 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay, skew | 600 ps, 100 ps | flat timing: 520.6 ps at most at SS; skew over the flops 89.9 ps at SS, 70.3 ps at FF (108.5 ps at SS with the SRAM clock pins); lane 205 to 264 ps from its pin | S3, S18 |
| Static IR drop | 1.25% per level | lane 0.32% (sign-off figure); top 1.03% | S18 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | lane: no router violation, DRC and LVS trace pass; top: no router violation, LVS trace passes, DRC passes in the windows drawn | S18 |

Timing figures rest on the SRAM macros' typical-only Liberty with a 10%
derate.

## Open items

- The top misses hold by 4.6 ps at FF at one endpoint (run S18; listed in
  `signoff/pending`). The ECO's routed hold round swaps threshold flavours
  only; a path with no cell between its flops needs a routed delay cell.
- Run S18 began from a copy of run S17's stages up to the top's route,
  whose inputs f273bcc leaves unchanged, not from an empty build folder.
- The lane view from the global route, which the top's placement, tree
  and routing read, keeps `write_timing_model`'s checks without derate.
- The top's figures from the clock tree on differ between machines of the
  same kind (runs S13, S15 and S17 against S16); the cause is not traced.
- DRC is judged in the windows that `signoff` draws, not over the whole
  die; other draws (`--seed`) were not run.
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
`make lane-gds`, `make lane-abstract`,
`make top-place`, `make top-gds`, `make views` (the hand-off set of both
levels under `build/handoff/`), `make -j2 signoff` (every level from a clean checkout to GDS, then
`signoff run` on both levels and the scripts below; runs S9, S11, S16 and S17),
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
