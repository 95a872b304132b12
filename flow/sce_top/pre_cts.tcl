# Top before the clock tree

source [file join [file dirname [info script]] clock_tools.tcl]

# Take the partitions' and reference banks' clock pins off the clock net.
# The tree builder would put them on one early macro branch together with
# the clock gates, and pad the registers with over a thousand delay buffers
# to match the partitions' insertion delay. The partitions get a branch of
# their own once the tree is built, and the banks hang on the register tree.
set ::macro_clock_pins {}
set clock_pin_of { sce_part core_clk fakeram_256x128 clk }
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $clock_pin_of $master] } {
    continue
  }
  set iterm [$inst findITerm [dict get $clock_pin_of $master]]
  if { [$iterm getNet] == "NULL" } {
    utl::error FLW 1101 "[$inst getName] has no clock"
  }
  lappend ::macro_clock_pins [list $master [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 1102 "Took [llength $::macro_clock_pins] macro clock pins off the tree"

# Drive each clock gate's registers straight from an LVT gate of drive 4.
# The tree builder puts two buffer levels under every gate, even one of 16
# registers, which made gated registers 60 to 100 ps later than free ones.
# Only the gates of more than 24 registers get a tree of their own.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set clock_nets [list [[[ord::get_db_block] findBTerm reg_clk] getNet]]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  $inst swapMaster $gate_master
  incr gates
  set gated_net [[$inst findITerm GCLK] getNet]
  if { [llength [$gated_net getITerms]] > 25 } {
    lappend clock_nets $gated_net
  }
}
utl::info FLW 1115 "Swapped $gates clock gates for ICGx4, trees on [llength $clock_nets] nets"

# Buffer scan_mode. Case analysis holds it low, so repair had left its net,
# 365 um from the north edge to four partitions and four cells, to the port
# alone (0.97 ns of slew against 0.32). Repair runs before the clock groups
# are split off, so that it sees only the nets of the placed netlist.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

# Split core_clk's sinks into four groups: the west strip, the east strip
# and the two halves of the row channel between the partitions. Each group gets a root buffer at
# the middle of its sinks and a tree of its own. The hook after the tree
# joins the roots and the partitions to the clock pin by a trunk and delays
# each branch to one arrival. The roots are BUFx12f, because the tree
# builder skips a net that one of its own buffers drives (CTS-0105).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [partition_span]
set root_net [[$block findBTerm core_clk] getNet]
set groups [dict create {*}[concat {*}[lmap group [clock_groups] { list $group {} }]]]
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set group [clock_group [lindex [$iterm getAvgXY] 1] $span]
  dict lappend groups $group [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set ::clock_group_roots {}
dict for {group pins} $groups {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [lrange [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu) }] \
    [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu) }]]
  set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$root_net getName] -load_pins $pins \
    -location $location -buffer_name clock_root_$group -net_name clock_${group}_net]
  dict set ::clock_group_roots $group [get_full_name $root]
  lappend clock_nets [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
  utl::info FLW 1117 [format "Clock group %s: %d sinks under %s at (%.1f, %.1f)" \
    $group [llength $pins] [get_full_name $root] {*}$location]
}

# Hold the driver of every net that gets a tree in place during the tree
# step. The tree builder clones the driver of a listed net whose sinks lie a
# long wire apart, one clone a cluster (TritonCTS::cloneClockGaters), unless
# that driver is fixed. It cloned the channel group's root on rel1's placement,
# and the clone's net, which is not on the list, got no tree: 91 registers hung
# behind one buffer. The roots are legalised first; the hook after the tree
# frees every held driver again.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set ::clock_held_drivers {}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [[$driver getInst] getPlacementStatus] == "PLACED" } {
    [$driver getInst] setPlacementStatus FIRM
    lappend ::clock_held_drivers [[$driver getInst] getName]
  }
}
utl::info FLW 1121 "Held [llength $::clock_held_drivers] clock drivers in place for the tree"

# Give the tree builder the names as they stand in the database, backslashes included
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [lmap net $clock_nets { $net getName }]]}"
