# Clock repair of the post-route ECO, sourced by flow/eco/eco.tcl at its
# global level when ECO_REPAIRS names "clock". It reads the ECO's block,
# banned lists and drive pattern, and sizes cells in place with replace_cell;
# the ECO's later steps legalise and route what it changed.

# Clock repair: size, in place, the drivers of the clock nets whose pins see
# too much slew (up) and of the nets whose port registers arrive outside the
# window around the mean arrival of all registers of their clock
# ECO_PORT_CLOCK, which sign-off's port-register skew is read against (up
# when late, down when early, within the slew limit). Port registers are
# those that a port matching ECO_PORT_REGEX reaches through buffers alone.
# Both are read at the slow corner, arrivals midway between early and late
# as the flow's tree stage reads them, against ECO_CLOCK_SLEW and
# ECO_PORT_SKEW in ps; the wires stay as extracted, so only the drivers'
# pins move. A level without ECO_PORT_REGEX (the partition) has no
# port-register window, and only the slew part runs. ECO_CLOCK_MOVE, in um,
# enables the move of leaf drivers described below.
source [file join [file dirname [info script]] .. common clock_arrival.tcl]
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set port_regex [expr { [env_var_exists_and_non_empty ECO_PORT_REGEX] ? $::env(ECO_PORT_REGEX) : "" }]
set port_skew_limit [expr { $port_regex ne "" ? $::env(ECO_PORT_SKEW) : 0 }]
set port_clock [expr { $port_regex ne "" ? $::env(ECO_PORT_CLOCK) : "" }]
set slow_corner [lindex $::env(CORNERS) 0]
set clock_move [expr { [env_var_exists_and_non_empty ECO_CLOCK_MOVE] ? $::env(ECO_CLOCK_MOVE) : 0 }]
set dbu [$block getDbUnitsPerMicron]
# Cells that this repair moves and their targets, which the ECO places once
# incremental global route has started, then legalises and routes again
set clock_moved {}
set clock_targets [dict create]

source [file join [file dirname [info script]] .. common port_registers.tcl]
set port_regs {}
if { $port_regex ne "" } {
  foreach bterm [$block getBTerms] {
    if { [regexp $port_regex [$bterm getName]] } {
      lappend port_regs {*}[port_registers [$bterm getNet] [expr { [$bterm getIoType] eq "INPUT" }] 0]
    }
  }
  set port_regs [lsort -unique $port_regs]
  if { [llength $port_regs] == 0 } {
    error "eco: clock: no register at a port matching $port_regex"
  }
}

# Leaf drivers placed away from their registers. The tree builder clusters
# registers by place, and where one group lies in two channels on either
# side of SRAMs, the leaf buffer stands in one channel and drives the other
# across the SRAMs (rel4's partition: a BUFx12f at x = 114 um driving eight
# registers at x = 72 um, 117 ps of slew at the slow corner). A larger drive
# does not mend a long wire, so such a driver, with the tree builder's dummy
# loads on its net, moves to the middle of its registers, and the wire
# crosses the SRAMs ahead of it instead, on the stronger net before it.
# Drivers further than ECO_CLOCK_MOVE um from that middle, whose pins are
# over the slew limit, move there (clock_targets); the ECO places,
# legalises and routes them.
if { $clock_move > 0 } {
  set move_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $clock_slew_limit } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
        dict set move_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $move_nets {
    set driver [[$net getFirstOutput] getInst]
    if { ![passes_buffer $driver] } {
      continue
    }
    # The registers' middle, and the dummy loads: cells without a clock pin
    # whose outputs drive nothing (the tree builder's clkload inverters)
    set xs {}
    set ys {}
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set drives 0
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
          set drives 1
        }
      }
      if { !$drives && [$inst findITerm CLK] eq "NULL" } {
        lappend loads $inst
        continue
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend xs $x
      lappend ys $y
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set middle_x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set middle_y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr { (abs($middle_x - $driver_x) + abs($middle_y - $driver_y)) / double($dbu) }]
    if { $distance <= $clock_move } {
      continue
    }
    foreach inst [concat [list $driver] $loads] {
      lappend clock_moved $inst
      dict set clock_targets [$inst getName] [list $middle_x $middle_y]
    }
    puts [format "eco: clock: %s moved %.1f um to the middle of its %d registers on %s, with %d dummy loads" \
      [$driver getName] $distance [llength $xs] $name [llength $loads]]
  }
  puts "eco: clock: [llength $clock_moved] cells moved"
}

