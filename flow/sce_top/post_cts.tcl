# Top after the clock tree

source [file join [file dirname [info script]] clock_tools.tcl]

# Balance at the slow corner, within a tolerance in ps, with small buffers as delay steps
set ::balance_corner [lindex [clock_corners] 0]
set ::balance_tolerance 8.0
set ::delay_buffer BUFx2_ASAP7_75t_L
set ::leaf_buffer BUFx4_ASAP7_75t_L
set ::branch_buffer BUFx12_ASAP7_75t_L
set ::sram_lead 60.0

# Pins hung on a clock net further than the reach in um from its driver get
# a tap buffer there, whose delay in ps the choice of net leaves room for
set ::tap_reach 10.0
set ::tap_delay 20.0

# A reference bank's clock pin, with its wire, slowed the net it was hung on
# by 23 and 33 ps on rel1's placement
set ::bank_load_delay 35.0

# Free the clock drivers that the hook before the tree held in place, and
# stop if the tree builder cloned a driver all the same
foreach name $::clock_held_drivers {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
set clones [lmap inst [[ord::get_db_block] getInsts] {
  expr { [string match clone_* [$inst getName]] ? [$inst getName] : [continue] }
}]
if { [llength $clones] > 0 } {
  utl::error FLW 1122 "The tree builder cloned clock drivers, whose nets get no tree: $clones"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drive the registers of a clock gate whose clock pins see more than
# gate_slew_limit ps at the slow corner from a strong buffer at their middle.
# An ICGx4 drives its registers straight, and on rel6's placement the gate of
# u_taps.g_class[1].g_tap[17], 16 registers over 36 um, estimated 73 ps here
# and read 78 ps at SS on the routed wires, 67 ps at TT at sign-off against
# 60. Most of that slew is the gate's own drive. The buffered gate drives one
# pin, so the balance below treats it as a gate with a tree of its own and
# hangs it early by its delay. Judged on the platform's clock wire estimate,
# before the trunk estimate below replaces it.
set ::gate_slew_limit 58.0
set ::gate_buffer BUFx12f_ASAP7_75t_L
set buffered_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set load_pins {}
  set worst 0.0
  foreach iterm [$gated_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![[[$iterm getInst] getMaster] isSequential] } {
      set load_pins {}
      break
    }
    set load_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set worst [expr { max($worst, [get_property [get_pins $load_pin] slew_max]) }]
    lappend load_pins $load_pin
  }
  if { [llength $load_pins] == 0 || $worst <= $::gate_slew_limit } {
    continue
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$gated_net getTermBBox]
  insert_buffer -buffer_cell $::gate_buffer -net [$gated_net getName] -load_pins $load_pins \
    -location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]] \
    -buffer_name clock_gate_buffer -net_name clock_gate_buffer_net
  lappend buffered_gates [format "%s (%.1f ps)" [$inst getName] $worst]
}
estimate_parasitics -placement
utl::info FLW 1124 "Buffered [llength $buffered_gates] clock gates over $::gate_slew_limit ps: $buffered_gates"

# Estimate clock wires as the trunks route with the spacing given them below.
# The platform's M5 figure (19 ohm and 0.17 fF a um) matched the trunks in the
# row channel, where neighbours on both sides coupled 9 to 10 fF onto each
# 78 um stage, but on rel6's routed top the trunks along the north margin,
# with few neighbours, extracted at 20 ohm and 0.09 fF a um. The west and east
# groups' registers then came 48 to 55 ps earlier than balanced here, the row
# channel's groups 1 to 12 ps later, and the port registers of the lanes in the
# channel's west half 60 ps after the registers' mean. With double spacing the
# trunks see about the north margin's wire everywhere.
set_wire_rc -clock -resistance 0.020 -capacitance 0.10
estimate_parasitics -placement

