# Top pins

# Tone lanes enter on the west edge and estimates leave on the east edge, both
# centred on the row channel that carries them, lane 0 to the north. The
# register port, scan, reset and clock pins sit on the north edge, the
# register port above the strip and core_clk above the column channel.

source [file join [file dirname [info script]] .. common pins.tcl]

edge_frame
lassign $::die_box die_left die_bottom die_right die_top
set edge_margin 2.0

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition [$db findMaster sce_part]
set width [expr { [$partition getWidth] / double($dbu) }]
set height [expr { [$partition getHeight] / double($dbu) }]
lassign [partition_frame $width $height] west east south north
set channel_middle [expr { ($south + $height + $north) / 2 }]
set column_middle [expr { ($west + $width + $east) / 2 }]

proc lane_pins { prefixes lane widths } {
  set names {}
  foreach prefix $prefixes width $widths {
    for { set bit [expr { ($lane + 1) * $width - 1 }] } { $bit >= $lane * $width } { incr bit -1 } {
      lappend names [expr { $width == 1 ? "$prefix\[$lane\]" : "$prefix\[$bit\]" }]
    }
  }
  return $names
}

# Order lanes from north to south, each valid, tag and data from the top bit down
proc lane_order { prefixes widths } {
  set names {}
  for { set lane 0 } { $lane < 4 } { incr lane } {
    lappend names {*}[lane_pins $prefixes $lane $widths]
  }
  return $names
}

# Centre a run on a point of the west or east edge, going south
proc place_centred { edge names middle } {
  set start [expr { $middle + [llength $names] * $::pin_pitch / 2 }]
  place_run $edge $names $start -1
}

place_centred west [lane_order {tone_valid tone_tag tone_data} {1 12 24}] $channel_middle
place_centred east [lane_order {est_valid est_tag est_data} {1 16 28}] $channel_middle

# Place the register port and scan from the west end of the north edge
set register_pins [concat [port_names {reg_clk reg_rst_n reg_req reg_we}] [port_names {reg_addr*}] \
  [port_names {reg_wdata*}] [port_names {reg_ack}] [port_names {reg_rdata*}]]
set scan_pins [concat [port_names {scan_en scan_mode}] [port_names {scan_in*}] [port_names {scan_out*}]]
set north_end [place_run north [concat $register_pins $scan_pins] [expr { $die_left + $edge_margin }] 1]

# Place core_clk above the column channel, with the reset beside it
set clock_x [next_slot north $column_middle 1]
check_clear $north_end $clock_x
place_one north core_clk $clock_x
place_run north core_rst_n [expr { $clock_x - $::pin_pitch }] -1

check_all_placed
utl::info FLW 961 "Placed [llength [[ord::get_db_block] getBTerms]] top pins"