# The next larger (step 1) or smaller (step -1) drive of a clock cell's
# function, in its Vt, that no list bars, by drive and then by area. The
# clock gates' DC cells (ICGx2p67DC to ICGx8DC) are drives of the same
# function, which the equivalence check holds.
set clock_drive_pattern {^(.+?)x(p?[0-9]+p?[0-9]*)f?(DC)?_ASAP7_75t_(SL|L|R)$}
proc clock_drive { name } {
  regexp $::clock_drive_pattern $name - - drive
  return [expr { [string map {p .} [regsub {^p} $drive 0p]] }]
}
proc other_clock_cell { name step } {
  if { ![regexp $::clock_drive_pattern $name - base - - flavour] } {
    return ""
  }
  set size [list [clock_drive $name] [get_property [lindex [get_lib_cells $name] 0] area]]
  set best ""
  foreach cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_$flavour] {
    set candidate [get_name $cell]
    if { $candidate in $::listed || [string match *xp* $candidate] || [string match *x1p* $candidate]
         || ![regexp $::clock_drive_pattern $candidate - candidate_base] || $candidate_base ne $base
         || ![sta::equiv_cells [lindex [get_lib_cells $name] 0] $cell] } {
      continue
    }
    set candidate_size [list [clock_drive $candidate] [get_property $cell area]]
    if { [compare_size $candidate_size $size] == $step
         && ($best eq "" || [compare_size $candidate_size [lindex $best 1]] == -$step) } {
      set best [list $candidate $candidate_size]
    }
  }
  return [lindex $best 0]
}
# -1, 0 or 1 as a size {drive area} is below, equal to or above another
proc compare_size { a b } {
  foreach x $a y $b {
    if { $x < $y } {
      return -1
    } elseif { $x > $y } {
      return 1
    }
  }
  return 0
}
proc clock_pin_arrival { inst } {
  set pin [get_pins -quiet [get_full_name [sta::find_instance [string map {\\ {}} [$inst getName]]]]/CLK]
  return [clock_arrival $pin $::slow_corner $::port_clock]
}
# Clock pins of the port registers' clock, macros and partitions left out
set clock_registers {}
if { $port_regex ne "" } {
  foreach pin [all_registers -clock_pins -clock [get_clocks $port_clock]] {
    if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend clock_registers $pin
    }
  }
}

# At a driver's sinks, in ps: the latest clock arrival (late), the
# earliest arrival negated (early) or the worst slew (slew), so that less
# is better
proc clock_sinks_worst { inst cause } {
  set worst -1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set pin [sta::find_pin [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]]
      set value [get_property $pin [dict get {late arrival_max_rise early arrival_max_rise slew slew_max} $cause]]
      if { [string is double -strict $value] } {
        set worst [expr { max($worst, $cause eq "early" ? -$value : $value) }]
      }
    }
  }
  return $worst
}