# Put a chain of buffers in front of a load pin, next to it, and return the
# pin at the chain's head. insert_buffer appends a number to the names given.
proc delay_chain { load_pins count name { estimate 1 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach load_pin $load_pins {
    set inst [$block findInst [string range $load_pin 0 [expr { [string last / $load_pin] - 1 }]]]
    set pin_name [string range $load_pin [expr { [string last / $load_pin] + 1 }] end]
    lassign [lrange [[$inst findITerm $pin_name] getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu) }] \
    [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu) }]]
  for { set i 0 } { $i < $count } { incr i } {
    set net [get_full_name [[get_pins [lindex $load_pins 0]] net]]
    set cell [expr { [llength $load_pins] > 4 ? $::leaf_buffer : $::delay_buffer }]
    set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $load_pins \
      -location $location -buffer_name $name -net_name ${name}_net]
    set load_pins [list [get_full_name $buffer]/A]
  }
  if { $estimate } {
    estimate_parasitics -placement
  }
  return [lindex $load_pins 0]
}

# Delay a load pin until the script gives at most the tolerance. The script
# returns how much earlier than wanted the pin's clock comes, in ps. The first
# step measures one buffer's delay, and later steps take as many as needed.
proc pad_clock { load_pin name early_script } {
  set early [uplevel #0 $early_script]
  set step_delay 0.0
  for { set round 0 } { $round < 8 && $early > $::balance_tolerance } { incr round } {
    set count [expr { $step_delay > 1.0 ? max(1, int(round($early / $step_delay))) : 1 }]
    set load_pin [delay_chain [list $load_pin] $count $name]
    set now [uplevel #0 $early_script]
    set step_delay [expr { ($early - $now) / $count }]
    set early $now
  }
  return $early
}

proc gated { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input $iterm
        break
      }
    }
    if { $input == "" } {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

proc net_arrival { net } {
  set latest ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] == 0 } {
      continue
    }
    set arrival [pin_arrival $pin $::balance_corner]
    if { $arrival != "" && ($latest == "" || $arrival > $latest) } {
      set latest $arrival
    }
  }
  return $latest
}


