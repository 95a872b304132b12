# Flat timing across the hierarchy
#
# sta -no_splash -exit scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER, FLAT_TOP_NETLIST, FLAT_PART_NETLIST,
# FLAT_TOP_SPEF, FLAT_PART_SPEF and FLAT_REPORTS set (scripts/flat_timing.sh sets them).

proc fail {text} {
  puts "flat_timing: FAIL $text"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_REPORTS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/sce_top.$mode.sdc"}]
foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) $sdc] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}
if {$corner ni {SS FF}} {
  fail "FLAT_CORNER must be SS or FF, not $corner"
}
file mkdir $reports
set partitions {u_part0 u_part1 u_part2 u_part3}

# Read the corner's cells and the SRAM, whose view is typical only
source [file join [file dirname [info script]] corner_libs.tcl]
set libraries [corner_libraries $corner]
foreach library $libraries {
  puts "flat_timing: reading $library"
  read_liberty $library
}

# Link the top with every partition copy as the partition's netlist
puts "flat_timing: reading $::env(FLAT_PART_NETLIST)"
read_verilog $::env(FLAT_PART_NETLIST)
puts "flat_timing: reading $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sce_top
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq "" || [get_cells -quiet $partition/*] eq ""} {
    fail "$partition is not linked to the partition's netlist"
  }
}
set cells [llength [get_cells -hierarchical *]]
puts "flat_timing: linked sce_top, $cells instances"

# Read each copy's parasitics, then the top's
foreach partition $partitions {
  puts "flat_timing: reading $::env(FLAT_PART_SPEF) for $partition"
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}
puts "flat_timing: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)

# Read the mode's constraints, with propagated clocks once the trees are built
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS must be propagated or ideal, not $clocks"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
puts "flat_timing: reading $sdc, $clocks clocks"
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {$mode eq "shift"} {
  # Free scan_en again, because OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
  # which would leave every gated register untimed in shift.
  unset_case_analysis [get_ports scan_en]
  puts "flat_timing: scan_en left free, so that clocks pass the clock gates"
}

# Report nets the parasitics left out
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts "flat_timing: parasitics: [string map {"\n" " "} [string trim $annotation]]"
sta::redirect_file_begin $reports/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# Sum up slack, in ps
set out [open $reports/summary.rpt w]
puts $out "flat timing of sce_top, mode $mode, corner $corner, $clocks clocks"
puts $out "top netlist $::env(FLAT_TOP_NETLIST), partition netlist $::env(FLAT_PART_NETLIST)"
puts $out "top parasitics $::env(FLAT_TOP_SPEF), partition parasitics $::env(FLAT_PART_SPEF)"
set verdict PASS
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [sta::endpoint_violation_count $side]
  set line [format "%s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $mode/$corner $check $worst $total $failing]
  puts "flat_timing: $line"
  puts $out $line
  if {$worst < 0} {
    set verdict FAIL
  }
}

# Sum up failing endpoints by the level that holds them
foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end
  set failing [sta::redirect_string_end]
  set places {}
  foreach line [split $failing "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> end slack]} {
      continue
    }
    set place [expr {[regexp {^(u_part\d)/} $end -> copy] ? $copy : "top"}]
    if {![dict exists $places $place]} {
      dict set places $place [list 0 $slack $end]
    }
    lassign [dict get $places $place] count worst worst_end
    dict set places $place [list [incr count] $worst $worst_end]
  }
  foreach place [concat $partitions top] {
    if {[dict exists $places $place]} {
      lassign [dict get $places $place] count worst worst_end
      set line [format "%s failing in %-7s %6d endpoints, worst %.1f ps at %s" $check $place $count $worst $worst_end]
    } else {
      set line [format "%s failing in %-7s %6d endpoints" $check $place 0]
    }
    puts "flat_timing: $line"
    puts $out $line
  }
}

# Take the worst paths across the partition boundaries
set boundary {}
foreach partition $partitions {
  set boundary [concat $boundary [get_pins $partition/*]]
}
foreach {check side} {setup max hold min} {
  sta::redirect_file_begin $reports/boundary_$check.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay $side -through $boundary -group_path_count 3 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}
foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 -format end
  set worst [sta::redirect_string_end]
  foreach line [split $worst "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> end slack]} {
      set line [format "%s across partition boundaries: worst %.1f ps at %s" $check $slack $end]
      puts "flat_timing: $line"
      puts $out $line
    }
  }
}

# Compare clock arrival at the flip-flops of the top and of each partition copy, late at this corner
proc late_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set groups {}
set unreached {}
foreach pin [all_registers -clock_pins] {
  set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match fakeram* $master]} {
    set kind " SRAM"
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind ""
  } else {
    continue
  }
  set arrivals [late_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set place [expr {[regexp {^(u_part\d)/} [get_full_name $pin] -> copy] ? $copy : "top"}]
  dict for {clock arrival} $arrivals {
    dict lappend groups [list $clock "$place$kind"] $arrival
  }
}
if {$clocks eq "ideal"} {
  puts "flat_timing: insertion not measured, because the clocks are ideal"
  set groups {}
}
puts $out [format "%-8s %-12s %9s %9s %9s %9s" clock place registers "min ps" "mean ps" "max ps"]
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  set flops {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key group_clock place
    if {$group_clock ne $clock} {
      continue
    }
    set values [dict get $groups $key]
    if {![string match "* SRAM" $place]} {
      lappend flops {*}$values
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-8s %-12s %9d %9.1f %9.1f %9.1f" $clock $place [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    puts "flat_timing: insertion $line"
    puts $out $line
  }
  if {[llength $flops]} {
    set line [format "%s insertion at the flip-flops of all levels %.1f to %.1f ps, skew %.1f ps" $clock \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
      [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
    puts "flat_timing: $line"
    puts $out $line
  }
}
if {[llength $unreached]} {
  set line "no clock reaches [llength $unreached] register clock pins, which are untimed, e.g. [lindex $unreached 0]"
  puts "flat_timing: $line"
  puts $out $line
  set verdict FAIL
}

# Report the skew of timed register pairs
sta::redirect_file_begin $reports/skew.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
puts $out "verdict $verdict"
close $out
puts "flat_timing: reports in $reports"
puts "flat_timing: $mode/$corner $verdict"
