# Post-route ECO of each level

# The stage reads a level's final database, of the flow (ECO_FROM = base,
# after the stage ECO_AFTER = final) or of another variant, and writes a flow
# variant of its own, so its input stays as it is. The kit update (make eco,
# flow/kit/rules.mk) gives its settings on the command line.
ECO_VARIANT ?= eco
ECO_FROM ?= base
ECO_AFTER ?= final
ECO_EXTRA_INPUTS ?=
ECO_REPAIRS ?= setup skew hold
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 5
ECO_CHANGE_LIMIT ?= 5
ECO_ROUTE_ATTEMPTS ?= 3
ECO_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_DONT_USE ?=
ECO_LAYER_RC ?=
# Slew margin in % of design repair, when not the level's flow setting
ECO_SLEW_MARGIN ?=
# Rounds: the second extracts the first's routed result and repairs hold
# again on its wires, with buffers and incremental routing
ECO_ROUNDS ?= 1
ECO_SCRIPTS := flow/eco/extract.tcl flow/eco/eco.tcl

eco_results = $(BUILD)/$(1)/results/asap7/$(1)/$(ECO_VARIANT)
eco_input = $(BUILD)/$(1)/results/asap7/$(1)/$(ECO_FROM)
eco_folder = $(BUILD)/$(1)/$(ECO_VARIANT)
# Settings of one level, on top of those of every level
# The partition keeps 15 ps of hold in hand, since flat timing reads hold
# inside a partition 4 to 8 ps worse than the partition alone (rel3: -3.5 ps
# flat on scan inputs that the partition alone met by 4.7 ps). The clock
# repair's moved leaf drivers are timed on their old wires until routing,
# which no margin mends: with 10 ps and with 15 ps sign-off read +3.2 ps at
# FF from a register under a moved driver (u_store.port_data[3] to a scan
# input, run ecoleaf), where the ECO read 15 ps or more.
sce_part_ECO_HOLD_MARGIN ?= 15
# It also keeps 15 ps of setup in hand: on rel3's partition the useful-skew
# step read +8.7 ps before routing, with its new nets unextracted, and the
# routed result read -4.6 ps.
sce_part_ECO_SETUP_MARGIN ?= 15
# The partition repairs slew and capacitance, which its flow left on one
# repair buffer's net (rel4: 0.374 ns on 44 pins against 0.32), and its
# clock: a leaf driver further than 15 um from the middle of its registers
# moves there, and drivers of pins over 65 ps at the slow corner are sized
# (rel4: 117 ps at the slow corner on one leaf that crossed two SRAMs, read
# as 113 ps at TT by sign-off, whose limit is 60).
sce_part_ECO_EXTRA_REPAIRS ?= clock slew cap
sce_part_ECO_INPUTS := flow/eco/clock.tcl flow/common/clock_arrival.tcl flow/common/port_registers.tcl
sce_part_ECO_CLOCK_SLEW := 65
sce_part_ECO_CLOCK_SETTINGS ?= ECO_CLOCK_SLEW=$(sce_part_ECO_CLOCK_SLEW) ECO_CLOCK_MOVE=15
# The partition repairs hold a second time on the extracted result of the
# first round. The first round times the nets of a moved clock driver and of
# its new buffers on wires that are not yet routed: rel5's partition read
# +3.2 ps at FF where its ECO read 15 ps or more (flat timing -1.2 ps), and
# its kit ECO read -21.9 ps at FF on a scan input after legalisation had
# moved registers of the launching bank.
sce_part_ECO_ROUNDS ?= 2
# The top also sizes its clock drivers, for sign-off's port-register skew
# (45.2 ps from the mean arrival of all core_clk registers) and the clock
# slew limit of 60 ps at TT. Both are read here at the slow corner. Port
# skew is read as sign-off reads it: on rel6's closure result this reading
# gave 48.1 ps from a mean of 457.5 ps, sign-off's own figures, so 40 ps
# keeps 5 ps for the routing of the ECO's changes. Slew is read with the
# flow's derates: 70 ps at the slow corner stood for about 56 at TT on
# rel3's top (79.6 ps read 63.6 at sign-off).
#
# It repairs slew and capacitance too, with 20% of slew in hand, as the kit
# update does: rel5's top kept one flow buffer on cfg_snr_class[126] at
# 0.347 ns at SS against 0.32, and the closure ECO did not look at slew.
# Its clock bound is 65 ps at the slow corner: with 70 ps, six registers of
# one tap gate read 61.5 ps at TT in rel5's sign-off, against a limit of 60;
# the partition, at 65 ps, read 57.2 ps.
sce_top_ECO_EXTRA_REPAIRS ?= clock slew cap
sce_top_ECO_SLEW_MARGIN ?= 20
# The top keeps 10 ps of hold in hand: with 5 ps, routing the ECO's
# changes left hold at -1.6 ps at FF on four lane registers (rel4).
sce_top_ECO_HOLD_MARGIN ?= 10
# The top repairs hold a second time on the extracted result of the first
# round, as the partition does. Its misses are paths from the input ports
# whose new hold buffers the first round timed without wires: rel7's top
# read -4.5 ps at FF at sign-off on 17 endpoints, the five worst from
# tone_data ports, and its kit ECO, which routed in one attempt, -0.3 ps on
# two; with the first round's routing of ecb8df3, trial rel7-route still
# read -0.8 ps on five tone_data endpoints.
sce_top_ECO_ROUNDS ?= 2
# The requirements' 5% holds the kit update's ECO (flow/kit/rules.mk sets
# it). The top's closure ECO may change up to 8%: with 10 ps of hold in
# hand it changed 817 of 15,888 cells (5.14%: 434 Vt swaps, 20 resized,
# 363 hold buffers) in rel5's first run, and stopped at 5%.
sce_top_ECO_CHANGE_LIMIT ?= 8
sce_top_ECO_INPUTS := flow/eco/clock.tcl flow/common/clock_arrival.tcl flow/common/port_registers.tcl
# From the commit after rel8 the top's closure ECO also moves a leaf driver
# more than 15 um from the middle of its registers there, as the
# partition's does: rel8's top read 70.4 ps at TT on six registers 84 um of
# wire after a clock-net repair buffer and on thirteen 50 um from their leaf
# buffer, which sizing alone did not mend; trial rel8-move moved both and
# read no register clock pin over 55 ps at TT after its first round's
# routing. The kit update's top ECO sizes only (flow/kit/rules.mk sets
# sce_top_ECO_CLOCK_MOVE to 0), so that every start cell keeps its place.
# A setting given on make's command line must hold no quote: the flow's
# GDS step passes every command-line variable again inside a quoted shell
# command, and a quote in a value breaks it (cb3cff4's kit update, which
# gave these settings whole on the command line, stopped there).
sce_top_ECO_CLOCK_MOVE ?= 15
sce_top_ECO_CLOCK_SETTINGS ?= ECO_PORT_REGEX='^(tone_|est_)' ECO_PORT_CLOCK=core_clk ECO_PORT_SKEW=40 ECO_CLOCK_SLEW=65 \
  ECO_CLOCK_MOVE=$(sce_top_ECO_CLOCK_MOVE)
