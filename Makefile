# =============================================================================
# Makefile : synthesis and physical flow of the intersector
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD     ?= build
THREADS   ?= 4
# Detailed routing is most of a level's run time and takes more threads.
ROUTE_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
RTL       ?= rtl/sxi_pkg.sv $(filter-out rtl/sxi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  ?=

YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff

export FLOW_HOME THREADS RTL SDC_FUNC
export LIB_CACHE := $(BUILD)/lib

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: all synth-lane synth-top lane-floorplan lane-pdn lane-gplace lane-place \
        lane-cts lane-grt lane-route lane-eco lane-hold lane-final lane-gds lane-abstract ci-lane \
        top-floorplan top-pdn top-gplace top-place top-cts top-grt top-route top-eco top-hold \
        top-final top-gds top-abstract views signoff clean

all: top-gds

synth-lane:     $(BUILD)/sxi_lane/synth.v
lane-floorplan: $(BUILD)/sxi_lane/floorplan.odb
lane-pdn:       $(BUILD)/sxi_lane/pdn.odb
lane-gplace:    $(BUILD)/sxi_lane/gplace.odb
lane-place:     $(BUILD)/sxi_lane/place.odb $(BUILD)/sxi_lane/images/place.png
lane-cts:       $(BUILD)/sxi_lane/cts.odb
lane-grt:       $(BUILD)/sxi_lane/grt.odb
lane-route:     $(BUILD)/sxi_lane/route.odb
lane-eco:       $(BUILD)/sxi_lane/eco.odb
lane-hold:      $(BUILD)/sxi_lane/hold.odb
lane-final:     $(BUILD)/sxi_lane/final.odb $(BUILD)/sxi_lane/images/final.png
lane-gds:       $(BUILD)/sxi_lane/final.gds
lane-abstract:  $(BUILD)/sxi_lane/abstract/sxi_lane.lef

synth-top:      $(BUILD)/sxi_top/synth.v
top-floorplan:  $(BUILD)/sxi_top/floorplan.odb
top-pdn:        $(BUILD)/sxi_top/pdn.odb
top-gplace:     $(BUILD)/sxi_top/gplace.odb
top-place:      $(BUILD)/sxi_top/place.odb $(BUILD)/sxi_top/images/place.png
top-cts:        $(BUILD)/sxi_top/cts.odb
top-grt:        $(BUILD)/sxi_top/grt.odb
top-route:      $(BUILD)/sxi_top/route.odb
top-eco:        $(BUILD)/sxi_top/eco.odb
top-hold:       $(BUILD)/sxi_top/hold.odb
top-final:      $(BUILD)/sxi_top/final.odb $(BUILD)/sxi_top/images/final.png
top-gds:        $(BUILD)/sxi_top/final.gds
top-abstract:   $(BUILD)/sxi_top/abstract/sxi_top.lef

ci-lane: $(BUILD)/sxi_lane/gplace.odb
	$(call openroad,sxi_lane,check)

include flow/checks.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each part writes its verdict to $(BUILD)/ci/NAME.ok or NAME.fail, and the
# summary line counts them. SIGNOFF OPEN and PARTIAL exit 0, FAIL exits 1.

CI_PARTS = bench-lane bench-top flow-lane early-lane early-top checks scripts

.PHONY: ci $(addprefix ci-,$(CI_PARTS))

ci:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	-$(MAKE) --no-print-directory -k -j 3 $(addprefix ci-,$(CI_PARTS))
	@passed=$$(ls $(BUILD)/ci/*.ok 2>/dev/null | wc -l); \
	 failed=$$(( $(words $(CI_PARTS)) - passed )); \
	 for part in $(CI_PARTS); do \
	   if [ -e $(BUILD)/ci/$$part.ok ]; then echo "ci: $$part passed"; else echo "ci: $$part FAILED"; fi; \
	 done; \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0

ci_verdict = && touch $(BUILD)/ci/$1.ok

ci-bench-lane:
	$(SIGNOFF) run signoff/sxi_lane.toml --only lock,design,bench,coverage,mutants -j 3 \
	  --out $(BUILD)/signoff/ci_bench_lane $(call ci_verdict,bench-lane)

ci-bench-top:
	$(SIGNOFF) run signoff/sxi_top.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(BUILD)/signoff/ci_bench_top $(call ci_verdict,bench-top)

ci-flow-lane:
	$(MAKE) --no-print-directory ci-lane $(call ci_verdict,flow-lane)

ci-early-lane: ci-flow-lane
	$(SIGNOFF) run signoff/sxi_lane.toml --early $(BUILD)/sxi_lane/gplace.odb \
	  --out $(BUILD)/signoff/ci_early_lane $(call ci_verdict,early-lane)

ci-early-top: $(BUILD)/sxi_top/synth.v
	$(SIGNOFF) run signoff/sxi_top.toml --early $(BUILD)/sxi_top/synth.v \
	  --out $(BUILD)/signoff/ci_early_top $(call ci_verdict,early-top)

ci-checks: ci-flow-lane $(BUILD)/sxi_top/synth.v
	python3 scripts/check_withdrawn.py --self-test
	python3 scripts/check_withdrawn.py --flow sxi_lane --flow sxi_top \
	  $(BUILD)/sxi_lane/synth.v $(BUILD)/sxi_top/synth.v $(BUILD)/sxi_lane/gplace.odb
	python3 scripts/check_floorplan.py --level sxi_lane $(BUILD)/sxi_lane/gplace.odb
	python3 scripts/check_slvt.py $(BUILD)/sxi_lane/synth.v $(BUILD)/sxi_top/synth.v \
	  $(BUILD)/sxi_lane/gplace.odb $(call ci_verdict,checks)

# The four-state reset check on the RTL of both levels, the sustained rate
# on a gapped workload, and the scan shift through both chains of the lane
# placed by ci-flow-lane.
ci-scripts: ci-flow-lane
	$(MAKE) --no-print-directory xcheck-lane xcheck-top
	$(MAKE) --no-print-directory throughput-gaps
	$(MAKE) --no-print-directory scan-sim-lane CHECK_STAGE=gplace $(call ci_verdict,scripts)

clean:
	rm -rf $(BUILD)/sxi_lane $(BUILD)/sxi_top $(BUILD)/lib $(BUILD)/handoff

# -----------------------------------------------------------------------------
# Hand-off and sign-off
# -----------------------------------------------------------------------------

RUN           ?= unnamed
HANDOFF_STAGE ?= final
SIGNOFF_HOME  ?= /opt/signoff
STA           ?= sta
modes          = func shift

# Generated SDC of each mode
handoff_sdc = $(foreach mode,$(modes),$(BUILD)/$1/sdc/$1.$(mode).sdc)

# Files of build/handoff/LEVEL, which the manifest lists
handoff_names = $1.gds $1.lef $(foreach corner,ss tt ff,$1_$(corner).lib) $1.v \
                $(foreach corner,ss ff,$1_$(corner).spef) $(foreach mode,$(modes),$1.$(mode).sdc) \
                $1.odb

handoff_files = $(BUILD)/$1/final.gds $(BUILD)/$1/final.v \
                $(foreach corner,ss ff,$(BUILD)/$1/final_$(corner).spef) \
                $(BUILD)/$1/abstract/$1.lef \
                $(foreach corner,ss ff tt,$(BUILD)/$1/abstract/$1_$(corner).lib) \
                $(call handoff_sdc,$1) $(BUILD)/$1/final.odb

# Views and layout of both levels, gathered for the chip.
views: views-sxi_lane views-sxi_top
	@ls -l $(BUILD)/handoff/*

views-sxi_lane views-sxi_top: views-%: $$(call handoff_files,$$*)
	rm -rf $(BUILD)/handoff/$*
	mkdir -p $(BUILD)/handoff/$*
	cp $(BUILD)/$*/final.gds $(BUILD)/handoff/$*/$*.gds
	cp $(BUILD)/$*/final.v   $(BUILD)/handoff/$*/$*.v
	cp $(BUILD)/$*/final.odb $(BUILD)/handoff/$*/$*.odb
	for corner in ss ff; do \
	  cp $(BUILD)/$*/final_$$corner.spef $(BUILD)/handoff/$*/$*_$$corner.spef; \
	done
	cp $(BUILD)/$*/abstract/$*.lef $(foreach corner,ss ff tt,$(BUILD)/$*/abstract/$*_$(corner).lib) \
	   $(call handoff_sdc,$*) $(BUILD)/handoff/$*/
	python3 scripts/manifest.py --level $* --run $(RUN) --out $(BUILD)/handoff/$*/MANIFEST \
	  $(addprefix $(BUILD)/handoff/$*/,$(call handoff_names,$*))

# The constraints source the sign-off tool's budget procedures, which a chip
# team may not have. Each mode is therefore written out by write_sdc on the
# routed database, then read back in plain OpenSTA with the netlist, and
# refused if it still names the tool's install path. With
# HANDOFF_STAGE=gplace the SDC is written from the placed level without
# parasitics, which tries the scripts before a routed database exists. Its
# netlist gplace.v is then written by hand.
handoff_spef    = $(if $(filter final,$(HANDOFF_STAGE)),$(foreach corner,ss ff,$(BUILD)/$1/final_$(corner).spef))
handoff_netlist = $(BUILD)/$1/$(HANDOFF_STAGE).v

define handoff_sdc_rule
$(BUILD)/$1/sdc/$1.$2.sdc: $$$$(call session,$1,final) constraints/$1.$2.sdc \
    $(BUILD)/$1/$(HANDOFF_STAGE).odb $(call handoff_spef,$1) $(call handoff_netlist,$1) \
    flow/lib/handoff_sdc.tcl flow/lib/handoff_readback.tcl
	@mkdir -p $$(@D) $(BUILD)/$1/logs
	MODE=$2 HANDOFF_STAGE=$(HANDOFF_STAGE) OUT_FILE=$$@ LEVEL=$1 BUILD_DIR=$(BUILD)/$1 \
	  BLOCK_VIEWS=abstract THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/handoff_sdc.tcl 2>&1 | \
	  tee $(BUILD)/$1/logs/handoff_sdc_$2.log
	SDC_FILE=$$@ NETLIST=$(call handoff_netlist,$1) HANDOFF_STAGE=$(HANDOFF_STAGE) LEVEL=$1 BUILD_DIR=$(BUILD)/$1 \
	  BLOCK_VIEWS=abstract THREADS=$(THREADS) \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) flow/lib/handoff_readback.tcl 2>&1 | \
	  tee $(BUILD)/$1/logs/handoff_readback_$2.log
	@if grep -n -F '$(SIGNOFF_HOME)' $$@; then \
	  echo "handoff_sdc: $$@ names $(SIGNOFF_HOME)"; exit 1; fi
endef

$(foreach level,sxi_lane sxi_top,$(foreach mode,$(modes),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# The sign-off configurations read build/, so this target runs only there.
# Every part runs, and the target fails if any of them failed. With -j2 the
# lane's sign-off runs while the top is still in its ECO, and the scripts
# beside the top's sign-off. The top's run reads the lane's result, so it
# waits for it.
SIGNOFF_JOBS_sxi_lane ?= 4
SIGNOFF_JOBS_sxi_top  ?= 8

.PHONY: views-sxi_lane views-sxi_top signoff-sxi_lane signoff-sxi_top signoff-scripts

# A part that fails leaves a mark in signoff-failed/, and the target then
# fails.
signoff:
	@test "$$(realpath $(BUILD))" = "$$(realpath build)" || \
	  { echo "signoff reads build/LEVEL: run with BUILD=build"; exit 1; }
	rm -rf $(BUILD)/signoff-failed
	mkdir -p $(BUILD)/signoff-failed
	$(MAKE) --no-print-directory -k signoff-sxi_lane signoff-sxi_top signoff-scripts || \
	  touch $(BUILD)/signoff-failed/make
	@if ls $(BUILD)/signoff-failed/* >/dev/null 2>&1; then \
	  echo "signoff: failed: $$(ls $(BUILD)/signoff-failed | tr '\n' ' ')"; exit 1; fi

signoff-sxi_lane signoff-sxi_top: signoff-%: views-%
	mkdir -p $(BUILD)/signoff-failed
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) || touch $(BUILD)/signoff-failed/$*

signoff-sxi_top: | signoff-sxi_lane

signoff-scripts: views
	mkdir -p $(BUILD)/signoff-failed
	$(MAKE) --no-print-directory -k checks-routed flat-timing gate-workload || touch $(BUILD)/signoff-failed/scripts

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# A stage reruns when the content of one of its inputs changes. Each stage
# keeps the hash of its inputs in LEVEL/hash/STAGE, and that file is rewritten
# only when the hash differs.

# The second argument names the views of the hardened levels that a stage
# reads: early (from their global route) or final (from their routed
# database).
session = flow/lib/setup.tcl flow/lib/session.tcl flow/$1/setup.tcl \
          $(or $(SDC_FUNC),$(wildcard constraints/$1.func.sdc)) $(blocks_$1_$2)

lane_views = $(BUILD)/sxi_lane/$1/sxi_lane.lef \
             $(foreach corner,ss ff tt,$(BUILD)/sxi_lane/$1/sxi_lane_$(corner).lib)
blocks_sxi_top_early = $(call lane_views,abstract_early)
blocks_sxi_top_final = $(call lane_views,abstract)

# Stages that read the early views
early_stages = floorplan pdn gplace place cts grt route images_place

inputs_synth     = $(RTL) flow/synth/synth.tcl flow/lib/setup.tcl flow/$1/setup.tcl
inputs_floorplan = $(call session,$1,early) $(BUILD)/$1/synth.v flow/lib/floorplan.tcl \
                   flow/$1/floorplan.tcl flow/$1/pins.tcl $(wildcard flow/scan/swap.tcl)
inputs_pdn       = $(call session,$1,early) $(BUILD)/$1/floorplan.odb flow/lib/pdn.tcl flow/$1/pdn.tcl \
                   $(wildcard flow/$1/pdn_after.tcl)
inputs_gplace    = $(call session,$1,early) $(BUILD)/$1/pdn.odb flow/lib/gplace.tcl \
                   flow/$1/pins.tcl $(wildcard flow/$1/placement.tcl flow/scan/stitch.tcl flow/scan/nets.tcl)
inputs_place     = $(call session,$1,early) $(BUILD)/$1/gplace.odb flow/lib/place.tcl \
                   $(wildcard flow/$1/placement.tcl)
inputs_cts       = $(call session,$1,early) $(BUILD)/$1/place.odb flow/lib/cts.tcl flow/$1/clock.tcl \
                   flow/scan/restitch.tcl flow/scan/nets.tcl $(wildcard flow/$1/grt.tcl)
inputs_grt       = $(call session,$1,early) $(BUILD)/$1/cts.odb flow/lib/grt.tcl \
                   $(wildcard flow/$1/grt.tcl)
inputs_route     = $(call session,$1,early) $(BUILD)/$1/grt.odb flow/lib/route.tcl flow/lib/markers.tcl
inputs_eco       = $(call session,$1,final) $(BUILD)/$1/route.odb flow/lib/eco.tcl flow/lib/eco_route.tcl \
                   flow/lib/eco_hold.tcl flow/lib/vt_swap.tcl flow/lib/route_sessions.tcl \
                   flow/lib/markers.tcl flow/lib/slew.tcl \
                   $(wildcard flow/$1/eco.tcl)
inputs_hold      = $(call session,$1,final) $(BUILD)/$1/eco.odb flow/lib/hold.tcl flow/lib/eco_hold.tcl \
                   flow/lib/slew_move.tcl flow/lib/slew.tcl \
                   flow/lib/eco_route.tcl flow/lib/route_sessions.tcl flow/lib/markers.tcl \
                   flow/lib/vt_swap.tcl $(wildcard flow/$1/eco.tcl)
inputs_final     = $(call session,$1,final) $(BUILD)/$1/hold.odb flow/lib/final.tcl flow/lib/port_names.tcl
inputs_gds       = flow/lib/setup.tcl flow/$1/setup.tcl flow/lib/gds.tcl \
                   $(BUILD)/$1/final.odb $(layout_$1)
inputs_abstract  = $(call session,$1,final) $(BUILD)/$1/final.odb flow/lib/abstract.tcl flow/lib/slew.tcl \
                   flow/lib/view_derate.tcl
inputs_abstract_early = $(call session,$1,final) $(BUILD)/$1/grt.odb flow/lib/abstract.tcl flow/lib/slew.tcl \
                        flow/lib/view_derate.tcl

layout_sxi_top = $(BUILD)/sxi_lane/final.gds

inputs_images_place = $(BUILD)/$1/place.odb flow/lib/images.tcl
inputs_images_final = $(BUILD)/$1/final.odb flow/lib/images.tcl

stages = synth floorplan pdn gplace place cts grt route eco hold final gds abstract abstract_early \
         images_place images_final

# Each rule names its files for both levels, so that make keeps every one
# as an ordinary target.
levels = sxi_lane sxi_top
each   = $(foreach level,$(levels),$(BUILD)/$(level)/$1)

$(foreach stage,$(stages),$(eval \
  $(call each,hash/$(stage)): $(BUILD)/%/hash/$(stage): $$$$(call inputs_$(stage),$$$$*) FORCE ; $$(hash)))

# A stage's recipe leaves hash/STAGE.pending until it has finished, since
# a stage may write its database before its last step (the ECO saves its
# swaps before routing them) and a session that is stopped runs no cleanup.
# A hash with such a mark is rewritten, so that the stage runs again.
define hash
@mkdir -p $(@D)
@if [ -e $@.pending ]; then rm -f $@; fi
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "threads $(call stage_threads,$(@F))"; } | sed 's|$(BUILD)/||' > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# The routing stages run at their own thread count, which their hashes
# record.
threads_route = $(ROUTE_THREADS)
threads_eco   = $(ROUTE_THREADS)
threads_hold  = $(ROUTE_THREADS)
stage_threads = $(or $(threads_$1),$(THREADS))

# Views of the hardened levels that each stage reads (setup.tcl)
$(foreach stage,$(early_stages),$(eval views_$(stage) = abstract_early))
$(foreach stage,eco hold final gds abstract images_final,$(eval views_$(stage) = abstract))
views_images_place = abstract_early
views_images_final = abstract

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

begin_stage = @mkdir -p $(BUILD)/$1/hash && touch $(BUILD)/$1/hash/$2.pending
end_stage   = @rm -f $(BUILD)/$1/hash/$2.pending

define openroad
@mkdir -p $(BUILD)/$1/logs
$(call begin_stage,$1,$2)
LEVEL=$1 BUILD_DIR=$(BUILD)/$1 BLOCK_VIEWS=$(views_$2) THREADS=$(call stage_threads,$2) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(call stage_threads,$2) \
  flow/lib/$2.tcl 2>&1 | tee $(BUILD)/$1/logs/$2.log
$(call end_stage,$1,$2)
endef

$(call each,synth.v): $(BUILD)/%/synth.v: $(BUILD)/%/hash/synth
	@mkdir -p $(@D)/logs
	$(call begin_stage,$*,synth)
	LEVEL=$* BUILD_DIR=$(@D) $(YOSYS) -c flow/synth/synth.tcl > $(@D)/logs/synth.log 2>&1
	$(call end_stage,$*,synth)
	@cat $(@D)/reports/synth_cells.rpt

$(foreach stage,floorplan pdn gplace place cts grt route eco hold final,$(eval \
  $(call each,$(stage).odb): $(BUILD)/%/$(stage).odb: $(BUILD)/%/hash/$(stage) ; \
    $$(call openroad,$$*,$(stage))))

# The route stage also writes the parasitics that the ECO reads.
$(call each,route.spef): $(BUILD)/%/route.spef: $(BUILD)/%/route.odb ;

# The final stage also writes final.def, final.v and the SPEF of each corner.
$(foreach file,final.v final.def final_ss.spef final_ff.spef,$(eval \
  $(call each,$(file)): $(BUILD)/%/$(file): $(BUILD)/%/final.odb ;))

$(call each,final.gds): $(BUILD)/%/final.gds: $(BUILD)/%/hash/gds
	$(call openroad,$*,gds)

# The layout pictures need the GUI build of OpenROAD, run without a display.
$(call each,images/place.png): $(BUILD)/%/images/place.png: $(BUILD)/%/hash/images_place
	$(call images,$*,place)

$(call each,images/final.png): $(BUILD)/%/images/final.png: $(BUILD)/%/hash/images_final
	$(call images,$*,final)

define images
@mkdir -p $(BUILD)/$1/images $(BUILD)/$1/logs
$(call begin_stage,$1,images_$2)
STAGE=$2 LEVEL=$1 BUILD_DIR=$(BUILD)/$1 BLOCK_VIEWS=$(views_images_$2) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit \
  flow/lib/images.tcl 2>&1 | tee $(BUILD)/$1/logs/images_$2.log
@test -s $(BUILD)/$1/images/$2.png
$(call end_stage,$1,images_$2)
endef

# Timing models are written one corner per session. With several corners
# loaded, every view would get the slow corner's clock to output.
define abstract
$(BUILD)/$1/abstract/$1.lef: $(BUILD)/$1/hash/abstract
	@mkdir -p $$(@D) $(BUILD)/$1/logs
	$$(call begin_stage,$1,abstract)
	for corner in ss ff tt; do \
	  CORNERS=$$$$corner LEVEL=$1 BUILD_DIR=$(BUILD)/$1 $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) flow/lib/abstract.tcl 2>&1 | tee $(BUILD)/$1/logs/abstract_$$$$corner.log; \
	done
	$$(call end_stage,$1,abstract)

$(BUILD)/$1/abstract/$1_%.lib: $(BUILD)/$1/abstract/$1.lef ;
endef

$(foreach level,$(levels),$(eval $(call abstract,$(level))))

# Views from the global route, for the stages of the top up to detailed
# routing.
$(BUILD)/sxi_lane/abstract_early/sxi_lane.lef: $(BUILD)/sxi_lane/hash/abstract_early
	@mkdir -p $(@D) $(BUILD)/sxi_lane/logs
	$(call begin_stage,sxi_lane,abstract_early)
	for corner in ss ff tt; do \
	  ABSTRACT_STAGE=grt CORNERS=$$corner LEVEL=sxi_lane BUILD_DIR=$(BUILD)/sxi_lane \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/abstract.tcl 2>&1 | \
	    tee $(BUILD)/sxi_lane/logs/abstract_early_$$corner.log; \
	done
	$(call end_stage,sxi_lane,abstract_early)

$(BUILD)/sxi_lane/abstract_early/sxi_lane_%.lib: $(BUILD)/sxi_lane/abstract_early/sxi_lane.lef ;
