# Cresset-OGU implementation flow

BUILD ?= build
# Threads of the simulators and of STA; every OpenROAD stage runs on the
# count pinned in flow/lib/libs.tcl
THREADS ?= 4
SDC_DIR ?= constraints
FLOW_HOME ?= /opt/orfs/flow

# RTL folder, synthesis period and a grade's own flow settings, which the
# 1.2 GHz grade sets
RTL_DIR ?= rtl
SYNTH_PERIOD_PS ?= 909
FLOW_SETTINGS ?=

export BUILD_DIR := $(BUILD)
export THREADS SDC_DIR FLOW_HOME RTL_DIR SYNTH_PERIOD_PS FLOW_SETTINGS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
KLAYOUT := klayout -zz
PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL := $(wildcard $(RTL_DIR)/*.sv)
SLICE_RTL := $(addprefix $(RTL_DIR)/,ogu_pkg.sv ogu_slice.sv ogu_bank.sv ogu_chg_list.sv ogu_clock_gate.sv ogu_grid_ram.sv \
  ogu_list_ram.sv ogu_local_xbar.sv ogu_mbist.sv ogu_reset_sync.sv ogu_ring_node.sv ogu_slice_in.sv ogu_slice_regs.sv \
  ogu_sync.sv)
LIBRARY := flow/lib/libs.tcl flow/lib/common.tcl
SLICE := $(BUILD)/ogu_slice
TOP := $(BUILD)/ogu_top
SLICE_VIEWS := $(SLICE)/ogu_slice.lef $(SLICE)/ogu_slice_ss.lib
SLICE_CORNER_VIEWS := $(SLICE)/ogu_slice_tt.lib $(SLICE)/ogu_slice_ff.lib
MACRO_SIGNOFF_LIBS := $(BUILD)/signoff_views/fakeregfile_128x64.lib $(BUILD)/signoff_views/fakeregfile_64x64.lib

.PHONY: model all synth floorplan place cts reports images excerpt views cell-counts early ci ci-flow check-floorplan \
  check-floorplan-bad clean-flow
.DELETE_ON_ERROR:
.SECONDARY:

all: place reports images excerpt

# Stages of each level
synth: $(SLICE)/1_synth.v $(TOP)/1_synth.v
floorplan: $(SLICE)/2_floorplan.odb $(TOP)/2_floorplan.odb
place: $(SLICE)/3_place.odb $(TOP)/3_place.odb
views: $(SLICE_VIEWS) $(SLICE_CORNER_VIEWS) $(MACRO_SIGNOFF_LIBS)
cts: $(SLICE)/4_cts.odb
reports: $(foreach level,$(SLICE) $(TOP),$(foreach mode,func bist,$(level)/reports/3_place_$(mode).rpt))
images: $(SLICE)/6_final.png $(TOP)/6_final.png
excerpt: $(BUILD)/timing_excerpt.txt

# Synthesis
# The slice depends on its own modules only, so a change at the top keeps it
$(SLICE)/1_synth.v: $(SLICE_RTL)
$(TOP)/1_synth.v: $(RTL)

$(BUILD)/%/1_synth.v: flow/synth.tcl flow/lib/libs.tcl flow/lib/bist_mux_map.v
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

# Clock tree, with setup and hold repair against the tree
$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/lib/cts.tcl flow/%/clock.tcl $(SDC_DIR)/%_bist.sdc
	LEVEL=$* $(OPENROAD) flow/lib/cts.tcl > $(@D)/4_cts.log 2>&1 || (tail -20 $(@D)/4_cts.log; false)
	@grep -E "^arrival|^worst slack|^tns" $(@D)/4_cts.log

# Routing and the final files of the slice; the top's tree and global route
# on the routed slice's views
.PHONY: route final gds top-cts top-route
route: $(SLICE)/5_route.odb
final: $(SLICE)/6_final.odb $(SLICE)/reports/6_final_timing.rpt
gds: $(SLICE)/6_final.gds
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_1_grt.odb

# Global route, with repair on the routes
$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb flow/lib/global_route.tcl
	LEVEL=$* $(OPENROAD) flow/lib/global_route.tcl > $(@D)/5_1_grt.log 2>&1 || (tail -20 $(@D)/5_1_grt.log; false)
	@grep -E "^Total .* / |^worst slack|^tns" $(@D)/5_1_grt.log

# Detailed route, which keeps whatever markers the router leaves
$(BUILD)/%/5_route_drt.odb: $(BUILD)/%/5_1_grt.odb flow/lib/detail_route.tcl
	LEVEL=$* $(OPENROAD) flow/lib/detail_route.tcl > $(@D)/5_route.log 2>&1 || (tail -20 $(@D)/5_route.log; false)
	@grep "Number of violations" $(@D)/5_route.log | tail -1

# Route the nets of isolated markers again; fails on any marker left
$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route_drt.odb flow/lib/route_repair.tcl
	LEVEL=$* $(OPENROAD) flow/lib/route_repair.tcl > $(@D)/5_route_repair.log 2>&1 || \
	  (grep "^route:" $(@D)/5_route_repair.log; tail -5 $(@D)/5_route_repair.log; false)
	@grep "^route:" $(@D)/5_route_repair.log

# The repair must refuse a report with more markers than isolated leftovers
# and one with a line it can't read
.PHONY: route-repair-bad
route-repair-bad: $(SLICE)/5_route_drt.odb
	for case in many_markers:'more than the 50' unparsed:'unparsed line'; do \
	  LEVEL=ogu_slice MARKER_REPORT=tests/cases/route_markers_$${case%%:*}.rpt $(OPENROAD) flow/lib/route_repair.tcl \
	    > $(SLICE)/route_repair_bad.log 2>&1; \
	  status=$$?; grep "route: " $(SLICE)/route_repair_bad.log | tail -1; \
	  if [ $$status -eq 0 ]; then echo "route-repair-bad: $${case%%:*} passed"; exit 1; fi; \
	  grep -qF "$${case#*:}" $(SLICE)/route_repair_bad.log || { echo "route-repair-bad: $${case%%:*} lacks '$${case#*:}'"; exit 1; }; \
	done; \
	echo "route-repair-bad: both bad reports failed as they must"

# Timing repair of each level on its routed database by threshold-voltage
# swaps, timed on an extraction of its own
$(BUILD)/%/5_2_eco.odb: $(BUILD)/%/5_route.odb flow/lib/extract.tcl flow/lib/eco.tcl $(SDC_DIR)/%_bist.sdc
	LEVEL=$* STAGE=5_route $(OPENROAD) flow/lib/extract.tcl > $(@D)/5_route_extract.log 2>&1 || \
	  (tail -20 $(@D)/5_route_extract.log; false)
	LEVEL=$* $(OPENROAD) flow/lib/eco.tcl > $(@D)/5_2_eco.log 2>&1 || (tail -20 $(@D)/5_2_eco.log; false)
	@grep -E "^eco:|^worst slack|^tns|Number of violations" $(@D)/5_2_eco.log | tail -6

# Antenna check, fill, and the database, DEF and netlist
$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def &: $(BUILD)/%/5_2_eco.odb flow/lib/final.tcl
	LEVEL=$* FINAL_INPUT=5_2_eco $(OPENROAD) flow/lib/final.tcl > $(@D)/6_final.log 2>&1 || (tail -20 $(@D)/6_final.log; false)
	@grep -E "violations|Found [0-9]+ " $(@D)/6_final.log || true

# Timing on extracted wires at both corners
$(BUILD)/%/reports/6_final_timing.rpt: $(BUILD)/%/6_final.odb flow/lib/final_report.tcl $(SDC_DIR)/%_bist.sdc
	LEVEL=$* STAGE=6_final $(OPENROAD) flow/lib/final_report.tcl > $(BUILD)/$*/6_final_report.log 2>&1 || \
	  (tail -20 $(BUILD)/$*/6_final_report.log; false)
	@grep -E "^report:|^arrival:" $(BUILD)/$*/6_final_report.log

# Stream out with KLayout. The technology file is a run-time copy that names
# the LEFs by absolute path, because KLayout reads them from the DEF's folder.
# The kit has no layout for the fakeregfiles, so they stay empty cells. A top,
# which merges the slice's GDS (LEVEL_GDS), is streamed by
# scripts/stream_merge.py, which keeps the top's via cells apart from the
# slice's cells of the same name; a slice by the flow's own merge script.
KIT_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEF) $(LEVEL_LEF),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -rd design_name=$* -rd in_def=$< -rd in_files="$(KIT_GDS) $(LEVEL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
	  -r $(if $(LEVEL_GDS),scripts/stream_merge.py,$(FLOW_HOME)/util/def2stream.py) > $(@D)/6_final_gds.log 2>&1 || \
	  (tail -20 $(@D)/6_final_gds.log; false)
	@grep -E "ERROR|WARNING|All LEF" $(@D)/6_final_gds.log || true
endef

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def
	$(stream_gds)

# The top merges the routed slice's layout
$(TOP)/6_final.gds: private LEVEL_LEF = $(SLICE)/ogu_slice.lef
$(TOP)/6_final.gds: private LEVEL_GDS = $(abspath $(SLICE)/6_final.gds)
$(TOP)/6_final.gds: $(SLICE)/6_final.gds $(SLICE)/ogu_slice.lef scripts/stream_merge.py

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
# from an SDC without a driving cell, written from the routed slice unless
# SLICE_VIEW_STAGE names an earlier stage
SLICE_VIEW_STAGE ?= 6_final
$(SLICE)/ogu_slice.lef $(SLICE)/ogu_slice_ss.lib &: $(SLICE)/$(SLICE_VIEW_STAGE).odb flow/lib/abstract.tcl \
    $(SDC_DIR)/ogu_slice_func.sdc
	LEVEL=ogu_slice STAGE=$(SLICE_VIEW_STAGE) CORNER=SS $(OPENROAD) flow/lib/abstract.tcl > $(SLICE)/abstract_ss.log 2>&1 || \
	  (tail -20 $(SLICE)/abstract_ss.log; false)

$(SLICE)/ogu_slice_%.lib: $(SLICE)/$(SLICE_VIEW_STAGE).odb flow/lib/abstract.tcl $(SDC_DIR)/ogu_slice_func.sdc
	LEVEL=ogu_slice STAGE=$(SLICE_VIEW_STAGE) CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/lib/abstract.tcl \
	  > $(SLICE)/abstract_$*.log 2>&1 || (tail -20 $(SLICE)/abstract_$*.log; false)

# The fakeregfile views that sign-off reads: the kit's Liberty without its
# power tables, since the macro power is the specification's
.PHONY: macro-views
macro-views: $(MACRO_SIGNOFF_LIBS)
$(BUILD)/signoff_views/%.lib: $(PLATFORM)/lib/NLDM/%.lib scripts/macro_power_lib.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_lib.py $< $@

# Layout pictures
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/lib/image.tcl flow/lib/image.py
	LEVEL=$* STAGE=3_place $(OPENROAD) flow/lib/image.tcl > $(@D)/image.log 2>&1
	$(KLAYOUT) -r flow/lib/image.py -rd shapes_file=$(@D)/3_place.shapes -rd png_file=$@ -rd width=900

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb flow/lib/image.tcl flow/lib/image.py
	LEVEL=$* STAGE=6_final $(OPENROAD) flow/lib/image.tcl > $(@D)/image_final.log 2>&1
	$(KLAYOUT) -r flow/lib/image.py -rd shapes_file=$(@D)/6_final.shapes -rd png_file=$@ -rd width=900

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
early: $(SLICE)/3_place.odb $(TOP)/3_place.odb $(SLICE_CORNER_VIEWS) $(MACRO_SIGNOFF_LIBS)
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

