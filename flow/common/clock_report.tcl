# Clock tree report

# One corner a session. Arrivals are the midpoint of the early and late
# rising arrival at each pin, so that the derates cancel.

set corner $::env(REPORT_CORNER)
set corner_name [dict get {WC ss BC ff TC tt} $corner]
set stage $::env(REPORT_STAGE)
set report_dir $::env(LEVEL_REPORTS)
file mkdir $report_dir

# Read the corner's cells and the stage's database
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)

# Read the extracted parasitics once routed, else estimate them from placement
set spef $::env(RESULTS_DIR)/[file rootname $::env(REPORT_DB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the flow's constraints against the built tree
set ::clock_tree_built 1
set ::env(SCE_SDC_USE) flow
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

source [file join [file dirname [info script]] clock_arrival.tcl]

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

set out [open $report_dir/clock_${stage}_${corner_name}.rpt w]
puts $out "Clock tree of $::env(DESIGN_NAME) after $stage, $corner_name corner"

# Take the insertion delay at every register of each clock, macros aside
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock_pins -clock $name] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set time [clock_arrival $pin]
    if { $time != "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    puts $out "$name: no register is reached"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $out [format "%s: %d registers, insertion delay min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
    $name [llength $times] $low [mean $times] $high [expr { $high - $low }]]
  lappend summary [format {"%s": {"registers": %d, "min_ps": %.1f, "mean_ps": %.1f, "max_ps": %.1f, "skew_ps": %.1f}} \
    $name [llength $times] $low [mean $times] $high [expr { $high - $low }]]
}

# Compare each SRAM's clock with the registers that feed its inputs
set sram_masters [expr { [info exists ::env(SRAM_CLOCK_MASTERS)] ? $::env(SRAM_CLOCK_MASTERS) : "fakeram_256x128" }]
set sram_clock_pin [expr { [info exists ::env(SRAM_CLOCK_PIN)] ? $::env(SRAM_CLOCK_PIN) : "clk" }]
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set cell [get_cells [$inst getName]]
  set name [get_full_name $cell]
  if { [get_property [get_lib_cells -of_objects $cell] name] ni $sram_masters } {
    continue
  }
  set clock_pin [get_pins $name/$sram_clock_pin]
  set inputs [lsearch -all -inline -not -exact [get_pins -of_objects $cell -filter "direction == input"] $clock_pin]
  set times {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    foreach pin [get_pins -quiet -of_objects $start -filter "is_register_clock"] {
      set time [clock_arrival $pin]
      if { $time != "" } {
        lappend times $time
      }
    }
  }
  set sram [clock_arrival $clock_pin]
  if { $sram == "" || [llength $times] == 0 } {
    puts $out "$name: clock or feeding registers not reached"
    continue
  }
  set lead [expr { [mean $times] - $sram }]
  puts $out [format "%s: clock at %.1f ps, its %d feeding registers at %.1f ps (%.1f to %.1f), lead %.1f ps" \
    $name $sram [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lead]
  lappend leads [format {"%s": %.1f} $name $lead]
}

# Count the tree's buffers
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(clkbuf|clkload|sram_clock_buffer)} [$inst getName]] } {
    incr tree_buffers
  }
}
puts $out "clock tree buffers: $tree_buffers"
close $out

set json [open $report_dir/clock_${stage}_${corner_name}.json w]
puts $json "{\"clocks\": {[join $summary {, }]}, \"sram_lead_ps\": {[join $leads {, }]}, \"tree_buffers\": $tree_buffers}"
close $json
exec cat $report_dir/clock_${stage}_${corner_name}.rpt >@ stdout
