# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_SCRIPTS := flow/handoff/write_sdc.tcl flow/common/resolved_sdc.tcl flow/common/views.tcl scripts/pin_table.py
HANDOFF_RAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
HANDOFF_TOP_VIEWS := $(HANDOFF)/sce_top/views

# The hand-off is the kit update's ECO design (make eco)
HANDOFF_VARIANT := $(KIT_VARIANT)
HANDOFF_PART_VIEWS := $(BUILD)/sce_part/$(HANDOFF_VARIANT)/views
handoff_files = $(BUILD)/$(1)/$(HANDOFF_VARIANT)

# Pin table of level $(1) of the hand-off design into file $(2)
pin_table = $(OPENROAD_EXE) -python -no_splash -exit scripts/pin_table.py --odb $(call handoff_files,$(1))/6_final.odb \
  --out $(2)

.PHONY: views handoff_views handoff_level handoff_top_views

# Collect every view of the ECO's design into build/handoff/LEVEL/, after make eco
views: FORCE
	$(STAMP) $(HANDOFF)/stamps/views $(call files,$(call stamps,sce_part)/kit_views $(call stamps,sce_part)/$(HANDOFF_VARIANT) \
	  $(call stamps,sce_top)/$(HANDOFF_VARIANT) $(HANDOFF_SCRIPTS) $(foreach level,sce_part sce_top,constraints/$(level).func.sdc \
	  constraints/$(level).shift.sdc)) --text "$(TOOLS)" --text "clock slew $(VIEW_CLOCK_SLEW)" \
	  --output $(HANDOFF)/sce_part/sce_part.shift.sdc --output $(HANDOFF)/sce_top/sce_top.shift.sdc \
	  -- $(MAKE) handoff_views

handoff_views:
	$(MAKE) LEVEL=sce_part LEVEL_VIEWS=$(HANDOFF_PART_VIEWS) handoff_level
	$(MAKE) handoff_top_views
	$(MAKE) LEVEL=sce_top LEVEL_VIEWS=$(HANDOFF_TOP_VIEWS) handoff_level

# The top's own abstract and Liberty, one session a corner, each with the
# partition's view of that corner
handoff_top_views:
	for corner in WC:ss BC:ff TC:tt; do \
	  $(call orfs,sce_top,$(DONT_USE)) FLOW_VARIANT=$(HANDOFF_VARIANT) PARTITION_DIR=$(HANDOFF_PART_VIEWS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=handoff_views_$${corner%%:*} VIEW_CORNER=$${corner%%:*} VIEW_DIR=$(HANDOFF_TOP_VIEWS) \
	    VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW) \
	    ADDITIONAL_LIBS="$(HANDOFF_RAM_LIB) $(HANDOFF_PART_VIEWS)/sce_part_$${corner##*:}.lib"; \
	done

# One level: layout, abstract, Liberty, netlist, SPEF of each corner, the
# standalone SDC of each mode and the pin table. The kit has one set of
# extraction rules, so the three SPEF files hold the same extraction.
handoff_level:
	mkdir -p $(HANDOFF)/$(LEVEL)
	cp $(call handoff_files,$(LEVEL))/6_final.gds $(HANDOFF)/$(LEVEL)/$(LEVEL).gds
	cp $(call handoff_files,$(LEVEL))/6_final.v $(HANDOFF)/$(LEVEL)/$(LEVEL).v
	cp $(LEVEL_VIEWS)/$(LEVEL).lef $(HANDOFF)/$(LEVEL)/$(LEVEL).lef
	for corner in ss tt ff; do \
	  cp $(LEVEL_VIEWS)/$(LEVEL)_$$corner.lib $(HANDOFF)/$(LEVEL)/$(LEVEL)_$$corner.lib; \
	  cp $(call handoff_files,$(LEVEL))/6_final.spef $(HANDOFF)/$(LEVEL)/$(LEVEL)_$$corner.spef; \
	done
	for mode in func shift; do \
	  $(call orfs,$(LEVEL),$(DONT_USE)) FLOW_VARIANT=$(HANDOFF_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/handoff/write_sdc.tcl \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/$(LEVEL).$$mode.sdc \
	    HANDOFF_SDC=$(HANDOFF)/$(LEVEL)/$(LEVEL).$$mode.sdc HANDOFF_MACRO_LIBS=$(HANDOFF_RAM_LIB) \
	    $(if $(filter sce_top,$(LEVEL)),HANDOFF_BLOCK_VIEWS=$(HANDOFF_PART_VIEWS) PARTITION_DIR=$(HANDOFF_PART_VIEWS)); \
	done
	$(call pin_table,$(LEVEL),$(HANDOFF)/$(LEVEL)/$(LEVEL)_pins.rst)

# Pin tables of both levels' ECO design for the documents. Run it after
# make eco, and commit doc/pins_sce_part.rst and doc/pins_sce_top.rst.
.PHONY: pin-tables
pin-tables:
	for level in sce_part sce_top; do \
	  $(call pin_table,$$level,doc/pins_$$level.rst); \
	done
