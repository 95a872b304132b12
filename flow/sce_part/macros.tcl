# Partition SRAMs

# Six SRAMs stand in a row along the south edge, the hop buffer at the west end.
# Each pair faces its pin edges (west in R0) across a logic channel, and pairs
# stand back to back.

source [file join [file dirname [info script]] .. common figures.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]

# Logic channel between the facing pin edges of a pair
set pin_channel 12.0

# Find the SRAMs, the hop buffer first and then the average store by name
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend srams [$inst getName]
  }
}
set hop_buffer [lsearch -all -inline $srams *hop*]
set store [lsort -dictionary [lsearch -all -inline -not $srams *hop*]]
if { [llength $hop_buffer] != 1 || [llength $store] != 5 } {
  utl::error FLW 921 "Expected one hop-buffer SRAM and five store SRAMs, found: $srams"
}
set order [concat $hop_buffer $store]

# Place west to east, MY then R0 in each pair, so that pins face each other
set x $core_left
set y $core_bottom
set index 0
foreach name $order {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set orientation [expr { $index % 2 == 0 ? "MY" : "R0" }]

  set x [expr { $core_left + [snap_up [expr { $x - $core_left }] $::site_width] }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation

  utl::info FLW 922 [format "%s %s at (%.3f, %.3f)" $name $orientation $x $y]
  set x [expr { $x + $width + ($index % 2 == 0 ? $pin_channel : 0.0) }]
  incr index
}
