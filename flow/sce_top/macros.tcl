# Top partitions, reference banks and crossing region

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

# Place the partitions: the north row mirrored, so that every pin edge faces the row channel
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

# Spread the crossing stages along the row channel on both sides of the column channel.
# The region is long enough to hold their flip-flops at the channel's target density.
set crossing_density 0.6
set channel_bottom [expr { $south + $height + $::macro_halo }]
set channel_top [expr { $north - $::macro_halo }]
set crossing_cells {}
set crossing_area 0.0
foreach inst [$block getInsts] {
  if { [string match u_channel_in.* [$inst getName]] || [string match u_channel_out.* [$inst getName]] } {
    lappend crossing_cells $inst
    set crossing_area [expr { $crossing_area + [master_area [$inst getMaster]] }]
  }
}
set reach [expr { $crossing_area / ($channel_top - $channel_bottom) / $crossing_density / 2 }]
set reach [expr { max(25.0, $reach - ($east - $west - $width) / 2) }]
set region_box [list [expr { $west + $width - $reach }] $channel_bottom [expr { $east + $reach }] $channel_top]

set region [odb::dbRegion_create $block channel_crossing]
odb::dbBox_create $region {*}[lmap value $region_box { expr { round($value * $dbu) } }]
set group [odb::dbGroup_create $region channel_crossing]
foreach inst $crossing_cells {
  $group addInst $inst
}
utl::info FLW 953 [format "Crossing region (%.2f %.2f %.2f %.2f) um holds %d cells of %.0f um2, %.1f um each side" \
  {*}$region_box [llength $crossing_cells] $crossing_area $reach]
