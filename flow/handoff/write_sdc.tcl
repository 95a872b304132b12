# Standalone constraints of a routed level

# The project's constraints source the sign-off library and place the port
# budgets against the registers' mean clock arrival. Read them as sign-off
# does, on the routed block at every corner, and write them back out with the
# reference pin resolved, so that the hand-off file sources nothing.

set out $::env(HANDOFF_SDC)
set corners {WC TC BC}

# Read the cells of each corner, with the partition's views at the top. The
# SRAM has a typical view only, which serves every corner.
source $::env(PLATFORM_TCL)
define_corners {*}$corners
foreach corner $corners {
  set name [dict get {WC ss TC tt BC ff} $corner]
  set libs [concat $::env(${corner}_NLDM_LIB_FILES) $::env(HANDOFF_MACRO_LIBS)]
  if { [info exists ::env(HANDOFF_BLOCK_VIEWS)] } {
    lappend libs $::env(HANDOFF_BLOCK_VIEWS)/sce_part_$name.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# Read the routed block and its parasitics. The kit has one set of
# extraction rules, so every corner takes the same SPEF.
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints as sign-off reads them, against the built tree, and
# write them resolved
source [file join [file dirname [info script]] .. common resolved_sdc.tcl]
if { [catch { write_resolved_sdc $::env(HANDOFF_SDC_SOURCE) $out } text] } {
  utl::error FLW 951 $text
}
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin} $text]
utl::info FLW 950 "Wrote $out: $delays port delays, $referenced of them against a register's clock pin"