comma := ,
eco_hold_margin = $(or $($(1)_ECO_HOLD_MARGIN),$(ECO_HOLD_MARGIN))
eco_setup_margin = $(or $($(1)_ECO_SETUP_MARGIN),$(ECO_SETUP_MARGIN))
eco_change_limit = $(or $($(1)_ECO_CHANGE_LIMIT),$(ECO_CHANGE_LIMIT))
eco_slew_margin = $(or $($(1)_ECO_SLEW_MARGIN),$(ECO_SLEW_MARGIN))
eco_rounds = $(or $($(1)_ECO_ROUNDS),$(ECO_ROUNDS))
eco_repairs = $(strip $($(1)_ECO_EXTRA_REPAIRS) $(ECO_REPAIRS))
eco_level_text = repairs $(call eco_repairs,$(1)), hold $(call eco_hold_margin,$(1)) ps, \
  setup $(call eco_setup_margin,$(1)) ps, limit $(call eco_change_limit,$(1))%$(if $($(1)_ECO_CLOCK_SETTINGS),$(comma) $($(1)_ECO_CLOCK_SETTINGS))\
  $(if $(call eco_slew_margin,$(1)),$(comma) slew margin $(call eco_slew_margin,$(1))%), rounds $(call eco_rounds,$(1))

eco_settings = FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) $(LATE_CORNERS) \
  ECO_INPUT=$(call eco_input,$(1))/6_final.odb ECO_SPEF=$(call eco_results,$(1))/5_eco_input.spef \
  ECO_RCX_RULES=$(abspath $(ECO_RCX_RULES)) ECO_REPAIRS='$(call eco_repairs,$(1))' \
  ECO_HOLD_MARGIN=$(call eco_hold_margin,$(1)) $($(1)_ECO_CLOCK_SETTINGS) ECO_CLOCK_TCL=$(abspath flow/eco/clock.tcl) \
  ECO_SETUP_MARGIN=$(call eco_setup_margin,$(1)) ECO_CHANGE_LIMIT=$(call eco_change_limit,$(1)) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
  $(if $(ECO_DONT_USE),ECO_DONT_USE=$(abspath $(ECO_DONT_USE))) $(if $(ECO_LAYER_RC),ECO_LAYER_RC=$(abspath $(ECO_LAYER_RC))) \
  $(if $(call eco_slew_margin,$(1)),SLEW_MARGIN=$(call eco_slew_margin,$(1)))
