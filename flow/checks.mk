# =============================================================================
# checks.mk : scan, reset X, timing and gate workload checks
# =============================================================================

# Stage whose database the scan and timing estimates read. Set it to the
# routed stage once that exists.
CHECK_STAGE ?= place

SCAN_SIM    = python3 scripts/scan_sim.py --build $(BUILD) --stage $(CHECK_STAGE) --threads $(THREADS)
XCHECK      = python3 scripts/xcheck.py
FLAT_TIMING = python3 scripts/flat_timing.py --build $(BUILD) --threads $(THREADS)

.PHONY: checks scan-sim-lane scan-sim-top xcheck-lane xcheck-top xcheck-lane-netlist \
        flat-timing flat-timing-estimate gate-workload checks-routed-lane checks-routed-top \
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

# Routed netlists and parasitics of both levels. The script reports a missing
# file itself, so they are not prerequisites here.
flat-timing:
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

# Withdrawn shape, floorplan and utilization, SLVT share and the scan shift
# on each level's final database and netlist.
checks-routed: checks-routed-lane checks-routed-top

checks-routed-lane: $(BUILD)/sxi_lane/final.odb $(BUILD)/sxi_lane/final.v
	python3 scripts/check_withdrawn.py --flow sxi_lane $(BUILD)/sxi_lane/final.v \
	  $(BUILD)/sxi_lane/final.odb $(BUILD)/sxi_lane/abstract/sxi_lane.lef
	python3 scripts/check_floorplan.py --level sxi_lane \
	  --chains $(BUILD)/sxi_lane/scan_chains_cts.txt $(BUILD)/sxi_lane/final.odb
	python3 scripts/check_slvt.py $(BUILD)/sxi_lane/final.v
	$(MAKE) --no-print-directory scan-sim-lane CHECK_STAGE=final

checks-routed-top: $(BUILD)/sxi_top/final.odb $(BUILD)/sxi_top/final.v
	python3 scripts/check_withdrawn.py --flow sxi_top $(BUILD)/sxi_top/final.v \
	  $(BUILD)/sxi_top/final.odb
	python3 scripts/check_floorplan.py --level sxi_top \
	  --chains $(BUILD)/sxi_top/scan_chains_cts.txt $(BUILD)/sxi_top/final.odb
	python3 scripts/check_slvt.py $(BUILD)/sxi_top/final.v
	$(MAKE) --no-print-directory scan-sim-top CHECK_STAGE=final