.PHONY: check-one-gate check-one-gate-bad

# One gate between each register and the macro pin it drives, in functional timing
check-one-gate: $(SLICE)/3_place.odb
	LEVEL=ogu_slice STAGE=3_place $(OPENROAD) scripts/check_one_gate.tcl

# The same check must fail on a slice with an extra gate and a tied macro pin
check-one-gate-bad: $(SLICE)/3_place.odb
	LEVEL=ogu_slice STAGE=3_place CHECK_EDIT=tests/cases/one_gate_bad.tcl \
	  $(OPENROAD) scripts/check_one_gate.tcl > $(SLICE)/check_one_gate_bad.log 2>&1; \
	status=$$?; grep "^check:" $(SLICE)/check_one_gate_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-one-gate-bad: the bad slice passed"; exit 1; fi; \
	for pin in 'g_bank[2].u_grid_ram.u_macro/wdata_in[5] has 2 gates' 'u_list_ram.u_macro/raddr_in[2] has no timed path'; do \
	  grep -qF "FAIL $$pin" $(SLICE)/check_one_gate_bad.log || { echo "check-one-gate-bad: no failure for $$pin"; exit 1; }; \
	done; \
	echo "check-one-gate-bad: the bad slice failed as it must"

clean-flow:
	rm -rf $(SLICE) $(TOP)

# Murphi models of the update ordering, run outside CI (about 8 minutes)
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	sh model/murphi/run.sh

# Scan chains, stitched at global placement, and the shift simulation
$(SLICE)/3_1_global.odb: flow/lib/stitch.tcl constraints/ogu_slice_common.sdc
$(TOP)/3_1_global.odb: flow/lib/stitch.tcl constraints/ogu_top_common.sdc

.PHONY: scan-check scan-check-bad

# Shift a pattern through every chain of both levels at SCAN_STAGE (the
# final databases unless named), with the top's slices taken from the stage
# of their views
SCAN_STAGE ?= 6_final
scan-check: $(SLICE)/$(SCAN_STAGE).odb $(TOP)/$(SCAN_STAGE).odb
	STAGE=$(SCAN_STAGE) scripts/scan_shift.sh ogu_slice
	STAGE=$(SCAN_STAGE) SLICE_STAGE=$(SLICE_VIEW_STAGE) scripts/scan_shift.sh ogu_top

# The same simulation must fail on a slice with one chain cut and one inverted
scan-check-bad: $(SLICE)/3_place.odb
	SCAN_EDIT=tests/cases/scan_cut.tcl scripts/scan_shift.sh ogu_slice > $(SLICE)/scan_check_bad.log 2>&1; \
	status=$$?; grep "^scan" $(SLICE)/scan_check_bad.log; \
	if [ $$status -eq 0 ]; then echo "scan-check-bad: the bad chains passed"; exit 1; fi; \
	echo "scan-check-bad: the bad chains failed as they must"

.PHONY: check-vt-share check-vt-share-bad check-ir-share check-ir-share-bad

# SLVT share of each level and of the whole design, with the slice at the
# stage of its views; VT_STAGE may name an earlier stage of the top
VT_STAGE ?= 6_final
check-vt-share: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(TOP)/$(VT_STAGE).odb
	LEVEL=ogu_slice STAGE=$(SLICE_VIEW_STAGE) $(OPENROAD) scripts/check_vt_share.tcl
	LEVEL=ogu_top STAGE=$(VT_STAGE) SLICE_STAGE=$(SLICE_VIEW_STAGE) $(OPENROAD) scripts/check_vt_share.tcl

# The same check must fail on a slice with cells swapped to SLVT
check-vt-share-bad: $(SLICE)/$(SLICE_VIEW_STAGE).odb
	LEVEL=ogu_slice STAGE=$(SLICE_VIEW_STAGE) CHECK_EDIT=tests/cases/vt_share_bad.tcl \
	  $(OPENROAD) scripts/check_vt_share.tcl > $(SLICE)/check_vt_share_bad.log 2>&1; \
	status=$$?; grep "^check:" $(SLICE)/check_vt_share_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-vt-share-bad: the bad slice passed"; exit 1; fi; \
	grep -q "^check: FAIL ogu_slice SLVT" $(SLICE)/check_vt_share_bad.log || \
	  { echo "check-vt-share-bad: no SLVT share failure"; exit 1; }; \
	echo "check-vt-share-bad: the bad slice failed as it must"

# Static IR drop of both levels and their sum, from the sign-off reports
check-ir-share:
	python3 scripts/check_ir_share.py $(BUILD)/signoff/ogu_slice/report.json $(BUILD)/signoff/ogu_top/report.json

# The same check must fail on a sum over the total and on a report without
# the ir check
check-ir-share-bad:
	for case in "slice_over:FAIL VDD: sum" "slice_no_ir:has no ir check"; do \
	  output=$$(python3 scripts/check_ir_share.py tests/cases/ir_share_bad/$${case%%:*}.json \
	    tests/cases/ir_share_bad/top.json 2>&1); \
	  status=$$?; echo "$$output" | grep -E "^check: (FAIL|ir_share)"; \
	  if [ $$status -eq 0 ]; then echo "check-ir-share-bad: $${case%%:*} passed"; exit 1; fi; \
	  echo "$$output" | grep -qF "$${case#*:}" || { echo "check-ir-share-bad: $${case%%:*} lacks '$${case#*:}'"; exit 1; }; \
	done; \
	echo "check-ir-share-bad: both bad reports failed as they must"

# Gaps at short edges and bends of the metal, over the whole die of each
# level's GDS (scripts/short_edge_gaps.py). LAYOUT_GAPS_DIR names another
# release's build folder: eco-, grade-, eco12- and grade22-layout-gaps.
LAYOUT_GAPS_DIR ?= $(BUILD)
.PHONY: layout-gaps layout-gaps-bad eco-layout-gaps grade-layout-gaps eco12-layout-gaps grade22-layout-gaps
layout-gaps:
	@mkdir -p $(LAYOUT_GAPS_DIR)/layout_gaps
	status=0; \
	python3 scripts/short_edge_gaps.py $(LAYOUT_GAPS_DIR)/ogu_slice/6_final.gds $(LAYOUT_GAPS_DIR)/layout_gaps/ogu_slice.txt \
	  --layers M1,M2,M3,M4,M5,M6 || status=1; \
	python3 scripts/short_edge_gaps.py $(LAYOUT_GAPS_DIR)/ogu_top/6_final.gds $(LAYOUT_GAPS_DIR)/layout_gaps/ogu_top.txt \
	  --layers M1,M2,M3,M4,M5,M6,M7 || status=1; \
	grep -h -E "^(miss|count|faults)" $(LAYOUT_GAPS_DIR)/layout_gaps/ogu_slice.txt $(LAYOUT_GAPS_DIR)/layout_gaps/ogu_top.txt; \
	exit $$status

eco-layout-gaps:
	$(MAKE) layout-gaps LAYOUT_GAPS_DIR=$(ECO)

grade-layout-gaps:
	$(MAKE) layout-gaps LAYOUT_GAPS_DIR=$(GRADE)

eco12-layout-gaps:
	$(MAKE) layout-gaps LAYOUT_GAPS_DIR=$(BUILD)/eco12

grade22-layout-gaps:
	$(MAKE) layout-gaps LAYOUT_GAPS_DIR=$(BUILD)/grade22

# The same check must name each fault drawn in the bad case, one of each rule
# it measures, and pass the good case, which draws the same shapes at legal gaps
layout-gaps-bad:
	@mkdir -p $(BUILD)/layout_gaps_bad
	python3 scripts/short_edge_gaps_cases.py $(BUILD)/layout_gaps_bad/good.gds $(BUILD)/layout_gaps_bad/bad.gds \
	  > $(BUILD)/layout_gaps_bad/rules.txt
	python3 scripts/short_edge_gaps.py $(BUILD)/layout_gaps_bad/good.gds $(BUILD)/layout_gaps_bad/good.txt
	if python3 scripts/short_edge_gaps.py $(BUILD)/layout_gaps_bad/bad.gds $(BUILD)/layout_gaps_bad/bad.txt; then \
	  echo "layout-gaps-bad: the bad case passed"; exit 1; fi
	while read rule; do \
	  grep -q "^count $$rule 1$$" $(BUILD)/layout_gaps_bad/bad.txt || { echo "layout-gaps-bad: $$rule not found"; exit 1; }; \
	done < $(BUILD)/layout_gaps_bad/rules.txt
	@[ $$(grep -c . $(BUILD)/layout_gaps_bad/rules.txt) -eq $$(grep -c "^count " $(BUILD)/layout_gaps_bad/bad.txt) ] || \
	  { echo "layout-gaps-bad: faults beyond the drawn ones"; exit 1; }
	@echo "layout-gaps-bad: every drawn fault was named and the good case passed, as they must"

.PHONY: signoff

# Both levels from sources to GDS, sign-off on each, and the project's own checks
signoff:
	bash scripts/signoff.sh

.PHONY: reset-xcheck reset-xcheck-bad reset-xcheck-ray-bad

# Four-state resets of the top RTL in Icarus, each followed by the RAY_ENABLE
# write and rays, with no control output unknown. XCHECK_DESIGN and XCHECK_SRC
# name another release's design description and patched copy, as the eco-
# targets do (for the grade, grade/ogu_top.json and build/grade/src with
# BUILD=build/grade).
XCHECK_DESIGN ?= design.json
XCHECK_SRC ?= .
XCHECK_RUN = XCHECK_DESIGN=$(XCHECK_DESIGN) XCHECK_SRC=$(XCHECK_SRC) BUILD_DIR=$(BUILD) scripts/reset_xcheck.sh

reset-xcheck:
	$(XCHECK_RUN)

# The same check must fail when the changed-cell valid loses its reset
reset-xcheck-bad:
	@mkdir -p $(BUILD)/xsim
	XCHECK_EDIT=tests/cases/reset_xcheck_bad.sed $(XCHECK_RUN) > $(BUILD)/xsim/reset_xcheck_bad.log 2>&1; \
	status=$$?; grep "^check:" $(BUILD)/xsim/reset_xcheck_bad.log; \
	if [ $$status -eq 0 ]; then echo "reset-xcheck-bad: the bad RTL passed"; exit 1; fi; \
	grep -q "^xcheck: FAIL chg_valid = x" $(BUILD)/xsim/reset_xcheck_bad.log || \
	  { echo "reset-xcheck-bad: chg_valid was not reported unknown"; exit 1; }; \
	echo "reset-xcheck-bad: the bad RTL failed as it must"

