# Floorplan settings

export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_flops.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/common/keepouts.tcl

# Every macro is placed by script, so the automatic placer only checks them
export MACRO_PLACE_HALO = 0 0
