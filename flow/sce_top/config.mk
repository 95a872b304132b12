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

# Top floorplan
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/sce_top/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/sce_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/sce_top/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/sce_top/pdn.tcl

# Spread and hold the placed stages for global placement, and fence them for detailed placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sce_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sce_top/post_global_place.tcl
