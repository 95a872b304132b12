# Clock repair of the post-route ECO, sourced by flow/eco/eco.tcl at its
# global level when ECO_REPAIRS names "clock". It reads the ECO's block,
# banned lists and drive pattern, and sizes cells in place with replace_cell;
# the ECO's later steps legalise and route what it changed.

# Clock repair: size, in place, the drivers of the clock nets whose pins see
# too much slew (up) and of the nets whose port registers arrive outside the
# window around the port registers' mean arrival (up when late, down when
# early, within the slew limit). Port registers are
# those that a port matching ECO_PORT_REGEX reaches through buffers alone.
# Both are read at the slow corner, against ECO_CLOCK_SLEW and ECO_PORT_SKEW
# in ps; the wires stay as extracted, so only the drivers' pins move.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set port_skew_limit $::env(ECO_PORT_SKEW)
set port_regex $::env(ECO_PORT_REGEX)
set dbu [$block getDbUnitsPerMicron]

proc passes_buffer { inst } {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
# Registers that a net reaches through buffers, forwards or backwards
proc port_registers { net forward depth } {
  set found {}
  if { $net eq "NULL" || $depth > 16 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal]) } {
      continue
    }
    if { [passes_buffer $inst] } {
      foreach other [$inst getITerms] {
        if { ($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]) } {
          lappend found {*}[port_registers [$other getNet] $forward [expr { $depth + 1 }]]
        }
      }
    } elseif { [$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK" } {
      lappend found $inst
    }
  }
  return $found
}
set port_regs {}
foreach bterm [$block getBTerms] {
  if { [regexp $port_regex [$bterm getName]] } {
    lappend port_regs {*}[port_registers [$bterm getNet] [expr { [$bterm getIoType] eq "INPUT" }] 0]
  }
}
set port_regs [lsort -unique $port_regs]
if { [llength $port_regs] == 0 } {
  error "eco: clock: no register at a port matching $port_regex"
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
  return [get_property $pin arrival_max_rise]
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
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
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
  puts [format "eco: clock: round %d, %d port registers, %.1f ps from their mean (%d over %.1f), clock slew %.1f ps (%d pins over %.1f)" \
    $round [llength $port_regs] $worst_skew $late $port_skew_limit $worst_slew $slow_pins $clock_slew_limit]
  # Size each driver by one drive, and keep it only where its sinks gain.
  # A late group whose own driver gains nothing more tries the buffers
  # ahead of it, nearest first, since a larger last buffer loads the one
  # before it.
  set sized 0
  dict for {name cause} $drivers {
    set inst [$block findInst $name]
    if { [[$inst getMaster] isBlock] } {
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