set clock_sized 0
set clock_done {}
for { set round 1 } { $round <= 8 } { incr round } {
  # Late port registers
  set arrivals {}
  foreach inst $port_regs {
    lappend arrivals [clock_pin_arrival $inst]
  }
  set register_arrivals {}
  foreach pin $clock_registers {
    set arrival [clock_arrival $pin $slow_corner $port_clock]
    if { $arrival ne "" } {
      lappend register_arrivals $arrival
    }
  }
  if { [llength $port_regs] && ("" in $arrivals || [llength $register_arrivals] == 0) } {
    error "eco: clock: no $port_clock arrival at a port register or at the registers"
  }
  set mean [expr { [llength $register_arrivals] ? [tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] : 0.0 }]
  set drivers [dict create]
  set late 0
  set worst_skew 0.0
  foreach inst $port_regs arrival $arrivals {
    set worst_skew [expr { max($worst_skew, abs($arrival - $mean)) }]
    if { abs($arrival - $mean) > $port_skew_limit } {
      incr late
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if { $driver ne "NULL" } {
        dict set drivers [[$driver getInst] getName] [expr { $arrival > $mean ? "late" : "early" }]
      }
    }
  }
  # Clock pins over the slew limit
  set slow_pins 0
  set worst_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst_slew [expr { max($worst_slew, $slew) }]
    if { $slew > $clock_slew_limit } {
      incr slow_pins
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
        dict set drivers [[[$net getFirstOutput] getInst] getName] slew
      }
    }
  }
  puts [format "eco: clock: round %d, %d port registers, %.1f ps from the mean of %d registers (%d over %.1f), clock slew %.1f ps (%d pins over %.1f)" \
    $round [llength $port_regs] $worst_skew [llength $register_arrivals] $late $port_skew_limit $worst_slew $slow_pins $clock_slew_limit]
  # Size each driver by one drive, and keep it only where its sinks gain.
  # A late group whose own driver gains nothing more tries the buffers
  # ahead of it, nearest first, since a larger last buffer loads the one
  # before it.
  set sized 0
  dict for {name cause} $drivers {
    set inst [$block findInst $name]
    # A moved driver's net keeps its old parasitics until it is routed again
    if { [[$inst getMaster] isBlock] || $inst in $clock_moved } {
      continue
    }
    set candidates [list $inst]
    set cell $inst
    while { $cause eq "late" && [llength $candidates] < 4 } {
      set ahead NULL
      foreach iterm [$cell getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL" } {
          set ahead [[[$iterm getNet] getFirstOutput] getInst]
        }
      }
      if { $ahead eq "NULL" || ![string match BUF* [[$ahead getMaster] getName]] } {
        break
      }
      lappend candidates $ahead
      set cell $ahead
    }
    foreach candidate $candidates {
      set candidate_name [$candidate getName]
      if { [list $candidate_name $cause] in $clock_done } {
        continue
      }
      # An early group takes a smaller drive, as long as its pins keep the slew limit
      set master [[$candidate getMaster] getName]
      set other [other_clock_cell $master [expr { $cause eq "early" ? -1 : 1 }]]
      if { $other eq "" } {
        puts "eco: clock: $candidate_name $master has no other drive for $cause"
        lappend clock_done [list $candidate_name $cause]
        continue
      }
      set sta_inst [sta::find_instance [string map {\\ {}} $candidate_name]]
      set sinks_before [clock_sinks_worst $inst $cause]
      replace_cell $sta_inst $other
      set sinks_after [clock_sinks_worst $inst $cause]
      if { $sinks_after > $sinks_before - 0.5 || ($cause eq "early" && [clock_sinks_worst $inst slew] > $clock_slew_limit) } {
        replace_cell $sta_inst $master
        puts [format "eco: clock: %s stays %s, %s gave %.1f ps against %.1f ps at %s's pins (%s)" \
          $candidate_name $master $other $sinks_after $sinks_before $name $cause]
        lappend clock_done [list $candidate_name $cause]
        continue
      }
      puts [format "eco: clock: %s %s now %s, %.1f ps to %.1f ps at %s's pins (%s)" \
        $candidate_name $master $other $sinks_before $sinks_after $name $cause]
      incr sized
      break
    }
  }
  incr clock_sized $sized
  if { $sized == 0 } {
    break
  }
}
report_slack "after sizing $clock_sized clock drivers"
