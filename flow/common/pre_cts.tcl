# Before the clock tree

# Estimate clock wires as M5, because the platform's clock figure
# (51 ohm/um) is far above the layers that the tree runs on (about 19)
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets, so that the tree leaves them out.
# The hook after the tree hangs them on an early branch of their own.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $::env(SRAM_CLOCK_MASTERS) } {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 1001 "[$inst getName]/$::env(SRAM_CLOCK_PIN) has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 1002 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets for the tree"
