# Clock arrival at a pin, shared by the tree stages and the clock reports

# Rising clock arrival at a pin in ps, midway between the earliest and the
# latest propagated arrival so that the derates cancel. Only paths of the
# given corner count where one is given, and only the given clock's where one
# is given; with neither, every path at the pin counts. Returns "" where no
# path counts.
proc clock_arrival { pin { corner "" } { clock "" } } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
           && ($corner == "" || $path_corner == $corner) && ($clock == "" || $path_clock == $clock) } {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
}