# The same check must fail when CONTROL writes never set RAY_ENABLE, so rays
# wait for good after the write
reset-xcheck-ray-bad:
	@mkdir -p $(BUILD)/xsim
	XCHECK_EDIT=tests/cases/reset_xcheck_ray_bad.sed $(XCHECK_RUN) > $(BUILD)/xsim/reset_xcheck_ray_bad.log 2>&1; \
	status=$$?; grep -E "^(check|xcheck: FAIL)" $(BUILD)/xsim/reset_xcheck_ray_bad.log; \
	if [ $$status -eq 0 ]; then echo "reset-xcheck-ray-bad: the bad RTL passed"; exit 1; fi; \
	grep -qE "^xcheck: FAIL .*(ray_ready did not rise|rays taken in)" $(BUILD)/xsim/reset_xcheck_ray_bad.log || \
	  { echo "reset-xcheck-ray-bad: no missing ray_ready or ray was reported"; exit 1; }; \
	echo "reset-xcheck-ray-bad: the bad RTL failed as it must"

.PHONY: flat-timing flat-timing-bad clock-insertion clock-insertion-bad

# Flat timing of both levels on extracted parasitics, every mode at SS and FF,
# from sign-off's files (FLAT_INPUTS=flow takes the flow's 6_final files)
flat-timing:
	scripts/flat_timing.sh

# The same check must fail on a slowed slice input, a late clock leaf and a
# net that lost its parasitics
flat-timing-bad:
	@mkdir -p $(BUILD)/flat/bad
	FLAT_OUT=$(BUILD)/flat/bad FLAT_CORNERS=SS FLAT_MODES=func CHECK_EDIT=tests/cases/flat_timing_bad.tcl \
	  scripts/flat_timing.sh > $(BUILD)/flat/bad/flat_timing_bad.log 2>&1; \
	status=$$?; grep "^check:" $(BUILD)/flat/bad/flat_timing_bad.log; \
	if [ $$status -eq 0 ]; then echo "flat-timing-bad: the bad design passed"; exit 1; fi; \
	for reason in 'FAIL parasitics:' 'FAIL setup WNS' 'FAIL hold WNS' '(crosses top > u_slice0)'; do \
	  grep -qF "$$reason" $(BUILD)/flat/bad/flat_func_SS.log || { echo "flat-timing-bad: no failure for $$reason"; exit 1; }; \
	done; \
	echo "flat-timing-bad: the bad design failed as it must"

# Clock insertion from the clk and ring_clk pins to every flop and macro clock
# pin of both levels, at SS with the late derate
clock-insertion:
	@mkdir -p $(BUILD)/flat
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl | tee $(BUILD)/flat/clock_insertion.log
	@grep -q "^check: clock_insertion PASS" $(BUILD)/flat/clock_insertion.log

# The same check must fail on a slowed clock trunk and an unclocked register
clock-insertion-bad:
	@mkdir -p $(BUILD)/flat/bad
	FLAT_OUT=$(BUILD)/flat/bad CHECK_EDIT=tests/cases/clock_insertion_bad.tcl \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl \
	  > $(BUILD)/flat/bad/clock_insertion_bad.log 2>&1; \
	status=$$?; grep "^check:" $(BUILD)/flat/bad/clock_insertion_bad.log; \
	if [ $$status -eq 0 ]; then echo "clock-insertion-bad: the bad clock passed"; exit 1; fi; \
	for reason in 'sinks unclocked' 'clk reaches a sink at'; do \
	  grep -qF "$$reason" $(BUILD)/flat/bad/clock_insertion_bad.log || { echo "clock-insertion-bad: no failure for $$reason"; exit 1; }; \
	done; \
	echo "clock-insertion-bad: the bad clock failed as it must"

.PHONY: bench-bad eco-bench-bad

# The top testbench must fail on each bad RTL copy in tests/cases/bench_*_bad.sed,
# with the run and the error text named in the file's header. The testbench's
# main process becomes one function of 20 MB of C++, which takes over 15 minutes
# to compile with optimization, so the bad copies are built without it.
# BENCH_SRC names another root of rtl, tb, model and tests, and BENCH_CASES
# other bad copies.
BENCH_SRC ?= .
BENCH_CASES ?= $(BENCH_SRC)/tests/cases/bench_*_bad.sed
BENCH_BAD := $(BUILD)/bench_bad
BENCH_PERIOD_NS ?= 0.909
BENCH_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")
# With BENCH_BAD_SKIP_SWEPT set, the copies that bench-sweep-ci runs (marked
# for the sweep, with a run of one of its tests) are left to it and named.
BENCH_SWEEP_CI_TESTS := resets bist
BENCH_BAD_SKIP_SWEPT ?=
bench-bad:
	@mkdir -p $(BENCH_BAD)
	for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .sed); out=$(BENCH_BAD)/$$name; \
	  if [ -n "$(BENCH_BAD_SKIP_SWEPT)" ] && grep -qx "# sweep: yes" $$case && \
	    grep -qE "^# run: \+test=($$(echo $(BENCH_SWEEP_CI_TESTS) | tr ' ' '|'))( |$$)" $$case; then \
	    echo "bench-bad: $$name left to bench-sweep-ci"; continue; \
	  fi; \
	  file=$$(sed -n 's/^# file: //p' $$case); run=$$(sed -n 's/^# run: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$out; mkdir -p $$out/rtl; cp $(BENCH_SRC)/rtl/*.sv $$out/rtl/; \
	  sed -f $$case $(BENCH_SRC)/$$file > $$out/$$file; \
	  if cmp -s $(BENCH_SRC)/$$file $$out/$$file; then echo "bench-bad: $$name changes nothing"; exit 1; fi; \
	  echo "bench-bad: $$name building"; \
	  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ogu_tb \
	    --output-groups $(THREADS) --output-split-cfuncs 1000 \
	    $(addprefix $(BENCH_SRC)/,tb/ogu_tb_pkg.sv model/ogu_ref_pkg.sv tests/xsim/kit_cells.sv \
	      model/fakeregfile_128x64.sv model/fakeregfile_64x64.sv) \
	    $(addprefix $$out/,$(BENCH_FILES)) $(BENCH_SRC)/tb/ogu_tb.sv \
	    -o bench --Mdir $$out/obj > $$out/build.log 2>&1 || { tail -5 $$out/build.log; exit 1; }; \
	  make -s -C $$out/obj -f Vogu_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> $$out/build.log 2>&1 || \
	    { tail -5 $$out/build.log; exit 1; }; \
	  $$out/obj/bench $$run +period_ns=$(BENCH_PERIOD_NS) > $$out/bench.log 2>&1; \
	  grep -q "^BENCH FAIL" $$out/bench.log || { echo "bench-bad: $$name passed $$run"; exit 1; }; \
	  grep -qF "$$expect" $$out/bench.log || { echo "bench-bad: $$name failed without '$$expect'"; exit 1; }; \
	  grep -m1 "^ERROR" $$out/bench.log; \
	  echo "bench-bad: $$name failed $$run as it must"; \
	done

# The same on the patched copy of release 1.1, whose cases add the ECO's own
eco-bench-bad: eco-src
	$(MAKE) bench-bad BENCH_SRC=$(ECO_SRC) BENCH_BAD=$(ECO)/bench_bad

.PHONY: bench-sweep bench-sweep-ci

# Every testbench run at each core period on releases 1.0 and 1.1, the runs
# that draw at random under ten seeds, and each bad copy with a "# sweep: yes"
# line, which must fail at every period. The script's SWEEP_ variables
# choose other periods, seeds, tests or bad copies.
SWEEP_RELEASES ?= 1.0:. 1.1:$(ECO_SRC)
bench-sweep: eco-src
	SWEEP_RELEASES="$(SWEEP_RELEASES)" SWEEP_OUT=$(BUILD)/bench_sweep scripts/bench_sweep.sh

# The same at two periods on the two runs that depend on the phase of the clocks,
# with the bad copies marked for the sweep whose run is one of those two
bench-sweep-ci: eco-src
	SWEEP_RELEASES="$(SWEEP_RELEASES)" SWEEP_OUT=$(BUILD)/bench_sweep_ci SWEEP_PERIODS="0.833 0.910" \
	  SWEEP_TESTS="$(BENCH_SWEEP_CI_TESTS)" SWEEP_SEEDS="3 5" scripts/bench_sweep.sh

.PHONY: grade-lockstep grade-lockstep-833 grade-lockstep-bad

# Release 1.1's RTL and the grade's in one simulation of every testbench run,
# with every output port of the top compared at every clk and ring_clk edge.
# RELEASE_SRC and GRADE_SRC name the two roots of rtl (with tb, model and
# tests on the release side).
RELEASE_SRC ?= $(ECO_SRC)
grade-lockstep: eco-src grade-src
	RELEASE_SRC=$(RELEASE_SRC) GRADE_SRC=$(GRADE_SRC) LOCKSTEP_OUT=$(BUILD)/lockstep scripts/lockstep.sh

# The same at the grade's 0.833 ns
grade-lockstep-833: eco-src grade-src
	RELEASE_SRC=$(RELEASE_SRC) GRADE_SRC=$(GRADE_SRC) LOCKSTEP_OUT=$(BUILD)/lockstep_833 LOCKSTEP_PERIOD_NS=0.833 \
	  scripts/lockstep.sh

# The same run must fail on every grade copy in tests/cases/lockstep_*bad.sed
# with the text of its expect line. The run lines of a case, if any, name the
# only runs that it needs, and its after line the clk cycle up to which every
# port must still be equal, for a case that differs only in mid-traffic.
LOCKSTEP_BAD := $(BUILD)/lockstep_bad
grade-lockstep-bad: eco-src
	rm -rf $(LOCKSTEP_BAD)
	for case in tests/cases/lockstep_*bad.sed; do \
	  name=$$(basename $$case .sed); out=$(LOCKSTEP_BAD)/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  runs=$$(sed -n 's/^# run: //p' $$case); after=$$(sed -n 's/^# after: //p' $$case); \
	  mkdir -p $$out/src; cp -r $(RELEASE_SRC)/rtl $$out/src/; \
	  sed -f $$case $(RELEASE_SRC)/$$file > $$out/src/$$file; \
	  if cmp -s $(RELEASE_SRC)/$$file $$out/src/$$file; then echo "grade-lockstep-bad: $$name changes nothing"; exit 1; fi; \
	  echo "grade-lockstep-bad: $$name on $${runs:-every run}"; \
	  RELEASE_SRC=$(RELEASE_SRC) GRADE_SRC=$$out/src LOCKSTEP_OUT=$$out/run LOCKSTEP_RUNS="$$runs" scripts/lockstep.sh \
	    > $$out/lockstep.log 2>&1; \
	  status=$$?; grep -E "^lockstep: (built|run|FAIL)" $$out/lockstep.log; \
	  if [ $$status -eq 0 ]; then echo "grade-lockstep-bad: $$name passed"; exit 1; fi; \
	  caught=$$(grep -lF "$$expect" $$out/run/runs/*.log 2>/dev/null | wc -l); \
	  if [ $$caught -eq 0 ]; then echo "grade-lockstep-bad: $$name failed no run with '$$expect'"; exit 1; fi; \
	  first=$$(grep -hF "$$expect" $$out/run/runs/*.log | sed -nE 's/.* at clk cycle ([0-9]+),.*/\1/p' | sort -n | head -1); \
	  earliest=$$(sed -nE 's/^lockstep: FAIL port .* at clk cycle ([0-9]+),.*/\1/p' $$out/run/runs/*.log | sort -n | head -1); \
	  if [ -n "$$after" ] && [ "$${earliest:-0}" -le "$$after" ]; then \
	    echo "grade-lockstep-bad: $$name differs at clk cycle $$earliest, not after $$after"; exit 1; fi; \
	  echo "grade-lockstep-bad: $$name failed as it must, $$caught runs with '$$expect', the first at clk cycle $$first"; \
	done

.PHONY: unit unit-bad

# Unit benches of the bank, the ring stations, the BIST controller, the slice
# and the top on slice stand-ins, each built from its own file list
UNIT_BENCHES := ogu_bank_tb ogu_ring_tb ogu_mbist_tb ogu_slice_tb ogu_top_tb
unit:
	@mkdir -p $(BUILD)/unit
	for bench in $(UNIT_BENCHES); do \
	  scripts/unit_bench.sh $$bench || exit 1; \
	done

# The benches must fail on RTL copies that each carry one fault
unit-bad:
	@mkdir -p $(BUILD)/unit/bad
	for edit in tests/cases/unit_bad/*.sed; do \
	  name=$$(basename $$edit .sed); \
	  bench=$$(sed -n 's/^# bench: *//p' $$edit); \
	  expect=$$(sed -n 's/^# expect: *//p' $$edit); \
	  UNIT_EDIT=$$edit scripts/unit_bench.sh $$bench > $(BUILD)/unit/bad/$$name.log 2>&1; \
	  status=$$?; grep "^unit:" $(BUILD)/unit/bad/$$name.log; \
	  if [ $$status -eq 0 ]; then echo "unit-bad: $$name passed"; exit 1; fi; \
	  grep -E "^(ERROR|FAIL)" $(BUILD)/unit/bad/$$name/sim.log 2>/dev/null | grep -qF "$$expect" || \
	    { echo "unit-bad: $$name has no failure for '$$expect'"; exit 1; }; \
	  echo "unit-bad: $$name failed as it must"; \
	done

.PHONY: placement-repeat placement-repeat-bad

# Place the top a second time from the same netlist and slice views, and
# compare the two DEFs
placement-repeat: $(TOP)/3_place.odb
	scripts/placement_repeat.sh ogu_top

# The same comparison must fail when one cell has moved
placement-repeat-bad: $(TOP)/3_place.odb
	REPEAT_BAD=1 scripts/placement_repeat.sh ogu_top > $(BUILD)/placement_repeat_bad.log 2>&1; \
	status=$$?; grep "^check:" $(BUILD)/placement_repeat_bad.log; \
	if [ $$status -eq 0 ]; then echo "placement-repeat-bad: the moved cell passed"; exit 1; fi; \
	grep -q "FAIL the two placements of ogu_top differ" $(BUILD)/placement_repeat_bad.log || \
	  { echo "placement-repeat-bad: no placement difference reported"; exit 1; }; \
	echo "placement-repeat-bad: the moved cell failed as it must"

.PHONY: handoff handoff-views handoff-check-bad

# Hand-off views of both levels for chip integration, from the final
# databases, each read back and its constraints timed against the project's
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := ogu_slice ogu_top
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := SS TT FF
lower = $(shell echo $(1) | tr A-Z a-z)
handoff_views = $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(call lower,$(corner)).lib \
    $(HANDOFF)/$(1)/$(1)_$(call lower,$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
handoff: handoff-views $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/reports/$(level)_readback.txt \
  $(HANDOFF)/reports/$(level)_sdc_check.txt)
	@cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/reports/$(level)_readback.txt \
	  $(HANDOFF)/reports/$(level)_sdc_check.txt) | grep "^check:"

# Rules of one level: abstract, models and parasitics one corner a session,
# the netlist and layout as the flow wrote them, and the constraints of each
# mode and corner resolved on the hand-off netlist and parasitics
define handoff_level
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_ss.lib $(HANDOFF)/$(1)/$(1)_ss.spef &: $(BUILD)/$(1)/6_final.odb \
    flow/lib/handoff.tcl $(LIBRARY) $(SDC_DIR)/$(1)_func.sdc constraints/$(1)_common.sdc $(2)
	@mkdir -p $(HANDOFF)/logs
	LEVEL=$(1) CORNER=SS THREADS=2 $(OPENROAD) flow/lib/handoff.tcl > $(HANDOFF)/logs/$(1)_ss.log 2>&1 || \
	  (tail -20 $(HANDOFF)/logs/$(1)_ss.log; false)

$(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1)_%.spef &: $(BUILD)/$(1)/6_final.odb flow/lib/handoff.tcl $(LIBRARY) \
    $(SDC_DIR)/$(1)_func.sdc constraints/$(1)_common.sdc $(2)
	@mkdir -p $(HANDOFF)/logs
	LEVEL=$(1) CORNER=$$(shell echo $$* | tr a-z A-Z) THREADS=2 $(OPENROAD) flow/lib/handoff.tcl \
	  > $(HANDOFF)/logs/$(1)_$$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/$(1)_$$*.log; false)

