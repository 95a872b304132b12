# Sounding channel estimator build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
MAKEFLAGS += --no-builtin-rules --no-print-directory

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad
YOSYS_EXE ?= yosys
NUM_CORES := 4
ROUTE_CORES := 6
BUILD := $(CURDIR)/build

# Cells barred in every stage: the platform's bar on xp cells (which holds
# every AOI and OAI of seven or more inputs), its clock gates, and DFFHQx4,
# which has no scan twin. Synthesis also bars the scan flip-flops, which the
# floorplan swaps in. The platform overwrites DONT_USE_CELLS from a design
# configuration, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) SDF*

RTL := $(sort $(wildcard rtl/*.sv))
TOOLS := $(shell $(OPENROAD_EXE) -version 2>/dev/null) $(shell $(YOSYS_EXE) -V 2>/dev/null)
STAMP := $(PYTHON_EXE) flow/common/stamp.py

sce_part_SDC ?= constraints/sce_part.func.sdc
sce_top_SDC ?= constraints/sce_top.func.sdc

results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamps = $(BUILD)/$(1)/stamps
reports = $(BUILD)/$(1)/reports

# Run ORFS on level $(1) with cells $(2) barred. ORFS drops SDC_FILE after
# synthesis, so the hooks that read the constraints again take LEVEL_SDC.
# Stages from the clock tree on repair hold and setup at the slow and fast corners
LATE_CORNERS := CORNERS='slow fast'

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES='$(abspath $(RTL))' SDC_FILE=$(abspath $($(1)_SDC)) LEVEL_SDC=$(abspath $($(1)_SDC)) \
  SCE_SDC_USE=flow DONT_USE_CELLS='$(2)' QT_QPA_PLATFORM=offscreen $($(1)_ORFS)

# The top reads the partition's views from this build, but not before the floorplan
sce_top_ORFS = PARTITION_DIR=$(BUILD)/sce_part/views
early_views = $(if $(filter sce_top,$(1)),PARTITION_VIEWS=0)

files = $(foreach file,$(1),--file $(file))

# Every level's configuration includes the clock tree settings, which the
# floorplan's and placement's repairs also read
COMMON_MK = flow/common/platform.mk flow/common/cts.mk flow/$(1)/config.mk
SYNTH_INPUTS = $(call COMMON_MK,$(1)) flow/common/synth.mk flow/common/synth_memories.tcl $($(1)_SDC) \
  $(wildcard flow/$(1)/synth_*.tcl)
FLOORPLAN_TCL := figures pins keepouts scan_flops tapcell
FLOORPLAN_INPUTS = $(call COMMON_MK,$(1)) flow/common/floorplan.mk $($(1)_SDC) \
  $(foreach name,$(FLOORPLAN_TCL),flow/common/$(name).tcl) $(wildcard flow/$(1)/*.tcl)
PLACE_INPUTS = $(call COMMON_MK,$(1)) flow/common/place.mk flow/common/supplies.tcl $($(1)_SDC) \
  $(wildcard flow/$(1)/*.tcl)
CTS_INPUTS = $(call COMMON_MK,$(1)) flow/common/cts.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl \
  flow/common/clock_arrival.tcl \
  $($(1)_SDC) $(wildcard flow/$(1)/*.tcl)
ROUTE_INPUTS = $(call COMMON_MK,$(1)) flow/common/cts.mk $(wildcard flow/common/route.mk flow/$(1)/*route*.tcl)

.PHONY: all sce_part sce_top kit counts banned pictures ci-flow clean-stamps signoff FORCE
all: sce_part sce_top counts banned pictures

sce_part: $(call stamps,sce_part)/views $(call stamps,sce_part)/final_report $(call stamps,sce_part)/cts_report
sce_top: $(call stamps,sce_top)/final_report $(call stamps,sce_top)/cts_report

# Single stages, e.g. make sce_top-synth
STAGES := rtl synth floorplan global_place place place_report cts cts_report grt route fill final final_report
$(foreach level,sce_part sce_top,$(foreach stage,$(STAGES),\
  $(eval .PHONY: $(level)-$(stage))$(eval $(level)-$(stage): $(call stamps,$(level))/$(stage))))

# Elaborate: canonical RTLIL, without source locations, so that comments alone
# do not start synthesis again
$(BUILD)/%/stamps/rtl: FORCE
	$(STAMP) $@ $(call files,$(RTL) $(call SYNTH_INPUTS,$*)) --text "$(TOOLS)" \
	  --output $(call results,$*)/1_1_yosys_canonicalize.rtlil \
	  -- $(call orfs,$*,$(SYNTH_DONT_USE)) $(call early_views,$*) do-yosys-canonicalize

# Synthesise the partition, SRAMs as macros
$(call stamps,sce_part)/synth: $(call stamps,sce_part)/rtl FORCE
	$(STAMP) $@ $(call files,$(call results,sce_part)/1_1_yosys_canonicalize.rtlil $(call SYNTH_INPUTS,sce_part)) \
	  --text "$(TOOLS)" --text "dont-use $(SYNTH_DONT_USE)" --output $(call results,sce_part)/1_synth.odb \
	  -- $(call orfs,sce_part,$(SYNTH_DONT_USE)) do-yosys do-1_synth
	ln -sf results/asap7/sce_part/base/1_2_yosys.v $(BUILD)/sce_part/1_2_yosys.v

# Synthesise the top with the partitions as black boxes, whose views come at the floorplan
$(call stamps,sce_top)/synth: $(call stamps,sce_top)/rtl FORCE
	$(STAMP) $@ $(call files,$(call results,sce_top)/1_1_yosys_canonicalize.rtlil $(call SYNTH_INPUTS,sce_top)) \
	  --text "$(TOOLS)" --text "dont-use $(SYNTH_DONT_USE)" --output $(call results,sce_top)/1_2_yosys.v \
	  -- $(call orfs,sce_top,$(SYNTH_DONT_USE)) $(call early_views,sce_top) do-yosys
	ln -sf results/asap7/sce_top/base/1_2_yosys.v $(BUILD)/sce_top/1_2_yosys.v

# Floorplan with pins, macros, taps, power grid and scan flip-flops
$(call stamps,sce_part)/floorplan: $(call stamps,sce_part)/synth FORCE
	$(STAMP) $@ $(call files,$< $(call FLOORPLAN_INPUTS,sce_part)) --text "$(TOOLS)" --text "dont-use $(DONT_USE)" \
	  --output $(call results,sce_part)/2_floorplan.odb \
	  -- $(call orfs,sce_part,$(DONT_USE)) do-floorplan

$(call stamps,sce_top)/floorplan: $(call stamps,sce_top)/synth $(call stamps,sce_part)/views FORCE
	$(STAMP) $@ $(call files,$(call stamps,sce_top)/synth $(call stamps,sce_part)/views $(call FLOORPLAN_INPUTS,sce_top)) \
	  --text "$(TOOLS)" --text "dont-use $(DONT_USE)" --output $(call results,sce_top)/2_floorplan.odb \
	  -- $(call orfs,sce_top,$(DONT_USE)) do-1_synth do-floorplan

# Global placement, then scan chains, resizing and detailed placement
$(BUILD)/%/stamps/global_place: $(BUILD)/%/stamps/floorplan FORCE
	$(STAMP) $@ $(call files,$< $(call PLACE_INPUTS,$*)) --text "$(TOOLS)" --text "dont-use $(DONT_USE)" \
	  --output $(call results,$*)/3_3_place_gp.odb \
	  -- $(call orfs,$*,$(DONT_USE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/%/stamps/place: $(BUILD)/%/stamps/global_place FORCE
	$(STAMP) $@ $(call files,$< $(call PLACE_INPUTS,$*) flow/common/scan_chains.tcl) \
	  --text "$(TOOLS)" --text "dont-use $(DONT_USE)" --output $(call results,$*)/3_place.odb \
	  -- $(call orfs,$*,$(DONT_USE)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ln -sf results/asap7/$*/base/3_place.odb $(BUILD)/$*/3_place.odb
	mkdir -p $(call reports,$*)
	cp $(BUILD)/$*/reports/asap7/$*/base/scan_chains.rpt $(call reports,$*)/scan_chains.rpt

# Placement figures, worst paths and the placed netlist
$(BUILD)/%/stamps/place_report: $(BUILD)/%/stamps/place FORCE
	$(STAMP) $@ $(call files,$< flow/common/report_place.tcl $($*_SDC)) --text "$(TOOLS)" \
	  --output $(call reports,$*)/place.json \
	  -- $(call orfs,$*,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl \
	     RUN_LOG_NAME_STEM=3_report LEVEL_REPORTS=$(call reports,$*)

# Clock tree, with the SRAM branches, then timing repair against the built tree
$(BUILD)/%/stamps/cts: $(BUILD)/%/stamps/place FORCE
	$(STAMP) $@ $(call files,$< $(call CTS_INPUTS,$*)) --text "$(TOOLS)" --text "dont-use $(DONT_USE)" \
	  --output $(call results,$*)/4_cts.odb \
	  -- $(call orfs,$*,$(DONT_USE)) $(LATE_CORNERS) do-4_1_cts do-4_cts

# Clock figures of the tree at the slow and fast corners, on placement parasitics
$(BUILD)/%/stamps/cts_report: $(BUILD)/%/stamps/cts FORCE
	$(STAMP) $@ $(call files,$< flow/common/clock_report.tcl flow/common/clock_arrival.tcl) --text "$(TOOLS)" \
	  --output $(call reports,$*)/clock_cts_ff.rpt \
	  -- $(MAKE) LEVEL=$* STAGE_DB=4_cts.odb STAGE_NAME=cts CORNER_LIST="WC BC" level_clock_report

# Global route, which fails on any overflow, then repair on its parasitics
$(BUILD)/%/stamps/grt: $(BUILD)/%/stamps/cts FORCE
	$(STAMP) $@ $(call files,$< $(call ROUTE_INPUTS,$*)) --text "$(TOOLS)" --text "dont-use $(DONT_USE)" \
	  --output $(call results,$*)/5_1_grt.odb \
	  -- $(call orfs,$*,$(DONT_USE)) $(LATE_CORNERS) do-5_1_grt

# Detailed route, on more threads
$(BUILD)/%/stamps/route: $(BUILD)/%/stamps/grt FORCE
	$(STAMP) $@ $(call files,$< $(call ROUTE_INPUTS,$*)) --text "$(TOOLS)" --text "threads $(ROUTE_CORES)" \
	  --output $(call results,$*)/5_2_route.odb \
	  -- $(call orfs,$*,$(DONT_USE)) $(LATE_CORNERS) NUM_CORES=$(ROUTE_CORES) do-5_2_route

# Filler cells and metal fill
$(BUILD)/%/stamps/fill: $(BUILD)/%/stamps/route FORCE
	$(STAMP) $@ $(call files,$< $(call ROUTE_INPUTS,$*)) --text "$(TOOLS)" \
	  --output $(call results,$*)/6_1_fill.odb \
	  -- $(call orfs,$*,$(DONT_USE)) $(LATE_CORNERS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc

# Final database, netlist, constraints, extracted parasitics and the merged GDS
FINAL_FILES := 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef

$(BUILD)/%/stamps/final: $(BUILD)/%/stamps/fill FORCE
	$(STAMP) $@ $(call files,$< $(call ROUTE_INPUTS,$*)) --text "$(TOOLS)" \
	  --output $(call results,$*)/6_final.gds --output $(call results,$*)/6_final.spef \
	  -- $(call orfs,$*,$(DONT_USE)) $(LATE_CORNERS) do-6_final.sdc do-6_report do-gds
	mkdir -p $(BUILD)/$*/base
	for file in $(FINAL_FILES); do \
	  ln -sf ../results/asap7/$*/base/$$file $(BUILD)/$*/base/$$file; \
	done

# Timing of both modes at the slow and fast corners, and clock figures, on the extracted parasitics
$(BUILD)/%/stamps/final_report: $(BUILD)/%/stamps/final FORCE
	$(STAMP) $@ $(call files,$< flow/common/clock_report.tcl flow/common/clock_arrival.tcl flow/common/timing_report.tcl \
	  constraints/$*.func.sdc constraints/$*.shift.sdc) --text "$(TOOLS)" \
	  --output $(call reports,$*)/timing_shift_ff.rpt \
	  -- $(MAKE) LEVEL=$* STAGE_DB=6_final.odb STAGE_NAME=final CORNER_LIST="WC BC" level_final_report

.PHONY: level_clock_report level_final_report
level_clock_report:
	for corner in $(CORNER_LIST); do \
	  $(call orfs,$(LEVEL),$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_$(STAGE_NAME)_$$corner REPORT_CORNER=$$corner REPORT_DB=$(STAGE_DB) \
	    REPORT_STAGE=$(STAGE_NAME) LEVEL_REPORTS=$(call reports,$(LEVEL)); \
	done

level_final_report: level_clock_report
	for run in "func WC" "func BC" "shift WC" "shift BC"; do \
	  set -- $$run; \
	  $(call orfs,$(LEVEL),$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
	    RUN_LOG_NAME_STEM=timing_$$1_$$2 REPORT_MODE=$$1 REPORT_CORNER=$$2 REPORT_DB=$(STAGE_DB) \
	    REPORT_SDC=$(CURDIR)/constraints/$(LEVEL).$$1.sdc LEVEL_REPORTS=$(call reports,$(LEVEL)); \
	done

# Partition views from the routed block after its post-route ECO, one
# session a corner, at the clock slew in ps that the top's tree keeps at the
# partition pins
VIEW_CLOCK_SLEW := 40
VIEW_DIR ?= $(BUILD)/sce_part/views
VIEW_VARIANT := eco

$(call stamps,sce_part)/views: $(call stamps,sce_part)/$(VIEW_VARIANT) FORCE
	$(STAMP) $@ $(call files,$< flow/common/views.tcl $(sce_part_SDC)) --text "$(TOOLS)" \
	  --text "clock slew $(VIEW_CLOCK_SLEW)" --text "variant $(VIEW_VARIANT)" \
	  --output $(BUILD)/sce_part/views/sce_part.lef \
	  -- $(MAKE) sce_part_views
	$(call view_gds,$(VIEW_VARIANT),$(VIEW_DIR))

# The layout that goes with a views folder, for the top's GDS merge: link
# to variant $(1)'s GDS in folder $(2). The level's own links
# (build/LEVEL/6_final.*) name the design that it hands over, and no stage
# of another variant changes them while the top is built or signed off.
view_gds = ln -sfr $(BUILD)/sce_part/results/asap7/sce_part/$(1)/6_final.gds $(2)/sce_part.gds

.PHONY: sce_part_views
sce_part_views:
	for corner in WC BC TC; do \
	  $(call orfs,sce_part,$(DONT_USE)) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) \
	    VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW); \
	done

# Banned cells of the kit update, from the installed kit
$(BUILD)/kit/banned_cells.txt: FORCE
	$(STAMP) $(BUILD)/kit/stamps/banned $(call files,flow/kit/banned_cells.py) --text "$(FLOW_HOME)" \
	  --output $@ -- $(PYTHON_EXE) flow/kit/banned_cells.py --platform $(FLOW_HOME)/platforms/asap7 --output $@

kit: $(BUILD)/kit/banned_cells.txt

banned: $(BUILD)/kit/banned_cells.txt $(call stamps,sce_part)/synth $(call stamps,sce_top)/synth
	$(PYTHON_EXE) scripts/banned_cells.py --list $< $(BUILD)/sce_part/1_2_yosys.v $(BUILD)/sce_top/1_2_yosys.v

# Cell counts at synthesis and placement, with the projection
counts: $(call stamps,sce_part)/place_report $(call stamps,sce_top)/place_report
	for level in sce_part sce_top; do \
	  $(PYTHON_EXE) scripts/count_cells.py $(BUILD)/$$level/1_2_yosys.v --json $(BUILD)/$$level/reports/synth_counts.json; \
	  $(PYTHON_EXE) scripts/count_cells.py $(BUILD)/$$level/reports/placed.v --json $(BUILD)/$$level/reports/place_counts.json; \
	done
	$(PYTHON_EXE) scripts/project_cells.py $(BUILD)

# Pictures of the routed levels and the partition's placement density, small
# enough to commit under runs/
PICTURE_RESOLUTION := 0.4

pictures: sce_part sce_top
	for level in sce_part sce_top; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD)/$$level/6_final.odb \
	    PICTURE=$(CURDIR)/runs/$${level}_route.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_splash flow/common/picture.tcl; \
	done
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD)/sce_part/6_final.odb \
	  PICTURE=$(CURDIR)/runs/sce_part_density.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_splash flow/common/density.tcl

# Every level to GDS and through the kit update's ECO, the sign-off command
# on the frozen and the ECO design, each as soon as its inputs are built,
# then the reports and pictures of make all and the project's own checks
signoff:
	@test -f scripts/signoff_all.sh || { echo "signoff: scripts/signoff_all.sh does not exist, so sign-off cannot run"; exit 1; }
	SIGNOFF_BUILD=1 bash scripts/signoff_all.sh

# Partition through global placement for CI, from the main build's netlist.
# CI has about 12 minutes, so this copy skips the floorplan's timing repair
# and places without timing or routability passes. What it checks does not
# depend on them: constraints, endpoints, macros and supplies.
CI_WORK := $(BUILD)/sce_part/ci
CI_RESULTS := $(CI_WORK)/results/asap7/sce_part/base
CI_FAST := REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
orfs_ci = $(call orfs,sce_part,$(DONT_USE)) WORK_HOME=$(CI_WORK) $(CI_FAST)

$(CI_WORK)/stamps/global_place: $(call stamps,sce_part)/synth FORCE
	$(STAMP) $@ $(call files,$< $(call FLOORPLAN_INPUTS,sce_part) $(call PLACE_INPUTS,sce_part)) \
	  --text "$(TOOLS)" --text "dont-use $(DONT_USE)" --text "$(CI_FAST)" --output $(CI_RESULTS)/3_3_place_gp.odb \
	  -- $(MAKE) ci_global_place

.PHONY: ci_global_place
ci_global_place:
	mkdir -p $(CI_RESULTS)
	cp $(call results,sce_part)/1_synth.odb $(call results,sce_part)/1_synth.sdc $(CI_RESULTS)/
	$(orfs_ci) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-flow: $(CI_WORK)/stamps/global_place
	rm -f $(CI_WORK)/checks.log; failed=0; \
	for check in "$(sce_part_SDC) flow 1" "$(sce_part_SDC) signoff 1" "constraints/sce_part.shift.sdc signoff 0"; do \
	  set -- $$check; \
	  $(orfs_ci) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=ci_checks_$$2_$$(basename $$1 .sdc) CI_SDC=$(CURDIR)/$$1 CI_SDC_USE=$$2 CI_CHECK_SETUP=$$3 \
	    | grep -E "^(PASS|FAIL|NOTE)  |^ci_checks" | tee -a $(CI_WORK)/checks.log || failed=1; \
	done; \
	echo "ci-flow: $$(grep -c '^PASS' $(CI_WORK)/checks.log) passed, $$(grep -c '^FAIL' $(CI_WORK)/checks.log) failed"; \
	exit $$failed

# Continuous integration: every step runs, and the last line counts them
.PHONY: ci
ci:
	bash scripts/ci_steps.sh

clean-stamps:
	rm -rf $(BUILD)/sce_part/stamps $(BUILD)/sce_top/stamps $(BUILD)/kit/stamps

# Rules of the top's own stages, the post-route ECO, the kit update and the hand-off
-include flow/sce_top/rules.mk
-include flow/eco/rules.mk
-include flow/kit/rules.mk
-include flow/handoff/rules.mk

# Stamps are never intermediate files
.SECONDARY:

FORCE:
