# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] figures.tcl]

set report_dir $::env(LEVEL_REPORTS)
file mkdir $report_dir
log_cmd estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sum cell, tap and macro areas
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match TAPCELL* [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]

# Take the worst paths at the slow corner
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set out [open $report_dir/place.rpt w]
puts $out "Placed [$block getName]"
puts $out [format "die   %.2f x %.2f um" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]]
puts $out [format "core  %.2f x %.2f um at (%.2f, %.2f), %.0f um2" \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] \
  [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] $core_area]
puts $out [format "cells %.0f um2, taps %.0f um2, macros %.0f um2" $cell_area $tap_area $macro_area]
puts $out [format "utilisation %.1f%% (cells, taps and macros over the core)" \
  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [expr { $wns * 1e12 }] [expr { $tns * 1e12 }]]
close $out

# Write the worst endpoints and paths
set paths $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format summary > $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

# Sum up failing endpoints by the unit that holds them, with each unit's worst path
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format summary
set failing [sta::redirect_string_end]
set units {}
foreach line [split $failing "\n"] {
  if { ![regexp {^(\S+) .*? (\S+) \(\S+\)\s+(-[0-9.]+)$} $line -> start end slack] } {
    continue
  }
  set unit [lindex [regexp -inline {^(u_[^.]+(\.u_[^.]+)*)\.} $end] 1]
  if { $unit == "" } {
    set unit "(ports and top cells)"
  }
  if { ![dict exists $units $unit] } {
    dict set units $unit [list 0 $slack $start $end]
  }
  dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr { [lindex [dict get $units $unit] 0] + 1 }]]
}
set out [open $report_dir/place_units.rpt w]
puts $out [format "%-28s %9s %10s  %s" unit failing "worst ps" "worst path"]
dict for {unit figures} $units {
  lassign $figures count slack start end
  puts $out [format "%-28s %9d %10.1f  %s -> %s" $unit $count $slack $start $end]
}
close $out

# Write the placed netlist for counting
write_verilog -remove_cells {} $report_dir/placed.v

set summary [open $report_dir/place.json w]
puts $summary [format {{"die_um": [%.3f, %.3f], "core_um": [%.3f, %.3f], "cell_area_um2": %.1f, "tap_area_um2": %.1f, "macro_area_um2": %.1f, "utilisation_pct": %.2f, "wns_ps": %.1f, "tns_ps": %.1f}} \
  [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] \
  $cell_area $tap_area $macro_area [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }] \
  [expr { $wns * 1e12 }] [expr { $tns * 1e12 }]]
close $summary

exec cat $report_dir/place.rpt $report_dir/place_units.rpt >@ stdout
