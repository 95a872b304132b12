# Kit update rules

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_RULES := $(BUILD)/kit/rcx_patterns.rules
KIT_LAYER_RC := $(BUILD)/kit/set_rc.tcl
KIT_SOURCES := $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl \
  $(wildcard $(KIT_PLATFORM)/lef/*tech*.lef)

# Raised extraction rules and layer RC, from the installed kit
$(BUILD)/kit/stamps/capacitance: FORCE
	$(STAMP) $@ $(call files,flow/kit/raise_capacitance.py $(KIT_SOURCES)) \
	  --output $(KIT_RULES) --output $(KIT_LAYER_RC) \
	  -- $(PYTHON_EXE) flow/kit/raise_capacitance.py --platform $(KIT_PLATFORM) --output-dir $(BUILD)/kit

$(KIT_RULES) $(KIT_LAYER_RC): $(BUILD)/kit/stamps/capacitance

kit: $(BUILD)/kit/stamps/capacitance

# Banned cells in the final netlists of the kit update's ECO
KIT_VARIANT ?= kit

.PHONY: kit-banned
kit-banned: $(BUILD)/kit/banned_cells.txt
	$(PYTHON_EXE) scripts/banned_cells.py --list $< $(foreach level,sce_part sce_top,$(BUILD)/$(level)/$(KIT_VARIANT)/6_final.v)

# Kit update by ECO on each level's frozen database, its closure ECO variant:
# the partition, then its views, then the top on those views
KIT_VIEWS := $(BUILD)/sce_part/kit/views
# The update repairs slew and capacitance too, and keeps 20 ps of setup in
# hand: the first kit ECO of rel3's partition met setup by 5.2 ps on its
# estimate and missed it by 7.4 ps extracted, with three pins over the slew
# limit that no repair had looked at.
#
# Design repair keeps 20% of slew in hand at both levels, the partition's
# flow setting. At the top's 40%, rel4's kit ECO put 307 buffers on nets
# that the extraction read well within the limit. The ECO times a new
# buffer's nets without wires (EST-0027), so such buffers look free: one
# BUFx2 then broke the slew limit (0.361 ns against 0.32) and another, on
# the setup miss from u_reset to u_east (-6.8 ps), made the stretch it split
# 142 ps long where the frozen design read 99 ps.
kit_eco = ECO_VARIANT=$(KIT_VARIANT) ECO_FROM=eco ECO_AFTER=eco ECO_DONT_USE=$(BUILD)/kit/banned_cells.txt \
  ECO_LAYER_RC=$(KIT_LAYER_RC) ECO_RCX_RULES=$(KIT_RULES) ECO_REPAIRS='slew cap setup skew hold' ECO_SETUP_MARGIN=20 \
  sce_part_ECO_SETUP_MARGIN=20 ECO_SLEW_MARGIN=20 sce_part_ECO_CLOCK_SETTINGS=ECO_CLOCK_SLEW=$(sce_part_ECO_CLOCK_SLEW) \
  sce_top_ECO_CLOCK_MOVE=0 \
  ECO_CHANGE_LIMIT=5 sce_top_ECO_CHANGE_LIMIT=5
# The update sizes the clock drivers of both levels but moves none, so that
# every start cell keeps its place. Its first rel5 run moved one leaf
# buffer 50.5 um to its registers; timed on the old wires, its hold repair
# read +15 ps where the routed result read -13.6 ps at FF
# (u_store.g_bank[2].holding[121] to a scan input of u_derotate).

# make eco runs both levels; make kit-part and make kit-top one level each
# (kit-top after kit-part), so that the top's closure can run beside kit-part
.PHONY: eco kit-part kit-top
eco: sce_part sce_top kit
	$(MAKE) kit-part
	$(MAKE) kit-top
	$(MAKE) kit-banned

kit-part: sce_part kit
	$(MAKE) $(kit_eco) sce_part-eco
	$(call frozen_except,sce_part)
	$(MAKE) $(call stamps,sce_part)/kit_views

kit-top: sce_top kit
	$(MAKE) $(kit_eco) sce_top_ORFS=PARTITION_DIR=$(KIT_VIEWS) \
	  ECO_EXTRA_INPUTS="$(KIT_VIEWS)/sce_part.lef $(KIT_VIEWS)/sce_part_ss.lib $(KIT_VIEWS)/sce_part_ff.lib" sce_top-eco
	$(call frozen_except,sce_top)

# Name the start cells that a level's kit ECO moved as the exceptions of its
# frozen check (signoff/LEVEL_eco.toml, a generated list: commit it after)
frozen_except = $(PYTHON_EXE) scripts/frozen_except.py --changes $(BUILD)/$(1)/$(KIT_VARIANT)/reports/eco_changes.rpt \
  --config signoff/$(1)_eco.toml

# The partition's views after the kit update, for the top's ECO
$(call stamps,sce_part)/kit_views: FORCE
	$(STAMP) $@ $(call files,$(call stamps,sce_part)/$(KIT_VARIANT) flow/common/views.tcl $(sce_part_SDC)) \
	  --text "$(TOOLS)" --text "clock slew $(VIEW_CLOCK_SLEW)" --output $(KIT_VIEWS)/sce_part.lef \
	  -- $(MAKE) VIEW_VARIANT=$(KIT_VARIANT) VIEW_DIR=$(KIT_VIEWS) sce_part_views
	$(call view_gds,$(KIT_VARIANT),$(KIT_VIEWS))
