# =============================================================================
# checks.mk : scan, reset X, timing, rate and gate workload checks
# =============================================================================

# Stage whose database the scan and timing estimates read. Set it to the
# routed stage once that exists.
CHECK_STAGE ?= place

SCAN_SIM    = python3 scripts/scan_sim.py --build $(BUILD) --stage $(CHECK_STAGE) --threads $(THREADS)
XCHECK      = python3 scripts/xcheck.py
FLAT_TIMING = python3 scripts/flat_timing.py --build $(BUILD) --threads $(THREADS)

.PHONY: checks scan-sim-lane scan-sim-top xcheck-lane xcheck-top xcheck-lane-netlist \
        flat-timing flat-timing-estimate checks-withdrawn gate-workload checks-routed-lane checks-routed-top \
        checks-routed

checks: scan-sim-lane scan-sim-top xcheck-lane xcheck-top

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

scan-sim-lane: $(BUILD)/sxi_lane/$(CHECK_STAGE).odb
	$(SCAN_SIM) --level sxi_lane

# The top runs with the lane netlist in every lane instance, so every one of
# the 20 chains is shifted end to end.
scan-sim-top: $(BUILD)/sxi_top/$(CHECK_STAGE).odb $(BUILD)/sxi_lane/$(CHECK_STAGE).odb
	$(SCAN_SIM) --level sxi_top

# -----------------------------------------------------------------------------
# Reset X
# -----------------------------------------------------------------------------

xcheck-lane:
	$(XCHECK) --level sxi_lane --work $(BUILD)/sxi_lane/xcheck

xcheck-top:
	$(XCHECK) --level sxi_top --work $(BUILD)/sxi_top/xcheck

xcheck-lane-netlist: $(BUILD)/sxi_lane/synth.v
	$(XCHECK) --level sxi_lane --netlist $< --work $(BUILD)/sxi_lane/xcheck_netlist

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# Routed netlists and parasitics of both levels, timed at both corners in
# both modes. The script reports a missing file itself, so they are not
# prerequisites here. Its log judge is checked on made-up logs first.
flat-timing:
	$(FLAT_TIMING) --self-test
	$(FLAT_TIMING)

flat-timing-estimate: $(BUILD)/sxi_top/$(CHECK_STAGE).odb $(BUILD)/sxi_lane/$(CHECK_STAGE).odb
	$(FLAT_TIMING) --estimate $(CHECK_STAGE)

# -----------------------------------------------------------------------------
# Gate-level workload
# -----------------------------------------------------------------------------

# The routed top with the routed lane in all eight instances. Set both to
# the synthesized netlists to run before routing.
GATE_TOP_NETLIST  ?= $(BUILD)/sxi_top/final.v
GATE_LANE_NETLIST ?= $(BUILD)/sxi_lane/final.v

gate-workload:
	python3 scripts/gate_workload.py --self-test
	python3 scripts/gate_workload.py --top-netlist $(GATE_TOP_NETLIST) \
	  --lane-netlist $(GATE_LANE_NETLIST) --work $(BUILD)/sxi_top/gate_workload --threads $(THREADS)

# -----------------------------------------------------------------------------
# Scripts on the routed databases
# -----------------------------------------------------------------------------

# Floorplan and utilization, SLVT share and the scan shift on each level's
# final database and netlist.
checks-routed: checks-withdrawn checks-routed-lane checks-routed-top

# Withdrawn shape in the run-time macro lists, the synthesized, final and
# hand-off netlists and the final database of each level. The hand-off
# netlists come from make views, which signoff-scripts runs first. The
# script fails on a file that is missing, so none of these is a prerequisite.
checks-withdrawn:
	python3 scripts/check_withdrawn.py --self-test
	python3 scripts/check_withdrawn.py --flow sxi_lane --flow sxi_top \
	  $(foreach level,sxi_lane sxi_top,$(BUILD)/$(level)/synth.v $(BUILD)/$(level)/final.v \
	    $(BUILD)/$(level)/final.odb $(BUILD)/handoff/$(level)/$(level).v) \
	  $(BUILD)/sxi_lane/abstract/sxi_lane.lef

checks-routed-lane: $(BUILD)/sxi_lane/final.odb $(BUILD)/sxi_lane/final.v
	python3 scripts/check_floorplan.py --level sxi_lane \
	  --chains $(BUILD)/sxi_lane/scan_chains_cts.txt $(BUILD)/sxi_lane/final.odb
	python3 scripts/check_slvt.py $(BUILD)/sxi_lane/final.v
	$(MAKE) --no-print-directory scan-sim-lane CHECK_STAGE=final

checks-routed-top: $(BUILD)/sxi_top/final.odb $(BUILD)/sxi_top/final.v
	python3 scripts/check_floorplan.py --level sxi_top \
	  --chains $(BUILD)/sxi_top/scan_chains_cts.txt $(BUILD)/sxi_top/final.odb
	python3 scripts/check_slvt.py $(BUILD)/sxi_top/final.v
	$(MAKE) --no-print-directory scan-sim-top CHECK_STAGE=final

# -----------------------------------------------------------------------------
# Sustained rate on a gapped workload
# -----------------------------------------------------------------------------

# The top testbench runs the throughput_gaps case, in which every lane idles
# one cycle in 129. The target fails unless the printed figure is below 8.0
# and within 0.004 of the figure that the generator derived from the gaps.
# One cycle more or less over the 1032-cycle window moves it by 0.008.
GAPS_CASE  ?= throughput_gaps
GAPS_BENCH ?= tb/sxi_tb.sv
GAPS_WORK   = $(BUILD)/throughput_gaps

.PHONY: throughput-gaps

throughput-gaps:
	rm -rf $(GAPS_WORK)
	mkdir -p $(GAPS_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --cc --main --exe --prefix Vbench --top-module sxi_tb \
	  -j 3 --Mdir $(GAPS_WORK)/obj -o bench -Itb -Irtl \
	  scripts/cell_models.sv $(sort $(wildcard tb/models/*.sv)) $(RTL) $(GAPS_BENCH) > $(GAPS_WORK)/build.log 2>&1
	$(MAKE) --no-print-directory -j 3 -C $(GAPS_WORK)/obj -f Vbench.mk >> $(GAPS_WORK)/build.log 2>&1
	$(GAPS_WORK)/obj/bench +verilator+seed+1 +test=$(GAPS_CASE) +period_ns=1.111 | tee $(GAPS_WORK)/run.log
	grep -q '^BENCH PASS' $(GAPS_WORK)/run.log
	awk '$$1 == "coords_per_cycle" { expected = $$2 } \
	     $$1 == "FIGURE" && $$2 == "coords_per_cycle" { measured = $$3 } \
	     END { if (expected == "" || measured == "") { print "throughput-gaps: no figure"; exit 1 } \
	           printf "throughput-gaps: measured %s, expected %s\n", measured, expected; \
	           if (measured + 0 >= 8.0 || measured - expected > 0.004 || expected - measured > 0.004) exit 1 }' \
	  tests/cases/$(GAPS_CASE)/expected.txt $(GAPS_WORK)/run.log
