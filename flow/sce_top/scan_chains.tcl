# Top scan chains

# Synthesis names a synchroniser's second stage after the module's output
# (sync_out) where the two are the same register, and the stitcher looks for
# stage2 to keep it behind the first stage. Name those registers stage2 while
# the chains are stitched, then give them their names back.
set renamed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [regexp {^(.*sync)\.sync_out(\$.*)?$} $name -> prefix suffix] } {
    set stage_name "$prefix.stage2$suffix"
    $inst rename $stage_name
    lappend renamed [list $stage_name $name]
  }
}
utl::info FLW 1117 "Named [llength $renamed] synchroniser outputs as second stages for stitching"

source [file join [file dirname [info script]] .. common scan_chains.tcl]

foreach entry $renamed {
  lassign $entry stage_name name
  [[ord::get_db_block] findInst $stage_name] rename $name
}

# Write the real names into the chain order too
set stream [open $::env(REPORTS_DIR)/scan_chains.rpt]
set order [read $stream]
close $stream
foreach entry $renamed {
  lassign $entry stage_name name
  set order [string map [list $stage_name $name] $order]
}
set stream [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts -nonewline $stream $order
close $stream