# Ungated nets of the groups' trees with their latest sink's arrival and
# their middle in dbu. The trunk's nets span the die, so a pin hung on one
# would add a long wire to it.
proc clock_candidates { } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" || [gated $net] } {
      continue
    }
    if { [string match clock_north* [$net getName]] || [string match *trunk* [$net getName]]
         || [string match partition_clock* [$net getName]] || [string match core_clk [$net getName]] } {
      continue
    }
    set arrival [net_arrival $net]
    if { $arrival != "" } {
      set box [$net getTermBBox]
      lappend found [list [$net getName] $arrival [$box xCenter] [$box yCenter] \
        [string match *clock_delay* [$net getName]]]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Move each clock pin of a list of {instance pin target} to the ungated net
# that arrives latest but still ahead of its target, looking within 60 um
# first and further only where none does, then bring every pin up to its
# target with delay buffers, in rounds over all pins. With taps, a pin far
# from its net's driver gets a tap buffer beside the driver.
proc hang_clock_pins { pins { taps 1 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates [clock_candidates]
  foreach entry $pins {
    lassign $entry inst_name pin_name target
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    # Take the nets of tree buffers first, and a delay chain's net only where
    # none arrives in time, leaving room first for a tap buffer or for the pin's load
    set room [expr { $taps ? $::tap_delay : $::bank_load_delay }]
    set passes [list 0 $room 1 $room 0 0 1 0]
    foreach {chains room} $passes {
      foreach reach {60.0 150.0 1000.0} {
        foreach candidate $candidates {
          lassign $candidate net_name arrival net_x net_y chain
          set distance [expr { (abs($net_x - $x) + abs($net_y - $y)) / double($dbu) }]
          if { $chain <= $chains && $arrival < $target - $::balance_tolerance - $room && $distance <= $reach } {
            $iterm connect [$block findNet $net_name]
            break
          }
        }
        if { [$iterm getNet] != "NULL" } {
          break
        }
      }
      if { [$iterm getNet] != "NULL" } {
        break
      }
    }
    if { [$iterm getNet] == "NULL" } {
      utl::error FLW 1109 "No ungated clock net arrives before [format %.1f $target] ps for $inst_name"
    }

    # Drive the pin from a tap buffer beside the net's driver, so that the
    # net takes one buffer's input and no wire. The hung pins sit on nets
    # near the groups' roots; wired to them straight, the reference banks'
    # clock gates made the west group's 2,928 registers 36 ps late after
    # they had been balanced, 24 ps of it from one gate on the delay chain
    # ahead of the west root.
    set driver [[$iterm getNet] getFirstOutput]
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    if { $taps && (abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) > $::tap_reach } {
      estimate_parasitics -placement
      insert_buffer -buffer_cell $::leaf_buffer -net [[$iterm getNet] getName] -load_pins [list $inst_name/$pin_name] \
        -location [list [expr { $driver_x / double($dbu) }] [expr { $driver_y / double($dbu) }]] \
        -buffer_name clock_tap -net_name clock_tap_net
      estimate_parasitics -placement
    }
  }
  estimate_parasitics -placement

  set groups {}
  foreach entry $pins {
    lassign $entry inst_name pin_name target
    set pin [get_pins $inst_name/$pin_name]
    lappend groups [list [list $inst_name/$pin_name] [list $pin] $target]
  }
  pad_groups $groups
}

# Delay groups of {load pins, registers, target} until the registers' mean
# arrival meets the target, in rounds over all groups. A round takes 20 ps a
# buffer at first, then what the last round's buffers gave.
proc pad_groups { groups } {
  set step_delay 20.0
  for { set round 0 } { $round < 3 } { incr round } {
    set chains {}
    foreach group $groups {
      lassign $group load_pins registers target
      lassign [arrival_spread $registers $::balance_corner] - mean
      set early [expr { $target - $mean }]
      set count [expr { int(floor($early / $step_delay + 0.3)) }]
      if { $early > $::balance_tolerance && $count > 0 } {
        lappend chains [list $load_pins $count $early $registers $target]
      }
    }
    if { [llength $chains] == 0 } {
      break
    }
    foreach chain $chains {
      lassign $chain load_pins count
      delay_chain $load_pins $count [regsub -all {[^A-Za-z0-9]+} [file dirname [lindex $load_pins 0]] _]_clock_delay 0
    }
    estimate_parasitics -placement
    set gained 0.0
    set buffers 0
    foreach chain $chains {
      lassign $chain load_pins count early registers target
      lassign [arrival_spread $registers $::balance_corner] - mean
      set gained [expr { $gained + $early - ($target - $mean) }]
      incr buffers $count
    }
    set step_delay [expr { max(5.0, $gained / $buffers) }]
    utl::info FLW 1113 [format "Delay round %d: %d buffers on %d clock pins, %.1f ps a buffer" \
      $round $buffers [llength $chains] $step_delay]
  }
}

# Registers that a clock gate's output reaches through buffers
proc gated_registers { inst } {
  set registers {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set output [$load getFirstOutput]
      if { [[$load getMaster] isSequential] } {
        lappend registers [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
      } elseif { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
  return $registers
}

# Clock group of a set of pins by where they stand on average
set ::partition_span [partition_span]
proc pins_group { pins } {
  set xs {}
  foreach pin $pins {
    lappend xs [lindex [pin_location $pin] 0]
  }
  return [clock_group [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] $::partition_span]
}

proc pin_location { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Balance the leaves inside each group. A small clock gate drives its
# registers straight, so they come about 45 ps after the free registers of
# the same leaf. Each leaf's free registers and each small gate are delayed
# on their own to the group's target, the ninth decile of their means, so
# that a few late leaves do not set it.
set units {}
set big_gates {}
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" || [gated $net] } {
    continue
  }
  set free_pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set load_pin "[$load getName]/[[$iterm getMTerm] getName]"
    if { [string match ICG* [[$load getMaster] getName]] } {
      set gated_loads [lmap gated_iterm [[[$load findITerm GCLK] getNet] getITerms] {
        expr { [$gated_iterm isInputSignal] ? $gated_iterm : [continue] }
      }]
      set first_load [[lindex $gated_loads 0] getInst]
      if { [llength $gated_loads] > 26 || ![[$first_load getMaster] isSequential] } {
        lappend big_gates $load
      } else {
        set registers [gated_registers $load]
        set spread [arrival_spread $registers $::balance_corner]
        if { [llength $spread] } {
          lappend units [list [list $load_pin] $registers [lindex $spread 1] [pins_group $registers]]
        }
      }
    } elseif { [[$load getMaster] isSequential] } {
      lappend free_pins $load_pin
    }
  }
  set registers [lmap pin $free_pins { get_pins -quiet $pin }]
  set spread [expr { [llength $registers] ? [arrival_spread $registers $::balance_corner] : {} }]
  if { [llength $spread] } {
    lappend units [list $free_pins $registers [lindex $spread 1] [pins_group $registers]]
  }
}
set leaf_groups {}
foreach group [clock_groups] {
  set members [lsearch -all -inline -index 3 $units $group]
  if { [llength $members] == 0 } {
    continue
  }
  set means [lsort -real [lmap unit $members { lindex $unit 2 }]]
  set target [lindex $means [expr { int(0.9 * ([llength $means] - 1)) }]]
  utl::info FLW 1114 [format "Group %s: %d units from %.1f to %.1f ps, target %.1f ps" \
    $group [llength $members] [lindex $means 0] [lindex $means end] $target]
  lappend leaf_groups {*}[lmap unit $members { list [lindex $unit 0] [lindex $unit 1] $target }]
}
pad_groups $leaf_groups

# Take the clock gates with a tree of their own off until the trunk is
# balanced, keeping each one's delay to its registers
set gate_delays {}
foreach inst $big_gates {
  lassign [arrival_spread [gated_registers $inst] $::balance_corner] - gated_mean
  set clock_arrival [pin_arrival [get_pins [$inst getName]/CLK] $::balance_corner]
  lappend gate_delays [list [$inst getName] [expr { $gated_mean - $clock_arrival }]]
  [$inst findITerm CLK] disconnect
}

# Registers of each group
set group_registers {}
foreach pin [register_clock_pins] {
  dict lappend group_registers [pins_group [list $pin]] $pin
}
dict for {group pins} $group_registers {
  lassign [arrival_spread $pins $::balance_corner] earliest mean latest
  utl::info FLW 1116 [format "Group %s balanced: %d registers from %.1f to %.1f ps, mean %.1f ps" \
    $group [llength $pins] $earliest $latest $mean]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm core_clk] getNet]

# Take out the buffers that the tree builder's long-wire repair put between
# the clock pin and the group roots, which the trunk replaces
set wires {}
set nets [list $root]
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match wire* [$inst getName]] } {
      lappend wires [$inst getName]
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
foreach name $wires {
  set inst [$block findInst $name]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $root
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
utl::info FLW 1120 "Took [llength $wires] repair buffers off the clock pin's net"
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set column_x [expr { [$port_box xCenter] / double($dbu) }]
set port_y [expr { [$port_box yCenter] / double($dbu) }]

# Run a buffered line from the clock pin to a load pin: down the column
# channel or along the north margin, then straight to the load, with a
# buffer at least every trunk_step um
set ::trunk_step 90.0
proc trunk_line { net load_pin name corner_xy } {
  lassign [pin_location [get_pins $load_pin]] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set end [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  set points [list $::port_xy $corner_xy $end]
  set length 0.0
  set legs {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
    lappend legs [list $from $to $leg]
    set length [expr { $length + $leg }]
  }
  set count [expr { max(1, int(ceil($length / $::trunk_step))) }]
  for { set i $count } { $i >= 1 } { incr i -1 } {
    set distance [expr { $length * ($i - 1) / $count + 4.0 }]
    foreach leg $legs {
      lassign $leg from to leg_length
      if { $distance <= $leg_length || $leg == [lindex $legs end] } {
        set fraction [expr { $leg_length > 0 ? min(1.0, $distance / $leg_length) : 0.0 }]
        set location [list [expr { [lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]) }] \
          [expr { [lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]) }]]
        break
      }
      set distance [expr { $distance - $leg_length }]
    }
    set buffer [insert_buffer -buffer_cell $::branch_buffer -net $net -load_pins $load_pin \
      -location $location -buffer_name ${name}_$i -net_name ${name}_${i}_net]
    set load_pin [get_full_name $buffer]/A
  }
  return $load_pin
}
set ::port_xy [list $column_x [expr { $port_y - 4.0 }]]

# Run the partitions' branch from the clock pin down the column channel to the
# crossing, then along the row channel to the middle of each column, where
# one buffer serves the north and south partitions' pins
set partitions [instances_of_master sce_part]
set pins {}
foreach inst $partitions {
  [$inst findITerm core_clk] connect $root
  set iterm [$inst findITerm core_clk]
  lappend pins [list [$inst getName]/core_clk {*}[lrange [$iterm getAvgXY] 1 2]]
}
estimate_parasitics -placement
set crossing_y [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / [llength $pins] / double($dbu) }]
set crossing [get_full_name [insert_buffer -buffer_cell $::branch_buffer -net [$root getName] \
  -load_pins [lmap pin $pins { lindex $pin 0 }] -location [list $column_x $crossing_y] \
  -buffer_name partition_clock_crossing -net_name partition_clock_crossing_net]]
