# Top configuration

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sce_top
export DESIGN_NICKNAME = sce_top
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sce_top.func.sdc

# Partitions are hardened blocks, read from their placed views after synthesis
export SYNTH_BLACKBOXES = sce_part
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/sce_top/synth_blocks.tcl
PARTITION_VIEWS ?= 1
PARTITION_DIR ?= $(PROJECT_DIR)/build/sce_part/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ifneq ($(PARTITION_VIEWS),0)
export ADDITIONAL_LEFS += $(PARTITION_DIR)/sce_part.lef
export ADDITIONAL_LIBS += $(PARTITION_DIR)/sce_part_ss.lib
endif

include $(PROJECT_DIR)/flow/common/platform.mk
include $(PROJECT_DIR)/flow/common/synth.mk
include $(PROJECT_DIR)/flow/common/floorplan.mk
include $(PROJECT_DIR)/flow/common/place.mk

# Repair slew with 40% in hand at the top, whose long channel nets read up to
# 38% slower once routed than the placement estimate that repair used
export SLEW_MARGIN = 40

# Top floorplan
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/sce_top/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/sce_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/sce_top/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/sce_top/pdn.tcl

# Spread and hold the placed stages for global placement, and fence them for detailed placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sce_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sce_top/post_global_place.tcl

# Scan: four chains in core_clk on scan_in[16] to scan_in[19], one in reg_clk
# on scan_in[20]. The partitions' chains 0 to 15 pass through the top's ports.
export SCAN_CHAINS = core_clk 4 16 reg_clk 1 20

# Clock tree at both corners, with the partitions' and the SRAM's views in each
include $(PROJECT_DIR)/flow/common/cts.mk
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PARTITION_DIR)/sce_part_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PARTITION_DIR)/sce_part_ff.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/sce_top/layer_rc.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/sce_top/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/sce_top/post_cts.tcl

# Build one tree for registers and clock gates. With insertion delays on, the
# builder puts the clock gates on a macro tree apart from the registers and
# pads the registers with delay buffers, which left 190 ps of skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -buf_list "$(CTS_BUF_LIST)"

# Merge the routed partition's layout into the top's GDS
PARTITION_GDS ?= $(PARTITION_DIR)/sce_part.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

# Global route counts M7 over the partitions, detailed route stays on M2 to M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/sce_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/sce_top/post_global_route.tcl
