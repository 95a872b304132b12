# Timing view and abstract of a routed block

# Write one corner a session, because with several corners loaded
# write_timing_model gives every view the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
file mkdir $view_dir

# Read the corner's cells and the routed block
source $::env(PLATFORM_TCL)
foreach lib $::env(${corner}_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the extracted parasitics. The kit has one set of extraction rules, so
# every corner takes the same SPEF.
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints for views, which leave the clock port undriven, against the built tree
set ::clock_tree_built 1
set ::env(SCE_SDC_USE) views
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Leave the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]

set name [dict get {WC ss BC ff TC tt} $corner]
write_timing_model -library_name ${design}_$name $view_dir/${design}_$name.lib
if { $corner == "WC" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
utl::info FLW 941 "Wrote the $corner view of $design"
