# After the clock tree

set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement

# Rising arrival at a pin at the slow corner, in ps
source [file join [file dirname [info script]] clock_arrival.tcl]
set ::slow_corner [lindex $::env(CORNERS) 0]

proc pin_location { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A net and every net below it through buffers and inverters
proc tree_nets { net } {
  set nets {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      if { [get_property $master is_buffer] || [get_property $master is_inverter] } {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $nets
}

# Hang each SRAM clock pin on its own buffer beside it. The buffer is fed from
# the point of the SRAM's old tree whose arrival, plus the buffer and the wire
# to it, comes nearest to the mean arrival at the registers that feed the SRAM,
# less the lead. The wire is taken as an RC line on M5 into the buffer's input.
# Each round measures the arrival, corrects the buffer's delay and keeps the
# best point found.
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set wire_linear 0.08
set wire_square 0.0017
set branches {}
foreach item $::sram_clock_pins {
  lassign $item name net_name
  set inst [$block findInst $name]
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set clock_pin [get_pins $name/$::env(SRAM_CLOCK_PIN)]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]

  # Average the clock arrival at the registers that feed the SRAM
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    foreach pin [get_pins -quiet -of_objects $start -filter "is_register_clock"] {
      set time [clock_arrival $pin $::slow_corner]
      if { $time != "" } {
        lappend arrivals $time
      }
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 1011 "No clocked register feeds $name"
  }
  set registers [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  # Place the buffer beside the clock pin, outside the SRAM's keep-out
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set keepout [expr { round(2.0 * $dbu) }]
  if { [$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set x [expr { [$macro_box xMin] - $keepout - [$buffer_master getWidth] }]
  } else {
    set x [expr { [$macro_box xMax] + $keepout }]
  }
  set y [$pin_box yMin]
  set index [llength $branches]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block "sram_clock_$index"]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  $iterm connect $branch_net

  # Offer each net of the old tree at its pin nearest the buffer
  set taps {}
  foreach net [tree_nets [get_nets $net_name]] {
    set nearest ""
    foreach pin [get_pins -quiet -of_objects $net] {
      lassign [pin_location $pin] pin_x pin_y
      set distance [expr { (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu) }]
      if { $nearest == "" || $distance < [lindex $nearest 1] } {
        set nearest [list $pin $distance]
      }
    }
    if { $nearest == "" } {
      continue
    }
    lassign $nearest pin distance
    set time [clock_arrival $pin $::slow_corner]
    if { $time != "" } {
      set wire [expr { $wire_linear * $distance + $wire_square * $distance * $distance }]
      lappend taps [list $pin [expr { $time + $wire }]]
    }
  }
  if { [llength $taps] == 0 } {
    utl::error FLW 1012 "No point of the tree of $net_name reaches $name"
  }
  dict set branches $name [dict create buffer $buffer target [expr { $registers - $lead }] \
    registers $registers taps $taps offset 25.0 tried {} best {}]
}

# Choose, measure and correct, up to six rounds
for { set round 0 } { $round < 6 } { incr round } {
  set open 0
  dict for {name branch} $branches {
    if { [dict get $branch best] != "" && abs([lindex [dict get $branch best] 0]) < 5.0 } {
      continue
    }
    set choice ""
    foreach tap [dict get $branch taps] {
      lassign $tap pin time
      if { [dict exists [dict get $branch tried] $pin] } {
        continue
      }
      set miss [expr { abs($time + [dict get $branch offset] - [dict get $branch target]) }]
      if { $choice == "" || $miss < [lindex $choice 0] } {
        set choice [list $miss $pin $time]
      }
    }
    if { $choice == "" } {
      continue
    }
    set input [[dict get $branch buffer] findITerm A]
    $input disconnect
    $input connect [[sta::sta_to_db_pin [lindex $choice 1]] getNet]
    dict set branches $name chosen [lrange $choice 1 2]
    incr open
  }
  if { $open == 0 } {
    break
  }
  estimate_parasitics -placement

  # Measure, keep the best, and take the buffer's delay as the mean seen so far
  dict for {name branch} $branches {
    lassign [dict get $branch chosen] pin time
    if { [dict exists [dict get $branch tried] $pin] } {
      continue
    }
    set reached [clock_arrival [get_pins $name/$::env(SRAM_CLOCK_PIN)] $::slow_corner]
    set miss [expr { $reached - [dict get $branch target] }]
    dict set branch tried $pin [list $time $reached]
    if { [dict get $branch best] == "" || abs($miss) < abs([lindex [dict get $branch best] 0]) } {
      dict set branch best [list $miss $pin]
    }
    set offsets {}
    dict for {tried_pin figures} [dict get $branch tried] {
      lappend offsets [expr { [lindex $figures 1] - [lindex $figures 0] }]
    }
    dict set branch offset [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }]
    dict set branches $name $branch
    utl::info FLW 1013 [format "Round %d: %s clocked at %.1f ps from %s, %.1f ps ahead of its registers" \
      $round $name $reached [get_full_name $pin] [expr { [dict get $branch registers] - $reached }]]
  }
}

# Feed each buffer from the best point found
dict for {name branch} $branches {
  set pin [lindex [dict get $branch best] 1]
  set input [[dict get $branch buffer] findITerm A]
  $input disconnect
  $input connect [[sta::sta_to_db_pin $pin] getNet]
}
estimate_parasitics -placement
dict for {name branch} $branches {
  set reached [clock_arrival [get_pins $name/$::env(SRAM_CLOCK_PIN)] $::slow_corner]
  utl::info FLW 1014 [format "%s clocked at %.1f ps, %.1f ps ahead of the %.1f ps of its registers" \
    $name $reached [expr { [dict get $branch registers] - $reached }] [dict get $branch registers]]
}

# Read the constraints again, so that the port budgets count from the built tree
log_cmd source $::env(LEVEL_SDC)

# Repair setup and hold at both corners, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
