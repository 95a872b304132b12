# Top-only stages

# Clock figures of the routed top: insertion and skew at its registers, the
# partition pins against them and the reference banks' lead, at both corners
$(call stamps,sce_top)/top_clock_report: $(call stamps,sce_top)/final FORCE
	$(STAMP) $@ $(call files,$< flow/sce_top/clock_report.tcl flow/sce_top/clock_tools.tcl \
	  flow/common/clock_arrival.tcl $(sce_top_SDC)) \
	  --text "$(TOOLS)" --output $(call reports,sce_top)/clock_top_final.rpt \
	  -- $(call orfs,sce_top,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/sce_top/clock_report.tcl \
	     RUN_LOG_NAME_STEM=clock_top_final CLOCK_REPORT_DB=6_final.odb CLOCK_REPORT_SDC=6_final.sdc \
	     CLOCK_REPORT_NAME=clock_top_final CLOCK_REPORT_DIR=$(call reports,sce_top)

sce_top: $(call stamps,sce_top)/top_clock_report


# Bump feed points of the top's sign-off configuration, from the top's
# floorplan. Run it whenever the die changes, and commit the result.
.PHONY: bumps
bumps: $(call stamps,sce_top)/floorplan
	$(OPENROAD_EXE) -python -exit scripts/bump_sources.py --odb $(call results,sce_top)/2_floorplan.odb \
	  --output signoff/sce_top.bumps.toml