foreach side {west east} {
  set side_pins [lsort -real -index 1 $pins]
  set side_pins [expr { $side == "west" ? [lrange $side_pins 0 1] : [lrange $side_pins 2 3] }]
  set side_x [expr { [lindex $side_pins 0 1] / double($dbu) }]
  insert_buffer -buffer_cell $::branch_buffer \
    -net [get_full_name [[get_pins $crossing/Y] net]] \
    -load_pins [lmap pin $side_pins { lindex $pin 0 }] -location [list $side_x $crossing_y] \
    -buffer_name partition_clock_$side -net_name partition_clock_${side}_net
}
trunk_line [$root getName] $crossing/A partition_trunk [list $column_x $crossing_y]

# Run a trunk to each group's root, along the north margin to the strips
foreach group [clock_groups] {
  set root_pin [dict get $::clock_group_roots $group]/A
  lassign [pin_location [get_pins $root_pin]] x y
  set corner_xy [expr { [string match channel_* $group] ? [list $column_x [expr { $y / double($dbu) }]] \
    : [list [expr { $x / double($dbu) }] [lindex $::port_xy 1]] }]
  trunk_line [$root getName] $root_pin ${group}_trunk $corner_xy
}
set trunk_heads {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] } {
    lappend trunk_heads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
insert_buffer -buffer_cell $::branch_buffer -net [$root getName] -load_pins $trunk_heads \
  -location $::port_xy -buffer_name clock_north -net_name clock_north_net
estimate_parasitics -placement

# Delay every branch to the latest: each group's registers to the balance
# arrival, and each partition pin to it less the partition's insertion delay
set ::partition_insertion [partition_insertion $::balance_corner]
set arrivals {}
foreach group [clock_groups] {
  lassign [arrival_spread [dict get $group_registers $group] $::balance_corner] - mean
  lappend arrivals $mean
}
foreach inst $partitions {
  lappend arrivals [expr { [pin_arrival [get_pins [$inst getName]/core_clk] $::balance_corner] + $::partition_insertion }]
}
set ::balance_target [tcl::mathfunc::max {*}$arrivals]
utl::info FLW 1118 [format "Balance target %.1f ps from the branches' arrivals %s, partition insertion %.1f ps" \
  $::balance_target [lmap arrival $arrivals { format %.1f $arrival }] $::partition_insertion]
foreach group [clock_groups] {
  set ::balance_pins [dict get $group_registers $group]
  pad_clock [dict get $::clock_group_roots $group]/A ${group}_clock_delay {
    expr { $::balance_target - [lindex [arrival_spread $::balance_pins $::balance_corner] 1] }
  }
}
hang_clock_pins [lmap entry $gate_delays {
  list [lindex $entry 0] CLK [expr { $::balance_target - [lindex $entry 1] }]
}]

# The gates load the groups' trees unevenly, so bring every group up to the
# latest group's mean again
set means [lmap group [clock_groups] { lindex [arrival_spread [dict get $group_registers $group] $::balance_corner] 1 }]
set ::balance_target [tcl::mathfunc::max $::balance_target {*}$means]
utl::info FLW 1123 [format "Groups at %s ps with the clock gates hung, balance target %.1f ps" \
  [lmap mean $means { format %.1f $mean }] $::balance_target]
foreach group [clock_groups] {
  set ::balance_pins [dict get $group_registers $group]
  pad_clock [dict get $::clock_group_roots $group]/A ${group}_clock_delay {
    expr { $::balance_target - [lindex [arrival_spread $::balance_pins $::balance_corner] 1] }
  }
}

# Drive each partition pin from a buffer beside it, and delay it until the
# partition's registers meet the top's registers' mean
lassign [arrival_spread [register_clock_pins] $::balance_corner] - ::register_mean
foreach inst $partitions {
  set ::partition_pin [$inst getName]/core_clk
  set location [lmap value [pin_location [get_pins $::partition_pin]] { expr { $value / double($dbu) } }]
  set driver [insert_buffer -buffer_cell $::branch_buffer -net [get_full_name [[get_pins $::partition_pin] net]] \
    -load_pins $::partition_pin -location $location \
    -buffer_name [$inst getName]_clock_driver -net_name [$inst getName]_clock_driver_net]
  estimate_parasitics -placement
  pad_clock [get_full_name $driver]/A [$inst getName]_clock_delay {
    expr { $::register_mean - $::partition_insertion - [pin_arrival [get_pins $::partition_pin] $::balance_corner] }
  }
}
foreach inst $partitions {
  utl::info FLW 1108 [format "%s registers at %.1f ps" [$inst getName] \
    [expr { [pin_arrival [get_pins [$inst getName]/core_clk] $::balance_corner] + $::partition_insertion }]]
}
dict for {group pins} $group_registers {
  lassign [arrival_spread $pins $::balance_corner] earliest mean latest
  utl::info FLW 1119 [format "Group %s registers from %.1f to %.1f ps, mean %.1f ps" $group $earliest $latest $mean]
}

# Hang each reference bank on the register tree, the lead ahead of the registers that drive it
set targets {}
foreach entry $::macro_clock_pins {
  lassign $entry master name
  if { $master == "fakeram_256x128" } {
    lassign [arrival_spread [driving_registers $name] $::balance_corner] - driver_mean
    lappend targets [list $name clk [expr { $driver_mean - $::sram_lead }]]
  }
}
# Wired straight to its net, without a tap buffer: a tap's long wire to
# the bank's clock pin made the banks 48 and 83 ps later than their targets
# on rel1's placement. The bank's pin slows its net, so the net is chosen
# with room for that.
hang_clock_pins $targets 0
foreach entry $targets {
  lassign $entry name - target
  utl::info FLW 1110 [format "%s clock at %.1f ps, %.1f ps after its target" \
    $name [pin_arrival [get_pins $name/clk] $::balance_corner] \
    [expr { [pin_arrival [get_pins $name/clk] $::balance_corner] - $target }]]
}

# Route every long clock net, the trunks and the upper levels of the groups'
# trees, at twice the spacing on M4 to M7, so that neighbours couple little
# onto it and its delay is what the estimate above gave. Leaf nets, shorter
# than the tree builder's cluster diameter, keep the default rule.
set ::trunk_min_length 45.0
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M1:M9 *1}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set box [$net getTermBBox]
  if { ([$box dx] + [$box dy]) / double($dbu) >= $::trunk_min_length } {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
utl::info FLW 1125 "Gave $trunk_nets clock nets of $::trunk_min_length um and more the double-spacing rule"

# Time the ports against the built tree and repair
global_connect
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Allow hold buffers up to 40% of the cells. The scan links between the top's
# leaves, whose arrivals spread by about 100 ps at FF, need over 6,000 of them,
# and the default cap of 20% stops the stage with RSZ-0060.
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
source [file join [file dirname [info script]] clock_report.tcl]