orfs_eco = $(call orfs,$(1),$(DONT_USE)) $(call eco_settings,$(1))

# One target a level, e.g. make sce_top-eco
$(foreach level,sce_part sce_top,$(eval .PHONY: $(level)-eco)$(eval $(level)-eco: $(call stamps,$(level))/$(ECO_VARIANT)))

$(BUILD)/%/stamps/$(ECO_VARIANT): $(BUILD)/%/stamps/$(ECO_AFTER) FORCE
	$(STAMP) $@ $(call files,$(call eco_input,$*)/6_final.odb $(call eco_input,$*)/6_final.sdc $(ECO_SCRIPTS) \
	  $(call ROUTE_INPUTS,$*) flow/common/timing_report.tcl constraints/$*.func.sdc constraints/$*.shift.sdc \
	  $(ECO_RCX_RULES) $(ECO_DONT_USE) $(ECO_LAYER_RC) $(ECO_EXTRA_INPUTS) $($*_ECO_INPUTS)) \
	  --text "$(TOOLS)" --text "dont-use $(DONT_USE)" --text "threads $(ROUTE_CORES)" \
	  --text "$(call eco_level_text,$*)" \
	  --text "route attempts $(ECO_ROUTE_ATTEMPTS)" \
	  --output $(call eco_results,$*)/6_final.gds --output $(call eco_results,$*)/6_final.spef \
	  --output $(call eco_folder,$*)/reports/timing_shift_ff.rpt \
	  -- $(MAKE) LEVEL=$* level_eco

# The second round, on the first's routed database and its extraction: hold
# alone, its changes added to the first round's report and limit
eco_round_2 = $(call orfs_eco,$(1)) ECO_INPUT=$(call eco_results,$(1))/6_1_fill.odb \
	  ECO_SPEF=$(call eco_results,$(1))/5_eco_round_2.spef run RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl \
	  RUN_LOG_NAME_STEM=eco_extract_2 && \
	$(call orfs_eco,$(1)) ECO_INPUT=$(call eco_results,$(1))/6_1_fill.odb \
	  ECO_SPEF=$(call eco_results,$(1))/5_eco_round_2.spef ECO_REPAIRS=hold ECO_ROUND=2 \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco_2

# Extract the input, edit and route in a second session, then the flow's
# final report and GDS on the variant, and the timing of both modes
.PHONY: level_eco
level_eco:
	mkdir -p $(call eco_folder,$(LEVEL))/reports
	$(call orfs_eco,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=eco_extract
	$(call orfs_eco,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco
	$(if $(filter 2,$(call eco_rounds,$(LEVEL))),$(call eco_round_2,$(LEVEL)))
	cp $(call eco_input,$(LEVEL))/6_final.sdc $(call eco_results,$(LEVEL))/6_1_fill.sdc
	cp $(call eco_input,$(LEVEL))/6_final.sdc $(call eco_results,$(LEVEL))/6_final.sdc
	$(call orfs_eco,$(LEVEL)) RCX_RULES=$(abspath $(ECO_RCX_RULES)) do-6_report do-gds
	for run in "func WC" "func BC" "shift WC" "shift BC"; do \
	  set -- $$run; \
	  $(call orfs_eco,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
	    RUN_LOG_NAME_STEM=eco_timing_$$1_$$2 REPORT_MODE=$$1 REPORT_CORNER=$$2 REPORT_DB=6_final.odb \
	    REPORT_SDC=$(CURDIR)/constraints/$(LEVEL).$$1.sdc LEVEL_REPORTS=$(call eco_folder,$(LEVEL))/reports; \
	done
	cp $(BUILD)/$(LEVEL)/reports/asap7/$(LEVEL)/$(ECO_VARIANT)/eco_changes.rpt $(call eco_folder,$(LEVEL))/reports/
	for file in $(FINAL_FILES); do \
	  ln -sf ../results/asap7/$(LEVEL)/$(ECO_VARIANT)/$$file $(call eco_folder,$(LEVEL))/$$file; \
	done

# Hand over both levels after the closure ECO, which mends the hold that the
# top loses between global route and extraction and the last setup misses
# of the partition. The partition's views already read its ECO variant.
ifeq ($(ECO_VARIANT),eco)
$(foreach level,sce_part sce_top,$(eval $(level): $(call stamps,$(level))/eco))
endif
sce_part sce_top:
	for file in $(FINAL_FILES); do \
	  ln -sf eco/$$file $(BUILD)/$@/$$file; \
	done
