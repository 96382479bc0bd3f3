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

The routed lane (run S3) and top (run S10). In the lane, fine stores A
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

The lane gives SIGNOFF PASS (S9, the same figures as S6). The top's global
route now repairs slew to 60% of the limit, and its ECO repairs slew on
the routed database too (S10, on the routed top of S9). The top's run S10
passes 29 checks: setup (+31.4 ps) and hold (+1.4 ps) in both modes at
every corner, clock slew, IR drop (1.03% VDD against 1.25%), routing, DRC
in the 372 windows drawn, the LVS trace, levels and the function checks.
Only electrical is open: 7 pins over the 0.32 ns slew limit, up to 0.341 ns,
all on one scan enable net of the switch (85 pins up to 0.436 ns in S8).
Run S11 found the cause: the nets' routed slew reads two to three times the
estimates that the repairs work on. It also found that the lanes' timing
views gave their pins no slew limit, so that up to 1.08 ns reached the
lanes' inputs unseen by the flow and by sign-off. The views now carry the
kit's limit, and the top's ECO repairs each net over 90% of it on its own
(run S12); with the new limit the top draws twice the slew repair before
routing, and its registers' clock moved 70 ps later. S12 stopped in the
top's ECO (GRT-0703) before sign-off; the ECO's fix is 6dc6d8b
(`runs/s11_s12_views_flat.rst`).

The flat timing across both levels misses its skew limit. Up to run S11 the
script read the lanes' parasitics before the top's, so that every net from
the top into a lane, the clock included, reached the loads inside with no
wire; read in the right order (run S11's databases), it gives +13.1 ps of
setup at SS and +4.1 ps of hold at FF, insertion up to 565.4 ps, and skew
over the flops of 118.4 ps at SS (limit 100 ps) and 81.7 ps at FF, with 97
pins over the slew limit at SS, 90 of them at the lanes' inputs
(`runs/s11_s12_views_flat.rst`). Every open check of `signoff` stands in
`signoff/pending` with its reason; the flat timing's misses stand in the
table below.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that measured it (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane, SS with OCV | 1.111 ns, slack >= 0 | +2.6 ps routed and extracted (sign-off) | S6 |
| `core_clk` setup, top, SS with OCV | 1.111 ns, slack >= 0 | met (sign-off, +31.4 ps); +13.1 ps in flat timing | S10, S11 |
| Hold at SS and FF | slack >= 0 | met at both levels in both modes (sign-off); +4.1 ps at FF in flat timing | S9, S10, S11 |
| First match, descriptor to record | at most 10 cycles | 10 | bench, workload |
| Throughput per lane | 8 coordinates per operand per cycle | 8.064 | bench, workload |
| Cells per lane (estimate 26,000) | synthesis at most 78,000 | 31,675 | R3 |
| Cells at the top (estimate 16,000) | synthesis at most 48,000 | 29,587 (41,127 routed) | S10 |
| SLVT share | at most 25% of cells | lane 7.0%, top 8.8% (routed) | S9, S10 |
| Lane outline, utilization | about 1.1:1, 52% | 139.3 x 126.6 um, 53.3% routed | S3 |
| Top outline | about 2:1, channels at most 12 um | 590.3 x 303.5 um, channels 11.0 um | R3 |
| Insertion delay, skew | 600 ps, 100 ps | flat timing: 565.4 ps at most at SS; skew over the flops 118.4 ps at SS (missed), 81.7 ps at FF; lane 205 to 264 ps from its pin | S3, S11 |
| Static IR drop | 1.25% per level | lane 0.32% (sign-off figure); top 1.03% | S9, S10 |
| Withdrawn macro | in no netlist | absent at both levels | CI, check_withdrawn |
| Routing, DRC, LVS | clean | lane: no router violation, DRC and LVS trace pass; top: no router violation, LVS trace passes, DRC passes in the windows drawn | S9, S10 |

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