# The final netlist is written with the final database
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.v $$@

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc)) &: \
    $(HANDOFF)/$(1)/$(1).v $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(3) \
    $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/$(1)_$(mode).sdc) constraints/$(1)_common.sdc scripts/handoff_sdc.sh scripts/handoff_timing.tcl \
    flow/lib/libs.tcl /opt/signoff/sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" sh scripts/handoff_sdc.sh write $(1) \
	  > $(HANDOFF)/logs/$(1)_sdc_write.log 2>&1 || (tail -20 $(HANDOFF)/logs/$(1)_sdc_write.log; false)

# Read every view back, and time the hand-off constraints
$(HANDOFF)/reports/$(1)_readback.txt: $(filter-out %.sdc %.gds,$(call handoff_views,$(1))) $(3) \
    scripts/handoff_readback.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs
	LEVEL=$(1) THREADS=2 $(OPENROAD) scripts/handoff_readback.tcl > $(HANDOFF)/logs/$(1)_readback.log 2>&1 || \
	  { grep -E "^(readback|check):|ERROR" $(HANDOFF)/logs/$(1)_readback.log; false; }
	grep -E "^(readback|check):" $(HANDOFF)/logs/$(1)_readback.log | grep -v " s read " | tee $$@

$(HANDOFF)/reports/$(1)_sdc_check.txt: $(call handoff_views,$(1)) scripts/handoff_compare.py
	@mkdir -p $$(@D) $(HANDOFF)/logs
	HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CHECK_CORNERS="$(HANDOFF_CORNERS)" sh scripts/handoff_sdc.sh check $(1) \
	  > $(HANDOFF)/logs/$(1)_sdc_check.log 2>&1 || { grep -E "^check:" $(HANDOFF)/logs/$(1)_sdc_check.log; false; }
	grep -E "^(sdc_check|check):" $(HANDOFF)/logs/$(1)_sdc_check.log | tee $$@
endef

# The top's views are written on the slice's flow views, which the top was
# built and signed off with. Its constraints are timed on the slice's hand-off
# models, which an integrator gets.
$(eval $(call handoff_level,ogu_slice,,))
$(eval $(call handoff_level,ogu_top,$(SLICE_VIEWS) $(SLICE_CORNER_VIEWS),$(HANDOFF)/ogu_slice/ogu_slice.lef \
  $(foreach corner,ss tt ff,$(HANDOFF)/ogu_slice/ogu_slice_$(corner).lib)))

# The same checks must fail on the slice's views cut short, on a changed
# clock period and on constraints that source the sign-off helper
handoff-check-bad: $(call handoff_views,ogu_slice) scripts/handoff_check_bad.sh
	sh scripts/handoff_check_bad.sh

# Release 1.1, an ECO on the routed databases of release 1.0. The ECO's RTL
# and test changes are patches, applied to a copy of the frozen sources.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_SOURCES := $(RTL) $(wildcard tb/*.sv model/*.sv tests/unit/* tests/xsim/* tests/scan/*)

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; patch -p1 -F 0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, which equivalence compares with the ECO's netlist
$(ECO)/%/1_synth.v: $(ECO_SRC)/patched flow/synth.tcl flow/lib/libs.tcl flow/lib/bist_mux_map.v
	@mkdir -p $(@D)
	LEVEL=$* BUILD_DIR=$(ECO) RTL_DIR=$(ECO_SRC)/rtl yosys -c flow/synth.tcl > $(@D)/1_synth.log 2>&1 || \
	  (tail -20 $(@D)/1_synth.log; false)
	@grep -E "cells$$|Chip area" $(@D)/reports/synth_stat.txt

# The change on the final database of release 1.0: new cells in free sites
# and their nets routed, then the router's leftovers repaired as in the flow.
# The scan chains are those of release 1.0.
ECO_SCRIPTS := eco/eco.tcl eco/changes.tcl $(LIBRARY)
$(ECO)/%/5_route_drt.odb: $(BUILD)/%/6_final.odb $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	cp $(BUILD)/$*/scan_chains.txt $(@D)/
	LEVEL=$* BUILD_DIR=$(ECO) ECO_START=$< $(OPENROAD) eco/eco.tcl > $(@D)/5_route.log 2>&1 || \
	  (grep "^eco:" $(@D)/5_route.log; tail -20 $(@D)/5_route.log; false)
	@grep -E "^eco: [0-9]|Number of violations" $(@D)/5_route.log | tail -2

$(ECO)/%/5_route.odb: $(ECO)/%/5_route_drt.odb flow/lib/route_repair.tcl
	LEVEL=$* BUILD_DIR=$(ECO) $(OPENROAD) flow/lib/route_repair.tcl > $(@D)/5_route_repair.log 2>&1 || \
	  (grep "^route:" $(@D)/5_route_repair.log; tail -5 $(@D)/5_route_repair.log; false)
	@grep "^route:" $(@D)/5_route_repair.log

$(ECO)/%/6_final.odb $(ECO)/%/6_final.def &: $(ECO)/%/5_route.odb eco/eco_final.tcl
	LEVEL=$* BUILD_DIR=$(ECO) $(OPENROAD) eco/eco_final.tcl > $(@D)/6_final.log 2>&1 || (tail -20 $(@D)/6_final.log; false)
	@grep -E "violations|Found [0-9]+ " $(@D)/6_final.log || true

$(ECO)/%/reports/6_final_timing.rpt: $(ECO)/%/6_final.odb flow/lib/final_report.tcl
	LEVEL=$* BUILD_DIR=$(ECO) STAGE=6_final $(OPENROAD) flow/lib/final_report.tcl > $(ECO)/$*/6_final_report.log 2>&1 || \
	  (tail -20 $(ECO)/$*/6_final_report.log; false)
	@grep -E "^report:|^arrival:" $(ECO)/$*/6_final_report.log

$(ECO)/%/6_final.gds: $(ECO)/%/6_final.def
	$(stream_gds)

# The slice's views for the top, one corner a session, as in release 1.0
$(ECO)/ogu_slice/ogu_slice.lef $(ECO)/ogu_slice/ogu_slice_ss.lib &: $(ECO)/ogu_slice/6_final.odb flow/lib/abstract.tcl
	LEVEL=ogu_slice BUILD_DIR=$(ECO) STAGE=6_final CORNER=SS $(OPENROAD) flow/lib/abstract.tcl \
	  > $(ECO)/ogu_slice/abstract_ss.log 2>&1 || (tail -20 $(ECO)/ogu_slice/abstract_ss.log; false)

