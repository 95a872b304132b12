# The cell libraries of one corner, SS or FF, for the project's own STA sessions
# (scripts/flat_timing.tcl, scripts/top_sdc.tcl): every family in all three Vt
# flavours, and the SRAM, whose view is typical only. The caller defines fail.

proc corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
      if {$found eq ""} {
        fail "no $family $vt Liberty at $corner in $lib_dir"
      }
      # Take the first issue, as the platform does
      lappend libraries [lindex $found 0]
    }
  }
  lappend libraries $lib_dir/fakeram_256x128.lib
  return $libraries
}
