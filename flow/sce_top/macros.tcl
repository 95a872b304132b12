# Top partitions and reference banks

source [file join [file dirname [info script]] .. common figures.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place the partitions, the north row mirrored so that every pin edge faces the row channel
set partition [$db findMaster sce_part]
set width [expr { [$partition getWidth] / double($dbu) }]
set height [expr { [$partition getHeight] / double($dbu) }]
lassign [partition_frame $width $height] west east south north
set places {
  u_part0 {west north MX}
  u_part1 {west south R0}
  u_part2 {east north MX}
  u_part3 {east south R0}
}
set found [instances_of sce_part]
if { $found != [lsort -dictionary [dict keys $places]] } {
  utl::error FLW 951 "Expected partitions u_part0 to u_part3, found: $found"
}
dict for {name place} $places {
  lassign $place column row orientation
  place_macro -macro_name $name -location [list [set $column] [set $row]] -orientation $orientation
}

# Place the reference banks flush with the west core edge, pins facing east into the strip.
# The north bank is turned half round, so that the pair mirrors about the strip's middle.
set banks [instances_of fakeram_256x128]
if { [llength $banks] != 2 } {
  utl::error FLW 952 "Expected two reference banks, found: $banks"
}
set bank_height [expr { [[$db findMaster fakeram_256x128] getHeight] / double($dbu) }]
place_macro -macro_name [lindex $banks 0] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [lindex $banks 1] \
  -location [list $core_left [expr { $core_top - $bank_height }]] -orientation R180