$(ECO)/ogu_slice/ogu_slice_%.lib: $(ECO)/ogu_slice/6_final.odb flow/lib/abstract.tcl
	LEVEL=ogu_slice BUILD_DIR=$(ECO) STAGE=6_final CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/lib/abstract.tcl \
	  > $(ECO)/ogu_slice/abstract_$*.log 2>&1 || (tail -20 $(ECO)/ogu_slice/abstract_$*.log; false)

# The top's change is placed on the slice's new views
ECO_SLICE_VIEWS := $(addprefix $(ECO)/ogu_slice/,ogu_slice.lef ogu_slice_ss.lib ogu_slice_tt.lib ogu_slice_ff.lib)
$(ECO)/ogu_top/5_route_drt.odb: $(ECO_SLICE_VIEWS)
$(ECO)/ogu_top/6_final.gds: private LEVEL_LEF = $(ECO)/ogu_slice/ogu_slice.lef
$(ECO)/ogu_top/6_final.gds: private LEVEL_GDS = $(abspath $(ECO)/ogu_slice/6_final.gds)
$(ECO)/ogu_top/6_final.gds: $(ECO)/ogu_slice/6_final.gds $(ECO)/ogu_slice/ogu_slice.lef scripts/stream_merge.py

.PHONY: eco-slice eco-top
eco-slice: $(ECO)/ogu_slice/1_synth.v $(ECO)/ogu_slice/6_final.gds $(ECO)/ogu_slice/reports/6_final_timing.rpt \
  $(ECO_SLICE_VIEWS)
eco-top: $(ECO)/ogu_top/1_synth.v $(ECO)/ogu_top/6_final.gds $(ECO)/ogu_top/reports/6_final_timing.rpt

# The project's own checks on release 1.1, on the ECO's databases and its
# sign-off files. The top's scan chains are simulated with the ECO's slice.
.PHONY: eco-scan-check eco-check-floorplan eco-check-one-gate eco-check-vt-share eco-check-ir-share eco-flat-timing \
  eco-clock-insertion
eco-scan-check:
	BUILD_DIR=$(ECO) STAGE=6_final scripts/scan_shift.sh ogu_slice
	BUILD_DIR=$(ECO) STAGE=6_final SLICE_STAGE=6_final scripts/scan_shift.sh ogu_top

eco-check-floorplan:
	LEVEL=ogu_slice STAGE=6_final BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=ogu_top STAGE=6_final BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_floorplan.tcl

eco-check-one-gate:
	LEVEL=ogu_slice STAGE=6_final BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_one_gate.tcl

eco-check-vt-share:
	LEVEL=ogu_slice STAGE=6_final BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_vt_share.tcl
	LEVEL=ogu_top STAGE=6_final SLICE_STAGE=6_final BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_vt_share.tcl

eco-check-ir-share:
	python3 scripts/check_ir_share.py $(ECO)/signoff/ogu_slice/report.json $(ECO)/signoff/ogu_top/report.json

eco-flat-timing:
	BUILD_DIR=$(ECO) scripts/flat_timing.sh

eco-clock-insertion:
	@mkdir -p $(ECO)/flat
	BUILD_DIR=$(ECO) sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl | tee $(ECO)/flat/clock_insertion.log
	@grep -q "^check: clock_insertion PASS" $(ECO)/flat/clock_insertion.log

# The registers whose reset value the patched RTL changes, found by comparing
# the two syntheses, must be those of the netlist change
.PHONY: eco-check-resets eco-check-resets-bad
eco-check-resets: $(SLICE)/1_synth.v $(TOP)/1_synth.v $(ECO)/ogu_slice/1_synth.v $(ECO)/ogu_top/1_synth.v
	tclsh scripts/check_eco_resets.tcl ogu_slice $(SLICE)/1_synth.v $(ECO)/ogu_slice/1_synth.v
	tclsh scripts/check_eco_resets.tcl ogu_top $(TOP)/1_synth.v $(ECO)/ogu_top/1_synth.v

# The same check must fail on a change list with a register left out and
# another given the wrong value
eco-check-resets-bad: $(SLICE)/1_synth.v $(ECO)/ogu_slice/1_synth.v
	CHECK_EDIT=tests/cases/eco_resets_bad.tcl tclsh scripts/check_eco_resets.tcl ogu_slice $(SLICE)/1_synth.v \
	  $(ECO)/ogu_slice/1_synth.v > $(ECO)/check_resets_bad.log 2>&1; \
	status=$$?; grep "^check:" $(ECO)/check_resets_bad.log; \
	if [ $$status -eq 0 ]; then echo "eco-check-resets-bad: the bad change list passed"; exit 1; fi; \
	for reason in 'which the change list does not cover' 'which the RTL does not change'; do \
	  grep -qF "$$reason" $(ECO)/check_resets_bad.log || { echo "eco-check-resets-bad: no failure for $$reason"; exit 1; }; \
	done; \
	echo "eco-check-resets-bad: the bad change list failed as it must"

# Hand-off views of release 1.1, built by the rules of release 1.0 on the
# ECO's final files, which are taken as they are
ECO_FINAL := $(foreach level,ogu_slice ogu_top,$(addprefix $(ECO)/$(level)/,6_final.odb 6_final.def 6_final.gds)) \
  $(ECO_SLICE_VIEWS)
.PHONY: eco-handoff eco-handoff-check-bad
eco-handoff: $(ECO_FINAL)
	$(MAKE) handoff BUILD=$(ECO) $(addprefix -o ,$(ECO_FINAL))

# The bad cases of the hand-off checks on the slice's views of release 1.1,
# which eco-handoff has built. Another release's views are checked with
# make handoff-check-bad BUILD=<its build folder>.
eco-handoff-check-bad:
	$(MAKE) handoff-check-bad BUILD=$(ECO) $(addprefix -o ,$(ECO_FINAL))

# The final DEF and netlists of release 1.0, rebuilt, are byte-identical to
# the released ones
.PHONY: release-files release-files-bad
release-files:
	scripts/check_release_files.sh runs/release_1_0.sha256

# The same check must fail on a list with one checksum changed
release-files-bad:
	awk 'NR == 1 {$$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2)} {print}' runs/release_1_0.sha256 \
	  > $(BUILD)/release_files_bad.sha256
	scripts/check_release_files.sh $(BUILD)/release_files_bad.sha256 > $(BUILD)/release_files_bad.log 2>&1; \
	status=$$?; grep "^check:" $(BUILD)/release_files_bad.log; \
	if [ $$status -eq 0 ]; then echo "release-files-bad: the changed checksum passed"; exit 1; fi; \
	grep -q "differs from the released one" $(BUILD)/release_files_bad.log || \
	  { echo "release-files-bad: no file reported as different"; exit 1; }; \
	echo "release-files-bad: the changed checksum failed as it must"

# Unit benches and the four-state reset check on the patched copy, each
# beside its bad cases
.PHONY: eco-unit eco-unit-bad eco-reset-xcheck eco-reset-xcheck-bad eco-reset-xcheck-ray-bad
eco-unit: eco-src
	$(MAKE) unit UNIT_SRC=$(ECO_SRC) BUILD=$(ECO)

eco-unit-bad: eco-src
	$(MAKE) unit-bad UNIT_SRC=$(ECO_SRC) BUILD=$(ECO)

eco-reset-xcheck: eco-src
	$(MAKE) reset-xcheck XCHECK_DESIGN=eco/ogu_top.json XCHECK_SRC=$(ECO_SRC) BUILD=$(ECO)

eco-reset-xcheck-bad: eco-src
	$(MAKE) reset-xcheck-bad XCHECK_DESIGN=eco/ogu_top.json XCHECK_SRC=$(ECO_SRC) BUILD=$(ECO)

