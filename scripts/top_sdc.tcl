# The top's constraints of one mode at one corner, resolved as the top's
# sign-off reads them, for flat timing
#
# openroad -no_splash -exit scripts/top_sdc.tcl, with TOP_SDC_CORNER (SS or
# FF), TOP_SDC_ODB, TOP_SDC_PART_LIB, TOP_SDC_SPEF, TOP_SDC_SOURCE and
# TOP_SDC_OUT set (scripts/flat_timing.sh sets them).
#
# The project's constraints place the port budgets against the register
# nearest the mean clock arrival of the design they are read on. Read flat,
# that mean takes in every partition register as well, and the budgets move
# (rel8: at SS a register of u_part3 16.3 ps earlier than the one that the
# hand-off constraints name). The budgets are the top's, and the hand-off
# constraints carry them so. This session reads the top as its sign-off
# does: one corner, the routed database (in which the partition is a block
# and no register), the partition's Liberty view and the top's extracted
# parasitics. It writes the constraints back out with the reference pins
# resolved, for the flat session to read.

proc fail {text} {
  puts "top_sdc: FAIL $text"
  exit 1
}

foreach name {TOP_SDC_CORNER TOP_SDC_ODB TOP_SDC_PART_LIB TOP_SDC_SPEF TOP_SDC_SOURCE TOP_SDC_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(TOP_SDC_CORNER)
set out $::env(TOP_SDC_OUT)
foreach path [list $::env(TOP_SDC_ODB) $::env(TOP_SDC_PART_LIB) $::env(TOP_SDC_SPEF) $::env(TOP_SDC_SOURCE)] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}
if {$corner ni {SS FF}} {
  fail "TOP_SDC_CORNER must be SS or FF, not $corner"
}

source [file join [file dirname [info script]] corner_libs.tcl]
foreach library [concat [corner_libraries $corner] [list $::env(TOP_SDC_PART_LIB)]] {
  read_liberty $library
}
read_db $::env(TOP_SDC_ODB)
if {[get_lib_cells -quiet */sce_part] eq ""} {
  fail "$::env(TOP_SDC_PART_LIB) holds no view of sce_part"
}
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || [get_property $cell ref_name] ne "sce_part"} {
    fail "$partition is not an instance of sce_part"
  }
}
read_spef $::env(TOP_SDC_SPEF)

# Read the constraints against the built tree, as the top's sign-off does,
# and write them resolved. Refuse a file that still calls the sign-off
# library, budgets no port against a register, or names a register inside a
# partition.
source [file join [file dirname [info script]] .. flow common resolved_sdc.tcl]
if {[catch {write_resolved_sdc $::env(TOP_SDC_SOURCE) $out} text]} {
  fail $text
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {![llength $references]} {
  fail "$out budgets no port against a register's clock pin"
}
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin
  if {[string match u_part* $pin]} {
    fail "$out budgets ports against $pin, inside a partition"
  }
  puts "top_sdc: ports budgeted against $pin"
}
puts "top_sdc: wrote $out at $corner"
