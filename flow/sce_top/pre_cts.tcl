# Top before the clock tree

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
set clock_nets {}
foreach name {core_clk reg_clk} {
  lappend clock_nets [[[ord::get_db_block] findBTerm $name] getNet]
}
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
# Give the tree builder the names as they stand in the database, backslashes included
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [lmap net $clock_nets { $net getName }]]}"
utl::info FLW 1115 "Swapped $gates clock gates for ICGx4, trees on [llength $clock_nets] nets"