# Release 2.0, the 1.2 GHz grade: both levels laid out again at 0.833 ns in
# release 1.1's outline, from release 1.1's sources and the grade's own
# timing patch, applied to a copy
GRADE := $(BUILD)/grade
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(ECO_PATCHES) $(wildcard grade/*.patch)
GRADE_MAKE = $(MAKE) BUILD=$(GRADE) SDC_DIR=constraints/grade RTL_DIR=$(GRADE_SRC)/rtl FLOW_SETTINGS=flow/grade \
  SYNTH_PERIOD_PS=$(GRADE_SYNTH_PERIOD_PS)
GRADE_SYNTH_PERIOD_PS ?= 833

.PHONY: grade-src grade-place
grade-src: $(GRADE_SRC)/patched
# Patch a fresh copy, then update only the files whose content changed, so
# that a new date alone does not start the grade's layout again
$(GRADE_SRC)/patched: $(GRADE_PATCHES) $(ECO_SOURCES)
	rm -rf $(GRADE)/src_new
	mkdir -p $(GRADE)/src_new $(GRADE_SRC)
	cp -r rtl tb model tests $(GRADE)/src_new/
	for patch in $(GRADE_PATCHES); do \
	  echo "grade-src: applying $$patch"; patch -p1 -F 0 --no-backup-if-mismatch -s -d $(GRADE)/src_new < $$patch || exit 1; \
	done
	rsync -rc --delete --itemize-changes --exclude patched $(GRADE)/src_new/ $(GRADE_SRC)/
	rm -rf $(GRADE)/src_new
	touch $@

# Both levels through placement, the top on the placed slice's views, with
# the timing reports of func and bist
grade-place: grade-src
	$(GRADE_MAKE) SLICE_VIEW_STAGE=3_place place reports

# Both levels to GDS, with the slice's views from its routed database and
# the top built on them
.PHONY: grade-slice grade-top
grade-slice: grade-src
	$(GRADE_MAKE) $(GRADE)/ogu_slice/6_final.gds $(GRADE)/ogu_slice/reports/6_final_timing.rpt views

grade-top: grade-src
	$(GRADE_MAKE) $(GRADE)/ogu_top/6_final.gds $(GRADE)/ogu_top/reports/6_final_timing.rpt

# The grade's slice through placement, held to the flow's checks and the
# floorplan check in the fixed outline
.PHONY: grade-ci-flow
grade-ci-flow: grade-src
	$(GRADE_MAKE) ci-flow

# The project's own checks on the grade, on its databases and sign-off files,
# each beside its bad case where the check has one
.PHONY: grade-scan-check grade-check-floorplan grade-check-one-gate grade-check-vt-share grade-check-ir-share \
  grade-reset-xcheck grade-reset-xcheck-bad grade-reset-xcheck-ray-bad grade-unit grade-unit-bad grade-bench-bad grade-flat-timing grade-clock-insertion
grade-scan-check grade-check-floorplan grade-check-one-gate grade-check-vt-share grade-check-ir-share: grade-src
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

grade-reset-xcheck grade-reset-xcheck-bad grade-reset-xcheck-ray-bad: grade-src
	$(MAKE) $(patsubst grade-%,%,$@) XCHECK_DESIGN=grade/ogu_top.json XCHECK_SRC=$(GRADE_SRC) BUILD=$(GRADE)

grade-unit: grade-src
	$(MAKE) unit UNIT_SRC=$(GRADE_SRC) BUILD=$(GRADE)

grade-unit-bad: grade-src
	$(MAKE) unit-bad UNIT_SRC=$(GRADE_SRC) BUILD=$(GRADE)

grade-bench-bad: grade-src
	$(MAKE) bench-bad BENCH_SRC=$(GRADE_SRC) BENCH_BAD=$(GRADE)/bench_bad BENCH_PERIOD_NS=0.833

grade-flat-timing:
	BUILD_DIR=$(GRADE) SDC_DIR=constraints/grade scripts/flat_timing.sh

grade-clock-insertion:
	@mkdir -p $(GRADE)/flat
	BUILD_DIR=$(GRADE) SDC_DIR=constraints/grade sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl \
	  | tee $(GRADE)/flat/clock_insertion.log
	@grep -q "^check: clock_insertion PASS" $(GRADE)/flat/clock_insertion.log

eco-reset-xcheck-ray-bad: eco-src
	$(MAKE) reset-xcheck-ray-bad XCHECK_DESIGN=eco/ogu_top.json XCHECK_SRC=$(ECO_SRC) BUILD=$(ECO)

# The 1.2 GHz grade drops into release 1.1's slot, so its top keeps 1.1's die
# area and every pin's name, direction, layer and box. PINS_STAGE names the
# grade's stage (3_place once placed), and PINS_DB any other top database.
PINS_STAGE ?= 6_final
PINS_DB ?= $(GRADE)/ogu_top/$(PINS_STAGE).odb
PINS_REFERENCE ?= $(ECO)/ogu_top/6_final.odb

.PHONY: grade-release-files grade-release-files-bad grade-release-list

# The grade's final DEF, netlists and GDS against release 2.0's checksums.
# Release 2.0 streamed its top by the flow's own merge script, before the top's
# via cells were kept apart from the slice's (scripts/stream_merge.py), so the
# check reads a folder that holds the grade's files as they are and its top
# DEF streamed again by that script.
GRADE_RELEASE_VIEW := $(BUILD)/grade_release_2_0
.PHONY: grade-release-view
grade-release-view:
	@[ -f $(GRADE)/ogu_top/6_final.def ] && [ -f $(GRADE)/ogu_top/klayout.lyt ] || \
	  { echo "grade-release-view: the grade's top is not built"; exit 1; }
	rm -rf $(GRADE_RELEASE_VIEW)
	mkdir -p $(GRADE_RELEASE_VIEW)/grade/ogu_slice $(GRADE_RELEASE_VIEW)/grade/ogu_top
	for file in ogu_slice/6_final.def ogu_slice/6_final.v ogu_slice/6_final.gds ogu_top/6_final.def ogu_top/6_final.v; do \
	  ln -s $(abspath $(GRADE))/$$file $(GRADE_RELEASE_VIEW)/grade/$$file || exit 1; \
	done
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -rd design_name=ogu_top -rd in_def=$(GRADE)/ogu_top/6_final.def \
	  -rd in_files="$(KIT_GDS) $(abspath $(GRADE)/ogu_slice/6_final.gds)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(GRADE)/ogu_top/klayout.lyt -rd out_file=$(GRADE_RELEASE_VIEW)/grade/ogu_top/6_final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(GRADE_RELEASE_VIEW)/stream.log 2>&1 || (tail -20 $(GRADE_RELEASE_VIEW)/stream.log; false)

grade-release-files: grade-release-view
	BUILD_DIR=$(GRADE_RELEASE_VIEW) scripts/check_release_files.sh runs/release_2_0.sha256

# The same check must fail on a list with one checksum changed, and on a copy
# of the slice's GDS with one byte changed in its middle, while a copy with
# only its dates changed still matches
grade-release-files-bad: grade-release-view
	@mkdir -p $(BUILD)/release_bad/grade/ogu_slice
	awk '/^#/ {next} !done {$$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2); done = 1} {print}' \
	  runs/release_2_0.sha256 > $(BUILD)/release_bad/changed.sha256
	BUILD_DIR=$(GRADE_RELEASE_VIEW) scripts/check_release_files.sh $(BUILD)/release_bad/changed.sha256 \
	  > $(BUILD)/release_bad/changed.log 2>&1; \
	status=$$?; grep "^check:" $(BUILD)/release_bad/changed.log; \
	if [ $$status -eq 0 ]; then echo "grade-release-files-bad: the changed checksum passed"; exit 1; fi; \
	grep -q "differs from the released one" $(BUILD)/release_bad/changed.log || \
	  { echo "grade-release-files-bad: no file reported as different"; exit 1; }
	grep ' grade/ogu_slice/6_final.gds$$' runs/release_2_0.sha256 > $(BUILD)/release_bad/gds.sha256
	python3 -c "import sys; d = bytearray(open(sys.argv[1], 'rb').read()); d[len(d) // 2] ^= 0x01; \
	  open(sys.argv[2], 'wb').write(d)" $(BUILD)/grade/ogu_slice/6_final.gds $(BUILD)/release_bad/grade/ogu_slice/6_final.gds
	BUILD_DIR=$(BUILD)/release_bad scripts/check_release_files.sh $(BUILD)/release_bad/gds.sha256 \
	  > $(BUILD)/release_bad/gds.log 2>&1; \
	status=$$?; grep "^check:" $(BUILD)/release_bad/gds.log; \
	if [ $$status -eq 0 ]; then echo "grade-release-files-bad: the changed GDS passed"; exit 1; fi
	python3 -c "import sys; d = bytearray(open(sys.argv[1], 'rb').read()); assert d[8:10] == bytes([1, 2]); \
	  d[10:12] = bytes([0x07, 0xd0]); open(sys.argv[2], 'wb').write(d)" \
	  $(BUILD)/grade/ogu_slice/6_final.gds $(BUILD)/release_bad/grade/ogu_slice/6_final.gds
	BUILD_DIR=$(BUILD)/release_bad scripts/check_release_files.sh $(BUILD)/release_bad/gds.sha256 \
	  > $(BUILD)/release_bad/dates.log 2>&1 || \
	  { cat $(BUILD)/release_bad/dates.log; echo "grade-release-files-bad: a change of date alone failed"; exit 1; }
	@echo "grade-release-files-bad: the changed checksum and the changed GDS failed as they must"

# Write the list of the grade's release files from a build folder
# (RELEASE_RUN names the run that made it)
RELEASE_LIST_BUILD ?= $(BUILD)
RELEASE_RUN ?= unnamed
grade-release-list:
	{ echo "# Generated by make grade-release-list from the build of run $(RELEASE_RUN). GDS sums are of the"; \
	  echo "# stream with its library and structure dates zeroed (scripts/gds_sum.py)."; \
	  cd $(RELEASE_LIST_BUILD) && for level in ogu_slice ogu_top; do \
	    sha256sum grade/$$level/6_final.def grade/$$level/6_final.v | sed 's/ \*/  /' && \
	    python3 $(CURDIR)/scripts/gds_sum.py grade/$$level/6_final.gds || exit 1; \
	  done; } > runs/release_2_0.sha256.new
	mv runs/release_2_0.sha256.new runs/release_2_0.sha256

.PHONY: grade-check-pins grade-check-pins-bad
grade-check-pins:
	PINS_DB=$(PINS_DB) PINS_REFERENCE=$(PINS_REFERENCE) $(OPENROAD) scripts/check_pins.tcl

# The same check must fail on that database with one pin moved by a track and
# another put on the layer above
grade-check-pins-bad:
	@mkdir -p $(BUILD)
	PINS_DB=$(PINS_DB) PINS_REFERENCE=$(PINS_REFERENCE) CHECK_EDIT=tests/cases/pins_bad.tcl \
	  $(OPENROAD) scripts/check_pins.tcl > $(BUILD)/check_pins_bad.log 2>&1; \
	status=$$?; grep "^check:" $(BUILD)/check_pins_bad.log; \
	if [ $$status -eq 0 ]; then echo "grade-check-pins-bad: the bad pins passed"; exit 1; fi; \
	for pin in 'pin ray_valid at' 'pin chg_valid on'; do \
	  grep -qF "check: FAIL $$pin" $(BUILD)/check_pins_bad.log || { echo "grade-check-pins-bad: no failure for $$pin"; exit 1; }; \
	done; \
	echo "grade-check-pins-bad: the bad pins failed as they must"

# Hand-off views of the grade, built by the rules of release 1.0 on the
# grade's final files, which are taken as they are, and the bad cases on them
GRADE_FINAL := $(foreach level,ogu_slice ogu_top,$(addprefix $(GRADE)/$(level)/,6_final.odb 6_final.def 6_final.gds)) \
  $(addprefix $(GRADE)/ogu_slice/,ogu_slice.lef ogu_slice_ss.lib ogu_slice_tt.lib ogu_slice_ff.lib)
.PHONY: grade-handoff grade-handoff-check-bad
grade-handoff:
	$(GRADE_MAKE) handoff $(addprefix -o ,$(GRADE_FINAL))
	$(GRADE_MAKE) grade-handoff-bound grade-slice-views-bound $(GRADE_BOUNDS) $(addprefix -o ,$(GRADE_FINAL))

# The grade's pins see slower edges and larger loads than release 1.1's, at
# SS in run grade-1: up to 197.1 ps of input slew at the top's scan_in[29],
# and at the slices 62.3 ps of clock slew at u_slice0/ring_clk and 35.2 fF on
# u_slice0/ring_out_data[12]
GRADE_BOUNDS := BOUND_INPUT_SLEW=205 SLICE_BOUND_CLOCK_SLEW=70 SLICE_BOUND_LOAD_MAX=40

# The grade's bounded views must never be kinder than flat timing at any top
# port or slice pin, in any mode at SS and FF, and the comparisons must fail
# on their bad cases
.PHONY: grade-views-compare grade-view-compare-bad
grade-views-compare:
	$(GRADE_MAKE) handoff-compare-flat COMPARE_VIEWS=$(GRADE)/handoff_bound/ogu_top $(GRADE_BOUNDS)
	$(GRADE_MAKE) slice-views-compare-flat SLICE_COMPARE_VIEWS=$(GRADE)/handoff_bound/ogu_slice $(GRADE_BOUNDS)

grade-view-compare-bad:
	$(GRADE_MAKE) view-compare-bad $(GRADE_BOUNDS)

grade-handoff-check-bad:
	$(GRADE_MAKE) handoff-check-bad $(addprefix -o ,$(GRADE_FINAL))
# Timing views against flat timing, and views bounded by it, for the 1.2 GHz
# grade. These targets read an existing build and never build its databases
# or sign-off files; BUILD names the build folder.
.PHONY: handoff-compare-flat slice-views-compare-flat view-compare-bad grade-handoff-bound grade-slice-views-bound
PORTS := $(BUILD)/flat/ports
SLICE_PORTS := $(BUILD)/flat/slice_ports
SLICE_PINS := $(BUILD)/flat/slice_pins
COMPARE_MODES := func shift bist
FLAT_FILES := $(foreach level,ogu_top ogu_slice,$(BUILD)/signoff/$(level)/layout/final.v \
  $(foreach corner,SS FF,$(BUILD)/signoff/$(level)/parasitics/$(corner).spef))
word_of = $(word $(1),$(subst _, ,$(2)))

# Slew bounds in ps at the top's pins: clk and ring_clk reach 82.0 and
# 54.3 ps, and the inputs up to 170.3 ps (scan_in[30]), under the
# constraints' drivers at SS on release 1.1
BOUND_CLOCK_SLEW ?= 90
BOUND_INPUT_SLEW ?= 175

# Bounds in ps and fF at the slice's pins, which the top presents to all
# four copies: clock slew up to 51.4 ps (ring_clk of u_slice0), input slew
# up to 414.7 ps (chg_ready of u_slice2), and 0.8 to 33.7 fF on the outputs
# besides their own pin, at SS on release 1.1
SLICE_BOUND_CLOCK_SLEW ?= 55
SLICE_BOUND_INPUT_SLEW ?= 420
SLICE_BOUND_LOAD_MIN ?= 0.5
SLICE_BOUND_LOAD_MAX ?= 35

# Margins in ps. The reader times the clock pin's driver into the view's
# lumped pin capacitance, which at FF put release 1.1's clock up to 3.2 ps
# later than the distributed net does, so early arrivals keep a wider margin.
BOUND_MARGIN ?= 0.5
BOUND_EARLY_MARGIN ?= 4

# Timing at the top's ports, flat on both levels' sign-off files, under the
# constraints' drivers and loads (spec_MODE_CORNER) or under the bounds
# (bound_MODE_CORNER), one mode and corner a session
$(PORTS)/%.tsv: scripts/port_timing.tcl scripts/flat_read.tcl $(FLAT_FILES)
	@mkdir -p $(@D)
	LEVEL=ogu_top PORT_SIDE=flat PORT_BOUNDARY=$(call word_of,1,$*) FLAT_MODE=$(call word_of,2,$*) \
	  FLAT_CORNER=$(call word_of,3,$*) FLAT_OUT=$(@D) PORT_FIGURES=$@.part BOUND_CLOCK_SLEW=$(BOUND_CLOCK_SLEW) \
	  BOUND_INPUT_SLEW=$(BOUND_INPUT_SLEW) sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_timing.tcl \
	  > $(@D)/$*.log 2>&1 || { grep -E "^(port_timing: FAIL|check:)" $(@D)/$*.log; false; }
	@grep -E "^port_timing: .* slew |^check:" $(@D)/$*.log
	mv $@.part $@

# Timing at the slice's ports, on the slice's sign-off files alone under the
# bounds
$(SLICE_PORTS)/%.tsv: scripts/port_timing.tcl $(BUILD)/signoff/ogu_slice/layout/final.v
	@mkdir -p $(@D)
	LEVEL=ogu_slice PORT_SIDE=flat PORT_BOUNDARY=$(call word_of,1,$*) FLAT_MODE=$(call word_of,2,$*) \
	  FLAT_CORNER=$(call word_of,3,$*) PORT_FIGURES=$@.part BOUND_CLOCK_SLEW=$(SLICE_BOUND_CLOCK_SLEW) \
	  BOUND_INPUT_SLEW=$(SLICE_BOUND_INPUT_SLEW) BOUND_LOAD_MIN=$(SLICE_BOUND_LOAD_MIN) \
	  BOUND_LOAD_MAX=$(SLICE_BOUND_LOAD_MAX) sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_timing.tcl \
	  > $(@D)/$*.log 2>&1 || { grep -E "^(port_timing: FAIL|check:)" $(@D)/$*.log; false; }
	@grep -E "^check:" $(@D)/$*.log
	mv $@.part $@

# Slack through every slice pin, flat on both levels
$(SLICE_PINS)/flat_%.tsv: scripts/slice_pin_slack.tcl scripts/flat_read.tcl $(FLAT_FILES)
	@mkdir -p $(@D)
	PIN_SIDE=flat FLAT_MODE=$(call word_of,1,$*) FLAT_CORNER=$(call word_of,2,$*) FLAT_OUT=$(@D) PIN_FIGURES=$@.part \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/slice_pin_slack.tcl > $(@D)/flat_$*.log 2>&1 || \
	  { grep -E "^(slice_pins: FAIL|check:)" $(@D)/flat_$*.log; false; }
	@grep -E "^check:" $(@D)/flat_$*.log
	mv $@.part $@

# The top's Liberty against flat timing at every top port, every mode at SS
# and FF; COMPARE_VIEWS names another folder of the top's views
COMPARE_VIEWS ?= $(BUILD)/handoff/ogu_top
handoff-compare-flat: $(foreach mode,$(COMPARE_MODES),$(foreach corner,SS FF,$(PORTS)/spec_$(mode)_$(corner).tsv))
	COMPARE_LEVEL=ogu_top COMPARE_VIEWS=$(COMPARE_VIEWS) scripts/view_flat_compare.sh

# The comparisons must fail on the top's bounded views with a setup made
# kinder, a setup check removed, an early arrival made later and the FF view
# cut short, and on slice models that name narrower bounds than the top
# presents; the top's bound measurement must fail at too narrow an input slew
view-compare-bad: $(foreach corner,SS FF,$(PORTS)/spec_func_$(corner).tsv) $(SLICE_PINS)/flat_func_SS.tsv \
    scripts/view_compare_bad.sh tests/cases/view_compare_bad.py
	BOUND_DIR=$(BOUND_DIR) scripts/view_compare_bad.sh

# The slice's models against flat timing at every slice pin of the top, every
# mode at SS and FF; SLICE_COMPARE_VIEWS names another folder of models
SLICE_COMPARE_VIEWS ?= $(SLICE)
slice-views-compare-flat: $(foreach mode,$(COMPARE_MODES),$(foreach corner,SS FF,$(SLICE_PINS)/flat_$(mode)_$(corner).tsv))
	COMPARE_LEVEL=ogu_slice COMPARE_VIEWS=$(SLICE_COMPARE_VIEWS) scripts/view_flat_compare.sh

# Views bounded by flat timing: each check and arrival is the flat one of
# every mode at its worst slew (and, at the slice, load), in a late view and
# an early view for read_liberty -min, one corner a session. The top's are
# hand-off views at SS and FF, where flat timing runs; the slice's are the
# models that the top is built on, at SS, TT and FF.
BOUND_DIR ?= $(BUILD)/handoff_bound
grade-handoff-bound: $(foreach corner,ss ff,$(BOUND_DIR)/ogu_top/ogu_top_$(corner).lib)
grade-slice-views-bound: $(foreach corner,ss tt ff,$(BOUND_DIR)/ogu_slice/ogu_slice_$(corner).lib)

define bound_view
$(BOUND_DIR)/$(1)/$(1)_$(call lower,$(2)).lib $(BOUND_DIR)/$(1)/$(1)_$(call lower,$(2))_early.lib &: \
    flow/lib/handoff_bound.tcl $(LIBRARY) $(foreach mode,$(COMPARE_MODES),$(3)/bound_$(mode)_$(2).tsv)
	@for file in $(BUILD)/$(1)/6_final.odb $(4); do \
	  test -s $$$$file || { echo "bound views: $$$$file is missing"; exit 1; }; done
	@mkdir -p $(BOUND_DIR)/logs
	LEVEL=$(1) CORNER=$(2) BOUND_DIR=$(BOUND_DIR) BOUND_CLOCK_SLEW=$(5) BOUND_MARGIN=$(BOUND_MARGIN) \
	  BOUND_EARLY_MARGIN=$(BOUND_EARLY_MARGIN) BOUND_FIGURES="$(foreach mode,$(COMPARE_MODES),$(3)/bound_$(mode)_$(2).tsv)" \
	  $(OPENROAD) flow/lib/handoff_bound.tcl > $(BOUND_DIR)/logs/$(1)_$(call lower,$(2)).log 2>&1 || \
	  (tail -20 $(BOUND_DIR)/logs/$(1)_$(call lower,$(2)).log; false)
	@grep "^handoff_bound:" $(BOUND_DIR)/logs/$(1)_$(call lower,$(2)).log
endef
$(foreach corner,SS FF,$(eval $(call bound_view,ogu_top,$(corner),$(PORTS),$(SLICE)/ogu_slice.lef \
  $(SLICE)/ogu_slice_$(call lower,$(corner)).lib,$(BOUND_CLOCK_SLEW))))
$(foreach corner,SS TT FF,$(eval $(call bound_view,ogu_slice,$(corner),$(SLICE_PORTS),,$(SLICE_BOUND_CLOCK_SLEW))))

# Releases 1.2 and 2.2: the ring stations' load repair, an ECO on the routed
# databases of release 1.1 and of the 1.2 GHz grade. The patches in eco12/
# are applied to a copy of each release's patched sources. A sub-make names
# the build folder, the start folder and the grade's settings, and takes the
# start databases as they are.
REPAIR ?= $(BUILD)/eco12
REPAIR_START ?= $(ECO)
REPAIR_BASE ?= $(ECO_SRC)
REPAIR_FILL_PREFIX ?= ECO12_FILL_
REPAIR_SRC := $(REPAIR)/src
REPAIR_PATCHES := $(wildcard eco12/*.patch)
REPAIR_SCRIPTS := eco/eco.tcl eco12/changes.tcl $(LIBRARY)
REPAIR_SLICE_VIEWS := $(addprefix $(REPAIR)/ogu_slice/,ogu_slice.lef ogu_slice_ss.lib ogu_slice_tt.lib ogu_slice_ff.lib)
repair_make = $(MAKE) $(foreach level,ogu_slice ogu_top,-o $(1)/$(level)/6_final.odb) REPAIR=$(2) REPAIR_START=$(1)
ECO12 := $(BUILD)/eco12
GRADE22 := $(BUILD)/grade22
ECO12_MAKE = $(call repair_make,$(ECO),$(ECO12)) REPAIR_BASE=$(ECO_SRC) REPAIR_FILL_PREFIX=ECO12_FILL_
GRADE22_MAKE = $(call repair_make,$(GRADE),$(GRADE22)) REPAIR_BASE=$(GRADE_SRC) REPAIR_FILL_PREFIX=ECO22_FILL_ \
  SDC_DIR=constraints/grade FLOW_SETTINGS=flow/grade SYNTH_PERIOD_PS=$(GRADE_SYNTH_PERIOD_PS)

.PHONY: eco12-src eco12-slice eco12-top grade22-src grade22-slice grade22-top repair-src repair-slice repair-top
eco12-src: eco-src
	$(ECO12_MAKE) repair-src

eco12-slice: eco-slice eco12-src
	$(ECO12_MAKE) repair-slice

eco12-top: eco-top eco12-slice
	$(ECO12_MAKE) repair-top

grade22-src: grade-src
	$(GRADE22_MAKE) repair-src

grade22-slice: grade-slice grade22-src
	$(GRADE22_MAKE) repair-slice

grade22-top: grade-top grade22-slice
	$(GRADE22_MAKE) repair-top

repair-src: $(REPAIR_SRC)/patched
repair-slice: $(REPAIR)/ogu_slice/1_synth.v $(REPAIR)/ogu_slice/6_final.gds $(REPAIR)/ogu_slice/reports/6_final_timing.rpt \
  $(REPAIR_SLICE_VIEWS)
repair-top: $(REPAIR)/ogu_top/1_synth.v $(REPAIR)/ogu_top/6_final.gds $(REPAIR)/ogu_top/reports/6_final_timing.rpt

$(REPAIR_SRC)/patched: $(REPAIR_PATCHES) $(REPAIR_BASE)/patched
	rm -rf $(REPAIR_SRC)
	mkdir -p $(REPAIR_SRC)
	cp -r $(addprefix $(REPAIR_BASE)/,rtl tb model tests) $(REPAIR_SRC)/
	for patch in $(REPAIR_PATCHES); do \
	  echo "repair-src: applying $$patch"; patch -p1 -F 0 --no-backup-if-mismatch -s -d $(REPAIR_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the repaired RTL, which equivalence compares with the ECO's netlist
$(REPAIR)/%/1_synth.v: $(REPAIR_SRC)/patched flow/synth.tcl flow/lib/libs.tcl flow/lib/bist_mux_map.v
	@mkdir -p $(@D)
	LEVEL=$* BUILD_DIR=$(REPAIR) RTL_DIR=$(REPAIR_SRC)/rtl yosys -c flow/synth.tcl > $(@D)/1_synth.log 2>&1 || \
	  (tail -20 $(@D)/1_synth.log; false)
	@grep -E "cells$$|Chip area" $(@D)/reports/synth_stat.txt

# New cells in free sites of the start database and their nets routed, the
# router's leftovers repaired, then fill under new names and the final files
$(REPAIR)/%/5_route_drt.odb: $(REPAIR_START)/%/6_final.odb $(REPAIR_SCRIPTS)
	@mkdir -p $(@D)
	cp $(REPAIR_START)/$*/scan_chains.txt $(@D)/
	LEVEL=$* BUILD_DIR=$(REPAIR) ECO_START=$< ECO_CHANGES=eco12/changes.tcl $(OPENROAD) eco/eco.tcl > $(@D)/5_route.log 2>&1 || \
	  (grep "^eco:" $(@D)/5_route.log; tail -20 $(@D)/5_route.log; false)
	@grep -E "^eco: [0-9]|Number of violations" $(@D)/5_route.log | tail -2

$(REPAIR)/%/5_route.odb: $(REPAIR)/%/5_route_drt.odb flow/lib/route_repair.tcl
	LEVEL=$* BUILD_DIR=$(REPAIR) $(OPENROAD) flow/lib/route_repair.tcl > $(@D)/5_route_repair.log 2>&1 || \
	  (grep "^route:" $(@D)/5_route_repair.log; tail -5 $(@D)/5_route_repair.log; false)
	@grep "^route:" $(@D)/5_route_repair.log

$(REPAIR)/%/6_final.odb $(REPAIR)/%/6_final.def &: $(REPAIR)/%/5_route.odb eco/eco_final.tcl
	LEVEL=$* BUILD_DIR=$(REPAIR) ECO_FILL_PREFIX=$(REPAIR_FILL_PREFIX) $(OPENROAD) eco/eco_final.tcl > $(@D)/6_final.log 2>&1 || \
	  (tail -20 $(@D)/6_final.log; false)
	@grep -E "violations|Found [0-9]+ " $(@D)/6_final.log || true

$(REPAIR)/%/reports/6_final_timing.rpt: $(REPAIR)/%/6_final.odb flow/lib/final_report.tcl
	LEVEL=$* BUILD_DIR=$(REPAIR) STAGE=6_final $(OPENROAD) flow/lib/final_report.tcl > $(REPAIR)/$*/6_final_report.log 2>&1 || \
	  (tail -20 $(REPAIR)/$*/6_final_report.log; false)
	@grep -E "^report:|^arrival:" $(REPAIR)/$*/6_final_report.log

$(REPAIR)/%/6_final.gds: $(REPAIR)/%/6_final.def
	$(stream_gds)

# The slice's views for the top, one corner a session
$(REPAIR)/ogu_slice/ogu_slice.lef $(REPAIR)/ogu_slice/ogu_slice_ss.lib &: $(REPAIR)/ogu_slice/6_final.odb flow/lib/abstract.tcl
	LEVEL=ogu_slice BUILD_DIR=$(REPAIR) STAGE=6_final CORNER=SS $(OPENROAD) flow/lib/abstract.tcl \
	  > $(REPAIR)/ogu_slice/abstract_ss.log 2>&1 || (tail -20 $(REPAIR)/ogu_slice/abstract_ss.log; false)

$(REPAIR)/ogu_slice/ogu_slice_%.lib: $(REPAIR)/ogu_slice/6_final.odb flow/lib/abstract.tcl
	LEVEL=ogu_slice BUILD_DIR=$(REPAIR) STAGE=6_final CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/lib/abstract.tcl \
	  > $(REPAIR)/ogu_slice/abstract_$*.log 2>&1 || (tail -20 $(REPAIR)/ogu_slice/abstract_$*.log; false)

# The top's change is placed on the slice's new views
$(REPAIR)/ogu_top/5_route_drt.odb: $(REPAIR_SLICE_VIEWS)
$(REPAIR)/ogu_top/6_final.gds: private LEVEL_LEF = $(REPAIR)/ogu_slice/ogu_slice.lef
$(REPAIR)/ogu_top/6_final.gds: private LEVEL_GDS = $(abspath $(REPAIR)/ogu_slice/6_final.gds)
$(REPAIR)/ogu_top/6_final.gds: $(REPAIR)/ogu_slice/6_final.gds $(REPAIR)/ogu_slice/ogu_slice.lef scripts/stream_merge.py

# The project's own checks on releases 1.2 and 2.2, on the ECO's databases,
# sign-off files and patched sources, each beside its bad case where the
# check has one. The bad copies of the testbench are the repair's own.
REPAIR_DESIGN ?= eco12/ogu_top.json
REPAIR_PERIOD_NS ?= 0.909
REPAIR_CHECKS := scan-check check-floorplan check-one-gate check-vt-share check-ir-share flat-timing clock-insertion \
  reset-xcheck reset-xcheck-bad reset-xcheck-ray-bad unit unit-bad bench-bad
.PHONY: $(addprefix eco12-,$(REPAIR_CHECKS)) $(addprefix grade22-,$(REPAIR_CHECKS)) $(addprefix repair-,$(REPAIR_CHECKS))
$(addprefix eco12-,$(REPAIR_CHECKS)): eco12-src
	$(ECO12_MAKE) $(patsubst eco12-%,repair-%,$@)

$(addprefix grade22-,$(REPAIR_CHECKS)): grade22-src
	$(GRADE22_MAKE) REPAIR_DESIGN=eco12/grade_ogu_top.json REPAIR_PERIOD_NS=0.833 $(patsubst grade22-%,repair-%,$@)

repair-scan-check:
	BUILD_DIR=$(REPAIR) STAGE=6_final scripts/scan_shift.sh ogu_slice
	BUILD_DIR=$(REPAIR) STAGE=6_final SLICE_STAGE=6_final scripts/scan_shift.sh ogu_top

repair-check-floorplan:
	LEVEL=ogu_slice STAGE=6_final BUILD_DIR=$(REPAIR) $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=ogu_top STAGE=6_final BUILD_DIR=$(REPAIR) $(OPENROAD) scripts/check_floorplan.tcl

repair-check-one-gate:
	LEVEL=ogu_slice STAGE=6_final BUILD_DIR=$(REPAIR) $(OPENROAD) scripts/check_one_gate.tcl

repair-check-vt-share:
	LEVEL=ogu_slice STAGE=6_final BUILD_DIR=$(REPAIR) $(OPENROAD) scripts/check_vt_share.tcl
	LEVEL=ogu_top STAGE=6_final SLICE_STAGE=6_final BUILD_DIR=$(REPAIR) $(OPENROAD) scripts/check_vt_share.tcl

repair-check-ir-share:
	python3 scripts/check_ir_share.py $(REPAIR)/signoff/ogu_slice/report.json $(REPAIR)/signoff/ogu_top/report.json

repair-flat-timing:
	BUILD_DIR=$(REPAIR) scripts/flat_timing.sh

repair-clock-insertion:
	@mkdir -p $(REPAIR)/flat
	BUILD_DIR=$(REPAIR) sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl | tee $(REPAIR)/flat/clock_insertion.log
	@grep -q "^check: clock_insertion PASS" $(REPAIR)/flat/clock_insertion.log

repair-reset-xcheck repair-reset-xcheck-bad repair-reset-xcheck-ray-bad:
	$(MAKE) $(patsubst repair-%,%,$@) XCHECK_DESIGN=$(REPAIR_DESIGN) XCHECK_SRC=$(REPAIR_SRC) BUILD=$(REPAIR)

repair-unit repair-unit-bad:
	$(MAKE) $(patsubst repair-%,%,$@) UNIT_SRC=$(REPAIR_SRC) BUILD=$(REPAIR)

repair-bench-bad:
	$(MAKE) bench-bad BENCH_SRC=$(REPAIR_SRC) BENCH_BAD=$(REPAIR)/bench_bad BENCH_PERIOD_NS=$(REPAIR_PERIOD_NS) \
	  BENCH_CASES="$(wildcard eco12/cases/bench_*_bad.sed)"

# Hand-off views of releases 1.2 and 2.2, built by the rules of release 1.0 on
# each ECO's final files, which are taken as they are
repair_final = $(foreach level,ogu_slice ogu_top,$(addprefix $(1)/$(level)/,6_final.odb 6_final.def 6_final.gds)) \
  $(addprefix $(1)/ogu_slice/,ogu_slice.lef ogu_slice_ss.lib ogu_slice_tt.lib ogu_slice_ff.lib)
.PHONY: eco12-handoff grade22-handoff
eco12-handoff:
	$(MAKE) handoff BUILD=$(ECO12) $(addprefix -o ,$(call repair_final,$(ECO12)))

grade22-handoff:
	$(MAKE) handoff BUILD=$(GRADE22) SDC_DIR=constraints/grade FLOW_SETTINGS=flow/grade \
	  $(addprefix -o ,$(call repair_final,$(GRADE22)))

# The bad cases of the hand-off checks on the slice's views of each release
.PHONY: eco12-handoff-check-bad grade22-handoff-check-bad
eco12-handoff-check-bad:
	$(MAKE) handoff-check-bad BUILD=$(ECO12) $(addprefix -o ,$(call repair_final,$(ECO12)))

grade22-handoff-check-bad:
	$(MAKE) handoff-check-bad BUILD=$(GRADE22) SDC_DIR=constraints/grade FLOW_SETTINGS=flow/grade \
	  $(addprefix -o ,$(call repair_final,$(GRADE22)))

# Views of releases 1.2 and 2.2 bounded by flat timing, built by the grade's
# rules on each ECO's final and sign-off files, and held to flat timing at
# every top port and slice pin. Release 1.2 takes the bounds measured on
# release 1.1, and release 2.2 the grade's.
.PHONY: eco12-handoff-bound grade22-handoff-bound
repair_bound = $(MAKE) BUILD=$(1) $(2) grade-handoff-bound grade-slice-views-bound \
	  $(addprefix -o ,$(call repair_final,$(1))) && \
	$(MAKE) BUILD=$(1) $(2) handoff-compare-flat COMPARE_VIEWS=$(1)/handoff_bound/ogu_top \
	  $(addprefix -o ,$(call repair_final,$(1))) && \
	$(MAKE) BUILD=$(1) $(2) slice-views-compare-flat SLICE_COMPARE_VIEWS=$(1)/handoff_bound/ogu_slice \
	  $(addprefix -o ,$(call repair_final,$(1)))
eco12-handoff-bound:
	$(call repair_bound,$(ECO12),)

grade22-handoff-bound:
	$(call repair_bound,$(GRADE22),SDC_DIR=constraints/grade FLOW_SETTINGS=flow/grade $(GRADE_BOUNDS))
