# Clock arrivals of the top's registers on one stage's database
#
# Run in the flow's session of the top, e.g. for a routed database
#   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=base run \
#     RUN_SCRIPT=$PWD/scripts/clock_study.tcl STUDY_DB=6_final.odb STUDY_SDC=6_final.sdc \
#     STUDY_SPEF=<extracted SPEF, or empty to estimate from placement> STUDY_OUT=<file>
# (the orfs command line of the Makefile for sce_top gives the rest). Without
# a SPEF the wires are estimated as the tree stage estimates them, with
# STUDY_CLOCK_RC="resistance capacitance" in kohm and fF a um where given.
#
# It writes one line a core_clk register: its clock pin, its arrival at the
# slow corner midway between early and late (clock_arrival), the group root
# above it, whether a port reaches it (as the closure ECO finds port
# registers), and the cells of its clock path from the register up. It then
# prints, for each group, the registers' count and mean against the mean of
# all, and the port registers' widest distance from that mean.

source [file join [file dirname [info script]] .. flow sce_top clock_tools.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STUDY_DB) $::env(STUDY_SDC)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne "" } {
  read_spef $::env(STUDY_SPEF)
} else {
  if { [info exists ::env(STUDY_CLOCK_RC)] && $::env(STUDY_CLOCK_RC) ne "" } {
    lassign $::env(STUDY_CLOCK_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set corner [lindex [clock_corners] 0]

# Registers that a port reaches through buffers alone
source [file join [file dirname [info script]] .. flow common port_registers.tcl]
set ports [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^(tone_|est_)} [$bterm getName]] } {
    foreach inst [port_registers [$bterm getNet] [expr { [$bterm getIoType] eq "INPUT" }] 0] {
      dict set ports [$inst getName] 1
    }
  }
}

set out [open $::env(STUDY_OUT) w]
set rows {}
foreach pin [register_clock_pins] {
  set arrival [clock_arrival $pin $corner core_clk]
  if { $arrival eq "" } {
    error "clock_study: no core_clk arrival at [get_full_name $pin]"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set chain {}
  set root none
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    if { [string match clock_root_* [$inst getName]] } {
      set root [$inst getName]
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getMTerm] getName] in {A CLK} } {
        set input $candidate
        break
      }
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  set port [dict exists $ports [[$iterm getInst] getName]]
  lappend rows [list $arrival $root $port]
  puts $out [format "%s %.1f %s %d %s" [get_full_name $pin] $arrival $root $port [join $chain " "]]
}
close $out

set mean [expr { [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]] / [llength $rows] }]
puts [format "clock_study: %d registers at %s, mean %.1f ps" [llength $rows] $corner $mean]
foreach root [lsort -unique [lmap row $rows { lindex $row 1 }]] {
  set times [lmap row $rows { expr { [lindex $row 1] eq $root ? [lindex $row 0] : [continue] } }]
  puts [format "clock_study: %-32s %5d registers, mean %+.1f ps from all" $root [llength $times] \
    [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $mean }]]
}
set port_times [lmap row $rows { expr { [lindex $row 2] ? [lindex $row 0] : [continue] } }]
if { [llength $port_times] == 0 } {
  error "clock_study: no port register found"
}
puts [format "clock_study: %d port registers from %+.1f to %+.1f ps of the mean" [llength $port_times] \
  [expr { [tcl::mathfunc::min {*}$port_times] - $mean }] [expr { [tcl::mathfunc::max {*}$port_times] - $mean }]]
