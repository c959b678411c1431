# Cresset-OGU implementation flow

BUILD ?= build
THREADS ?= 4
SDC_DIR ?= constraints
FLOW_HOME ?= /opt/orfs/flow

export BUILD_DIR := $(BUILD)
export THREADS SDC_DIR FLOW_HOME
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
KLAYOUT := klayout -zz
PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL := $(wildcard rtl/*.sv)
LIBRARY := flow/lib/libs.tcl flow/lib/common.tcl
SLICE := $(BUILD)/ogu_slice
TOP := $(BUILD)/ogu_top
SLICE_VIEWS := $(SLICE)/ogu_slice.lef $(SLICE)/ogu_slice_ss.lib
SLICE_CORNER_VIEWS := $(SLICE)/ogu_slice_tt.lib $(SLICE)/ogu_slice_ff.lib

.PHONY: model all synth floorplan place cts reports images excerpt views cell-counts early ci ci-flow check-floorplan \
  check-floorplan-bad clean-flow
.DELETE_ON_ERROR:
.SECONDARY:

all: place reports images excerpt

# Stages of each level
synth: $(SLICE)/1_synth.v $(TOP)/1_synth.v
floorplan: $(SLICE)/2_floorplan.odb $(TOP)/2_floorplan.odb
place: $(SLICE)/3_place.odb $(TOP)/3_place.odb
views: $(SLICE_VIEWS) $(SLICE_CORNER_VIEWS)
cts: $(SLICE)/4_cts.odb
reports: $(foreach level,$(SLICE) $(TOP),$(foreach mode,func bist,$(level)/reports/3_place_$(mode).rpt))
images: $(SLICE)/3_place.png $(TOP)/3_place.png
excerpt: $(BUILD)/timing_excerpt.txt

# Synthesis
$(BUILD)/%/1_synth.v: $(RTL) flow/synth.tcl flow/lib/libs.tcl
	@mkdir -p $(@D)
	LEVEL=$* yosys -c flow/synth.tcl > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; false)
	@grep -E "cells$$|Chip area" $(@D)/reports/synth_stat.txt

# Floorplan, with the scan swap, taps, grid and pins
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl flow/%/setup.tcl \
    flow/%/floorplan.tcl $(LIBRARY) $(SDC_DIR)/%_func.sdc
	LEVEL=$* $(OPENROAD) flow/lib/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -20 $(@D)/2_floorplan.log; false)
	@grep -E "^floorplan:|^scan: [0-9]" $(@D)/2_floorplan.log

# The top places the slice by its placed abstract and timing model
$(TOP)/2_floorplan.odb: $(SLICE_VIEWS)

# Placement: global, electrical repair, setup repair
$(BUILD)/%/3_1_global.odb: $(BUILD)/%/2_floorplan.odb flow/lib/place.tcl flow/%/setup.tcl $(LIBRARY) \
    $(SDC_DIR)/%_bist.sdc
	LEVEL=$* $(OPENROAD) flow/lib/place.tcl > $(@D)/3_1_global.log 2>&1 || (tail -20 $(@D)/3_1_global.log; false)

$(BUILD)/%/3_2_resize.odb: $(BUILD)/%/3_1_global.odb flow/lib/resize.tcl $(SDC_DIR)/%_shift.sdc
	LEVEL=$* $(OPENROAD) flow/lib/resize.tcl > $(@D)/3_2_resize.log 2>&1 || (tail -20 $(@D)/3_2_resize.log; false)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_2_resize.odb flow/lib/repair.tcl $(SDC_DIR)/%_bist.sdc
	LEVEL=$* $(OPENROAD) flow/lib/repair.tcl > $(@D)/3_place.log 2>&1 || (tail -20 $(@D)/3_place.log; false)

# Clock tree, with setup and hold repair against the tree (slice only so far)
$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/lib/cts.tcl flow/%/clock.tcl $(SDC_DIR)/%_bist.sdc
	LEVEL=$* $(OPENROAD) flow/lib/cts.tcl > $(@D)/4_cts.log 2>&1 || (tail -20 $(@D)/4_cts.log; false)
	@grep -E "^worst slack|^tns" $(@D)/4_cts.log

# Timing by mode at the slow corner
$(BUILD)/%/reports/3_place_func.rpt $(BUILD)/%/reports/3_place_bist.rpt: $(BUILD)/%/3_place.odb flow/lib/report.tcl \
    $(SDC_DIR)/%_func.sdc $(SDC_DIR)/%_bist.sdc
	for mode in func bist; do \
	  LEVEL=$* STAGE=3_place MODE=$$mode $(OPENROAD) flow/lib/report.tcl > $(@D)/3_place_$$mode.log 2>&1 || exit 1; \
	  grep "^report:" $(@D)/3_place_$$mode.log; \
	done

# Summary and worst core-clock endpoints of each report
$(BUILD)/timing_excerpt.txt: $(foreach level,$(SLICE) $(TOP),$(foreach mode,func bist,$(level)/reports/3_place_$(mode).rpt))
	for report in $^; do \
	  echo "== $$report"; head -5 $$report; \
	  awk '/setup group clk$$/ {count = 16} count > 0 {print; count--}' $$report; \
	done > $@
	cat $@

# Slice abstract and timing models for the top, one corner a session and
# from an SDC without a driving cell
$(SLICE)/ogu_slice.lef $(SLICE)/ogu_slice_ss.lib &: $(SLICE)/3_place.odb flow/lib/abstract.tcl $(SDC_DIR)/ogu_slice_func.sdc
	LEVEL=ogu_slice CORNER=SS $(OPENROAD) flow/lib/abstract.tcl > $(SLICE)/abstract_ss.log 2>&1 || (tail -20 $(SLICE)/abstract_ss.log; false)

$(SLICE)/ogu_slice_%.lib: $(SLICE)/3_place.odb flow/lib/abstract.tcl $(SDC_DIR)/ogu_slice_func.sdc
	LEVEL=ogu_slice CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/lib/abstract.tcl > $(SLICE)/abstract_$*.log 2>&1 || \
	  (tail -20 $(SLICE)/abstract_$*.log; false)

# Layout pictures
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/lib/image.tcl flow/lib/image.py
	LEVEL=$* STAGE=3_place $(OPENROAD) flow/lib/image.tcl > $(@D)/image.log 2>&1
	$(KLAYOUT) -r flow/lib/image.py -rd shapes_file=$(@D)/3_place.shapes -rd png_file=$@ -rd width=900

# Cell counts of the top for each walker count
cell-counts: $(SLICE)/1_synth.v
	for walkers in 6 7 8; do \
	  mkdir -p $(BUILD)/walkers_$$walkers/ogu_top; \
	  LEVEL=ogu_top BUILD_DIR=$(BUILD)/walkers_$$walkers PARAM_NUM_WALKERS=$$walkers \
	    yosys -c flow/synth.tcl > $(BUILD)/walkers_$$walkers/ogu_top/1_synth.log 2>&1 || exit 1; \
	  echo "NUM_WALKERS $$walkers: $$(grep -E 'cells$$' $(BUILD)/walkers_$$walkers/ogu_top/reports/synth_stat.txt)"; \
	done
	@echo "ogu_slice: $$(grep -E 'cells$$' $(SLICE)/reports/synth_stat.txt)"

# Constraints and taps before routing, at both levels
early: $(SLICE)/3_place.odb $(TOP)/3_place.odb $(SLICE_CORNER_VIEWS)
	signoff run signoff/ogu_slice.toml --early $(SLICE)/3_place.odb
	signoff run signoff/ogu_top.toml --early $(TOP)/3_place.odb

# Checks of every landing
ci:
	bash scripts/ci.sh

# Slice flow through placement, held to the checks of every landing
ci-flow: $(SLICE)/3_2_resize.odb
	LEVEL=ogu_slice STAGE=3_2_resize $(OPENROAD) flow/lib/ci_checks.tcl
	LEVEL=ogu_slice STAGE=3_2_resize $(OPENROAD) scripts/check_floorplan.tcl

# Floorplan and scan targets on both placed levels
check-floorplan: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	LEVEL=ogu_slice STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=ogu_top STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl

# The same check must fail on a floorplan that breaks the targets
check-floorplan-bad: $(SLICE)/2_floorplan.odb
	LEVEL=ogu_slice STAGE=2_floorplan CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep "^check:" $(SLICE)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi; \
	echo "check-floorplan-bad: the bad floorplan failed as it must"

clean-flow:
	rm -rf $(SLICE) $(TOP)

# Murphi models of the update ordering, run outside CI (about 8 minutes)
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	sh model/murphi/run.sh
