# =============================================================================
# Makefile : synthesis and physical flow of the intersector
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD     ?= build
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
RTL       ?= rtl/sxi_pkg.sv $(filter-out rtl/sxi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  ?=

YOSYS    ?= yosys
OPENROAD ?= openroad

export FLOW_HOME THREADS RTL SDC_FUNC
export LIB_CACHE := $(BUILD)/lib

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: all synth-lane synth-top lane-floorplan lane-pdn lane-gplace lane-place \
        lane-abstract ci-lane top-floorplan top-pdn top-gplace top-place clean

all: lane-place

synth-lane:     $(BUILD)/sxi_lane/synth.v
lane-floorplan: $(BUILD)/sxi_lane/floorplan.odb
lane-pdn:       $(BUILD)/sxi_lane/pdn.odb
lane-gplace:    $(BUILD)/sxi_lane/gplace.odb
lane-place:     $(BUILD)/sxi_lane/place.odb $(BUILD)/sxi_lane/images/place.png
lane-abstract:  $(BUILD)/sxi_lane/abstract/sxi_lane.lef

synth-top:      $(BUILD)/sxi_top/synth.v
top-floorplan:  $(BUILD)/sxi_top/floorplan.odb
top-pdn:        $(BUILD)/sxi_top/pdn.odb
top-gplace:     $(BUILD)/sxi_top/gplace.odb
top-place:      $(BUILD)/sxi_top/place.odb $(BUILD)/sxi_top/images/place.png

ci-lane: $(BUILD)/sxi_lane/gplace.odb
	$(call openroad,sxi_lane,check)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each part writes its verdict to $(BUILD)/ci/NAME.ok or NAME.fail, and the
# summary line counts them. SIGNOFF OPEN and PARTIAL exit 0, FAIL exits 1.

CI_PARTS = bench-lane bench-top flow-lane early-lane early-top checks
SIGNOFF ?= signoff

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
	$(SIGNOFF) run signoff/sxi_lane.toml --only lock,design,bench,mutants -j 2 \
	  --out $(BUILD)/signoff/ci_bench_lane $(call ci_verdict,bench-lane)

ci-bench-top:
	$(SIGNOFF) run signoff/sxi_top.toml --only lock,design,bench,mutants -j 2 \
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

clean:
	rm -rf $(BUILD)/sxi_lane $(BUILD)/sxi_top $(BUILD)/lib

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# A stage reruns when the content of one of its inputs changes. Each stage
# keeps the hash of its inputs in LEVEL/hash/STAGE, and that file is rewritten
# only when the hash differs.

session = flow/lib/setup.tcl flow/lib/session.tcl flow/$1/setup.tcl \
          $(or $(SDC_FUNC),$(wildcard constraints/$1.func.sdc)) $(blocks_$1)

blocks_sxi_top = $(BUILD)/sxi_lane/abstract/sxi_lane.lef \
                 $(foreach corner,ss ff tt,$(BUILD)/sxi_lane/abstract/sxi_lane_$(corner).lib)

inputs_synth     = $(RTL) flow/synth/synth.tcl flow/lib/setup.tcl flow/$1/setup.tcl
inputs_floorplan = $(call session,$1) $(BUILD)/$1/synth.v flow/lib/floorplan.tcl \
                   flow/$1/floorplan.tcl flow/$1/pins.tcl $(wildcard flow/scan/swap.tcl)
inputs_pdn       = $(call session,$1) $(BUILD)/$1/floorplan.odb flow/lib/pdn.tcl flow/$1/pdn.tcl
inputs_gplace    = $(call session,$1) $(BUILD)/$1/pdn.odb flow/lib/gplace.tcl \
                   flow/$1/pins.tcl $(wildcard flow/scan/stitch.tcl)
inputs_place     = $(call session,$1) $(BUILD)/$1/gplace.odb flow/lib/place.tcl
inputs_images    = $(BUILD)/$1/place.odb flow/lib/images.tcl
inputs_abstract  = $(call session,$1) $(BUILD)/$1/place.odb flow/lib/abstract.tcl

stages = synth floorplan pdn gplace place images abstract

# Named here so that make keeps them as ordinary files
$(foreach level,sxi_lane sxi_top,$(foreach stage,$(stages),$(BUILD)/$(level)/hash/$(stage))):

$(BUILD)/%/hash/synth:     $$(call inputs_synth,$$*) FORCE
	$(hash)
$(BUILD)/%/hash/floorplan: $$(call inputs_floorplan,$$*) FORCE
	$(hash)
$(BUILD)/%/hash/pdn:       $$(call inputs_pdn,$$*) FORCE
	$(hash)
$(BUILD)/%/hash/gplace:    $$(call inputs_gplace,$$*) FORCE
	$(hash)
$(BUILD)/%/hash/place:     $$(call inputs_place,$$*) FORCE
	$(hash)
$(BUILD)/%/hash/images:    $$(call inputs_images,$$*) FORCE
	$(hash)
$(BUILD)/%/hash/abstract:  $$(call inputs_abstract,$$*) FORCE
	$(hash)

define hash
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "threads $(THREADS)"; } | sed 's|$(BUILD)/||' > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

define openroad
@mkdir -p $(BUILD)/$1/logs
LEVEL=$1 BUILD_DIR=$(BUILD)/$1 $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  flow/lib/$2.tcl 2>&1 | tee $(BUILD)/$1/logs/$2.log
endef

$(BUILD)/%/synth.v: $(BUILD)/%/hash/synth
	@mkdir -p $(@D)/logs
	LEVEL=$* BUILD_DIR=$(@D) $(YOSYS) -c flow/synth/synth.tcl > $(@D)/logs/synth.log 2>&1
	@cat $(@D)/reports/synth_cells.rpt

$(BUILD)/%/floorplan.odb: $(BUILD)/%/hash/floorplan
	$(call openroad,$*,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/hash/pdn
	$(call openroad,$*,pdn)

$(BUILD)/%/gplace.odb: $(BUILD)/%/hash/gplace
	$(call openroad,$*,gplace)

$(BUILD)/%/place.odb: $(BUILD)/%/hash/place
	$(call openroad,$*,place)

# The layout pictures need the GUI build of OpenROAD, run without a display.
$(BUILD)/%/images/place.png: $(BUILD)/%/hash/images
	@mkdir -p $(@D) $(BUILD)/$*/logs
	LEVEL=$* BUILD_DIR=$(BUILD)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit \
	  flow/lib/images.tcl 2>&1 | tee $(BUILD)/$*/logs/images.log
	@test -s $@

# Timing models are written one corner per session. With several corners
# loaded, every view would get the slow corner's clock to output.
$(BUILD)/sxi_lane/abstract/sxi_lane.lef: $(BUILD)/sxi_lane/hash/abstract
	@mkdir -p $(@D) $(BUILD)/sxi_lane/logs
	for corner in ss ff tt; do \
	  CORNERS=$$corner LEVEL=sxi_lane BUILD_DIR=$(BUILD)/sxi_lane $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) flow/lib/abstract.tcl 2>&1 | tee $(BUILD)/sxi_lane/logs/abstract_$$corner.log; \
	done

$(BUILD)/sxi_lane/abstract/sxi_lane_%.lib: $(BUILD)/sxi_lane/abstract/sxi_lane.lef ;
