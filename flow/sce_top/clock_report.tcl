# Top clock report

# Reports, for each corner, core_clk's insertion and skew at the top's
# registers, each partition pin against the registers' mean less the
# partition's insertion delay, and each reference bank's lead on the
# registers that drive it. Sourced at the end of the clock tree stage, or run
# on a later stage's database with CLOCK_REPORT_DB.

source [file join [file dirname [info script]] clock_tools.tcl]

if { [info exists ::env(CLOCK_REPORT_DB)] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(CLOCK_REPORT_DB) $::env(CLOCK_REPORT_SDC)
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]

  # Read the extracted parasitics, else estimate them from the global routes
  set spef $::env(RESULTS_DIR)/[file rootname $::env(CLOCK_REPORT_DB)].spef
  if { [file exists $spef] } {
    read_spef $spef
  } else {
    estimate_parasitics -global_routing
  }
}

set report_name [expr { [info exists ::env(CLOCK_REPORT_NAME)] ? $::env(CLOCK_REPORT_NAME) : "4_clock" }]
set report_dir [expr { [info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : $::env(REPORTS_DIR) }]
file mkdir $report_dir
set report_file $report_dir/$report_name.rpt
set report [open $report_file w]

proc report_line { report text } {
  puts $report $text
  puts $text
}

set registers [register_clock_pins]
set partitions [instances_of_master sce_part]
set srams [instances_of_master fakeram_256x128]
foreach corner [clock_corners] {
  report_line $report "Corner $corner"

  # Insertion and skew at the top's own registers
  lassign [arrival_spread $registers $corner] earliest mean latest count
  report_line $report [format "  registers  %5d  insertion min %.1f mean %.1f max %.1f ps  skew %.1f ps" \
    $count $earliest $mean $latest [expr { $latest - $earliest }]]

  # Partition pins against the top's register mean
  set insertion [partition_insertion $corner]
  set arrivals {}
  foreach inst $partitions {
    set name [$inst getName]
    set arrival [pin_arrival [get_pins $name/core_clk] $corner]
    lappend arrivals $arrival
    set error [expr { $arrival + $insertion - $mean }]
    report_line $report [format "  %-8s   clock pin %.1f ps + insertion %.1f ps = %.1f ps, %+.1f ps on the top's registers" \
      $name $arrival $insertion [expr { $arrival + $insertion }] $error]
  }
  report_line $report [format "  partition pins skew %.1f ps" \
    [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]

  # Reference bank lead on their driving registers
  foreach inst $srams {
    set name [$inst getName]
    set arrival [pin_arrival [get_pins $name/clk] $corner]
    lassign [arrival_spread [driving_registers $name] $corner] - driver_mean
    report_line $report [format "  %s  clock %.1f ps, drivers' mean %.1f ps, lead %.1f ps" \
      $name $arrival $driver_mean [expr { $driver_mean - $arrival }]]
  }
}
close $report

utl::info FLW 1111 "Wrote the clock report to $report_file"
