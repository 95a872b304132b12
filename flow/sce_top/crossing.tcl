# Channel-crossing stages

# The stages into and out of the partitions sit where the row and column
# channels cross, spread along the row channel on both sides. The global
# placer cannot take a region among fixed blocks (it counts every block into
# the region and diverges), so before global placement the stages are spread
# over the region and held there. After it they are freed and kept in the
# region by a group that detailed placement honours.

source [file join [file dirname [info script]] .. common figures.tcl]

# Target density of the stages in the row channel
set ::crossing_density 0.6

proc crossing_cells { } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [string match u_channel_in.* [$inst getName]] || [string match u_channel_out.* [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

# Region in um, the row channel between the keep-outs, reaching far enough
# each side of the column channel to hold the stages at the target density
proc crossing_box { cells } {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set partition [$db findMaster sce_part]
  set width [expr { [$partition getWidth] / double($dbu) }]
  set height [expr { [$partition getHeight] / double($dbu) }]
  lassign [partition_frame $width $height] west east south north
  set bottom [snap_up [expr { $south + $height + $::macro_halo }] $::row_height]
  set top [snap_down [expr { $north - $::macro_halo }] $::row_height]
  set area 0.0
  foreach inst $cells {
    set area [expr { $area + [master_area [$inst getMaster]] }]
  }
  set column [expr { $east - $west - $width }]
  set reach [expr { max(25.0, ($area / ($top - $bottom) / $::crossing_density - $column) / 2) }]
  set left [snap_up [expr { $west + $width - $reach }] $::site_width]
  set right [snap_down [expr { $east + $reach }] $::site_width]
  return [list $left $bottom $right $top $area $reach]
}

# Spread the stages evenly over the region's rows and hold them for global placement
proc spread_crossing { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [crossing_cells]
  lassign [crossing_box $cells] left bottom right top area reach
  set rows [expr { int(round(($top - $bottom) / $::row_height)) }]
  set total 0.0
  foreach inst $cells {
    set total [expr { $total + [[$inst getMaster] getWidth] / double($dbu) }]
  }
  set share [expr { $total / $rows }]
  set fill [expr { $share / ($right - $left) }]
  set row 0
  set used 0.0
  foreach inst $cells {
    set cell_width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
    if { $used + $cell_width > $share && $row < $rows - 1 } {
      incr row
      set used 0.0
    }
    set x [snap_down [expr { $left + $used / $fill }] $::site_width]
    set y [expr { $bottom + $row * $::row_height }]
    $inst setOrient [expr { $row % 2 ? "MX" : "R0" }]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus FIRM
    set used [expr { $used + $cell_width }]
  }
  utl::info FLW 971 [format "Spread %d crossing cells of %.0f um2 over (%.2f %.2f %.2f %.2f) um, %.1f um each side" \
    [llength $cells] $area $left $bottom $right $top $reach]
}

# Free the stages and keep them in the region for detailed placement
proc fence_crossing { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [crossing_cells]
  lassign [crossing_box $cells] left bottom right top
  set region [odb::dbRegion_create $block channel_crossing]
  odb::dbBox_create $region {*}[lmap value [list $left $bottom $right $top] { expr { round($value * $dbu) } }]
  set group [odb::dbGroup_create $region channel_crossing]
  foreach inst $cells {
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
  utl::info FLW 972 "Crossing region holds [llength $cells] cells for detailed placement"
}
