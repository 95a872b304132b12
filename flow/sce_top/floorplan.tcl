# Top outline

# The die holds the west strip, the 2 x 2 partition array with its channels
# and the margins, so it follows the placed partition's outline.

source [file join [file dirname [info script]] .. common figures.tcl]

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition [$db findMaster sce_part]
set width [expr { [$partition getWidth] / double($dbu) }]
set height [expr { [$partition getHeight] / double($dbu) }]

lassign [partition_frame $width $height] west east south north
set die_width [snap_up [expr { $east + $width + $::margin_east }] $::site_width]
set die_height [snap_up [expr { $north + $height + $::margin_north }] $::row_height]

puts [format "Top sizing: partition %.3f x %.3f um, die %.3f x %.3f um (aspect %.3f)" \
  $width $height $die_width $die_height [expr { $die_width / $die_height }]]
puts [format "Top sizing: channels %.3f um between columns, %.3f um between rows" \
  [expr { $east - $west - $width }] [expr { $north - $south - $height }]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::core_inset $::core_inset \
  [expr { $die_width - $::core_inset }] [expr { $die_height - $::core_inset }]]
