# Clock arrivals at the top

# Corners of the session, as the flow defined them
proc clock_corners { } {
  if { [info exists ::env(CORNERS)] && $::env(CORNERS) != "" } {
    return $::env(CORNERS)
  }
  return default
}

# Rising core_clk arrival at a pin at a corner, in ps (clock_arrival)
source [file join [file dirname [info script]] .. common clock_arrival.tcl]
proc pin_arrival { pin corner } {
  return [clock_arrival $pin $corner core_clk]
}

proc instances_of_master { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } $found]
}

# Clock pins of core_clk registers, leaving out macros and clock gates
proc register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set cell [[$pin instance] cell]
    if { [[ord::get_db] findMaster [get_name $cell]] != "NULL"
         && [[[ord::get_db] findMaster [get_name $cell]] isBlock] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Minimum, mean and maximum arrival over pins, in ps
proc arrival_spread { pins corner } {
  set times {}
  foreach pin $pins {
    set time [pin_arrival $pin $corner]
    if { $time != "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return {}
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

# West and east edges of the partition array, in dbu
proc partition_span { } {
  set west 1e9
  set east -1e9
  foreach inst [instances_of_master sce_part] {
    set west [expr { min($west, [[$inst getBBox] xMin]) }]
    set east [expr { max($east, [[$inst getBBox] xMax]) }]
  }
  return [list $west $east]
}

# Clock groups: the west strip, the east strip, and the row channel's west
# and east halves between the partitions. One group for the whole row
# channel, a line of sinks 460 um long, spread its registers over 83 ps.
proc clock_groups { } {
  return {west east channel_west channel_east}
}

# Clock group of a place on the die by its x in dbu
proc clock_group { x span } {
  lassign $span west east
  set middle [expr { ($west + $east) / 2 }]
  return [expr { $x < $west ? "west" : ($x > $east ? "east" : ($x < $middle ? "channel_west" : "channel_east")) }]
}

# The partition's insertion delay at a corner, in ps: its registers' mean
# clock arrival, which the views record beside each corner's Liberty
proc partition_insertion { corner } {
  set key "[string toupper $corner]_LIB_FILES"
  set lib ""
  foreach file [expr { [info exists ::env($key)] ? $::env($key) : $::env(LIB_FILES) }] {
    if { [string match *sce_part_*.lib [file tail $file]] } {
      set lib $file
    }
  }
  if { $lib == "" } {
    utl::error FLW 1103 "No partition view among the $corner corner's Liberty files"
  }
  set record [file rootname $lib].insertion
  if { ![file exists $record] } {
    utl::error FLW 1104 "No insertion delay record $record beside the partition view"
  }
  set stream [open $record]
  set insertion [string trim [read $stream]]
  close $stream
  if { ![string is double -strict $insertion] } {
    utl::error FLW 1105 "Unreadable insertion delay in $record"
  }
  return $insertion
}

# Registers whose outputs reach an instance's input pins
proc driving_registers { inst_name } {
  set inputs [get_pins -quiet "$inst_name/*" -filter "direction == input"]
  set starts [get_fanin -to $inputs -startpoints_only -flat]
  set clock_pins {}
  foreach pin $starts {
    if { [get_full_name [$pin instance]] == "" } {
      continue
    }
    set clock_pin [get_pins -quiet "[get_full_name [$pin instance]]/CLK"]
    if { [llength $clock_pin] } {
      lappend clock_pins {*}$clock_pin
    }
  }
  return $clock_pins
}
