# Read a level's constraints against its built tree, as sign-off reads them,
# and write them back out with the port budgets' reference pins resolved
# (flow/handoff/write_sdc.tcl for the hand-off, scripts/top_sdc.tcl for flat
# timing). Returns the written text; raises an error on a file that still
# sources or calls the sign-off library.
proc write_resolved_sdc {source out} {
  set ::clock_tree_built 1
  unset -nocomplain ::env(SCE_SDC_USE)
  read_sdc $source
  set_propagated_clock [all_clocks]
  file mkdir [file dirname $out]
  write_sdc -no_timestamp $out
  set handle [open $out]
  set text [read $handle]
  close $handle
  foreach word {source at_mean_arrival mean_clock_arrival} {
    if {[regexp -line "^\\s*$word\\M" $text]} {
      error "$out still calls $word"
    }
  }
  return $text
}
