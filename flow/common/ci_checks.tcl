# Checks after global placement

# Reads the globally placed block with one constraint file in one mode and
# fails on a constraint that matches nothing or on any check_setup finding. The
# session of the flow's own mode also checks macro placement and supply pins.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set sdc $::env(CI_SDC)
set mode $::env(CI_SDC_USE)
set label "[file tail $sdc] ($mode)"
set failures 0

proc verdict { passed name detail } {
  puts "[expr { $passed ? "PASS" : "FAIL" }]  $name: $detail"
  if { !$passed } {
    incr ::failures
  }
}

# Read the constraints, keeping every warning
if { $mode == "signoff" } {
  unset -nocomplain ::env(SCE_SDC_USE)
} else {
  set ::env(SCE_SDC_USE) $mode
}
sta::redirect_string_begin
set read_error [catch { read_sdc $sdc } message]
set read_log [sta::redirect_string_end]
if { $read_error } {
  verdict 0 "constraints $label" "reading stopped: $message"
} else {
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\] .*not found.*$} $read_log]
  verdict [expr { [llength $misses] == 0 }] "constraints $label" \
    [expr { [llength $misses] ? [join $misses "; "] : "every object named exists" }]
}

# Run every check of check_setup, except in the shift mode's sign-off reading.
# There scan_en holds every clock gate's SE at 1, and OpenSTA passes no edge
# through such a gate, so it calls every gated register unconstrained; the
# sign-off command's early run, which CI also runs, times them in that mode.
if { [info exists ::env(CI_CHECK_SETUP)] && !$::env(CI_CHECK_SETUP) } {
  puts "NOTE  check_setup $label: not run, the early sign-off run judges this mode"
} else {
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  set lines {}
  foreach problem $problems {
    lappend lines "[lindex $problem 0] [lrange $problem 1 3]"
  }
  verdict [expr { [llength $problems] == 0 }] "check_setup $label" \
    [expr { [llength $problems] ? [join $lines "; "] : "clean, every endpoint constrained" }]
}

if { $mode == "flow" } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]

  # Check that every macro is fixed, inside the core, on the grid and clear of the others
  set macros {}
  set misses {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend misses "$name is [$inst getPlacementStatus], not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend misses "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid || $y % $grid } {
      lappend misses "$name is off the manufacturing grid"
    }
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      lassign [lindex $macros $i] first ax0 ay0 ax1 ay1
      lassign [lindex $macros $j] second bx0 by0 bx1 by1
      if { min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0) } {
        lappend misses "$first overlaps $second"
      }
    }
  }
  verdict [expr { [llength $misses] == 0 }] "macro placement" \
    [expr { [llength $misses] ? [join $misses "; "] : "[llength $macros] macros fixed, in the core, on the grid, apart" }]

  # Check that every supply pin is on a supply net of its kind
  set misses {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr { [llength $misses] == 0 }] "supply pins" \
    [expr { [llength $misses] ? "[llength $misses] unconnected, e.g. [join [lrange $misses 0 4] {, }]" : "all $pins connected" }]

  # Check each grid in itself, since cells sit on rows only after detailed placement
  foreach net {VDD VSS} {
    set grid_error [catch { check_power_grid -net $net -floorplanning } message]
    verdict [expr { !$grid_error }] "power grid $net" [expr { $grid_error ? $message : "connected" }]
  }
}

puts "ci_checks $label: $failures failed"
exit [expr { $failures ? 1 : 0 }]
