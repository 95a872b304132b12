# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
# The level's layer RC, as the flow's stages load it
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if { [env_var_exists_and_non_empty ECO_LAYER_RC] } {
  puts "eco: layer RC from $::env(ECO_LAYER_RC)"
  source $::env(ECO_LAYER_RC)
}

set block [ord::get_db_block]
set repairs [expr { [env_var_exists_and_non_empty ECO_REPAIRS] ? $::env(ECO_REPAIRS) : "setup skew hold" }]
set hold_margin [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5 }]
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set change_limit [expr { [env_var_exists_and_non_empty ECO_CHANGE_LIMIT] ? $::env(ECO_CHANGE_LIMIT) : 5 }]
foreach repair $repairs {
  if { $repair ni {clock setup skew hold slew cap} } {
    error "eco: unknown repair $repair, give clock, setup, skew, hold, slew or cap"
  }
}

# Useful skew: register groups of at most this many clock pins, delayed a
# buffer at a time, whose delay at the slow corner is about the step in ps
set skew_group_limit 64
set skew_buffer BUFx2_ASAP7_75t_L
set skew_step 25.0

# Time against the constraints and the extracted parasitics of every corner.
# The parasitics come first, because the constraints budget the ports
# against the register nearest the mean clock arrival at every corner, and
# sign-off, one corner a session, chooses it on extracted wires. Read the
# other way round, the choice was made without wires: on trial rel7-route's
# top that register came 11.5 ps after sign-off's at FF, so that the ECO read
# +10.8 ps of hold from tone_data[93] where sign-off read -0.8 ps, and with
# the parasitics first it reads -1.1 ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Bar the flow's cells and the stage's own list
set banned_patterns $::env(DONT_USE_CELLS)
set listed {}
if { [env_var_exists_and_non_empty ECO_DONT_USE] } {
  set list [open $::env(ECO_DONT_USE)]
  foreach line [split [read $list] \n] {
    if { [string trim $line] ne "" && ![string match #* [string trim $line]] } {
      lappend listed [lindex $line 0]
    }
  }
  close $list
  puts "eco: [llength $listed] cells barred by $::env(ECO_DONT_USE)"
}
set banned_patterns [concat $banned_patterns $listed]
set_dont_use $banned_patterns

proc is_banned { name } {
  foreach pattern $::banned_patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc report_slack { label } {
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Record every cell, its master and place, and the fixed objects
set before [dict create]
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$master getWidth]]
  if { ![$master isBlock] && ![regexp {^(TAPCELL|DECAP)} [$master getName]] } {
    incr standard_cells
  }
}
proc fixed_objects { block } {
  set objects {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend objects [list inst [$inst getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend objects [list port [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $objects
}
set fixed_objects [fixed_objects $block]
puts "eco: $standard_cells standard cells in $::env(ECO_INPUT)"
report_slack "input"

# Swap each listed cell for the smallest drive of the same function that is
# not listed, in the same Vt where there is one. The flow's own bars do not
# apply here, since they bar every clock gate from repair.
set vt_pattern {^(.*_ASAP7_75t_)(SL|L|R)$}
set drive_pattern {^(.+?)x(p?[0-9]+p?[0-9]*f?)_ASAP7_75t_(SL|L|R)$}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { $name ni $listed } {
    continue
  }
  regexp $drive_pattern $name - base - flavour
  set choices {}
  foreach cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_*] {
    set candidate [get_name $cell]
    if { $candidate in $listed || ![regexp $drive_pattern $candidate - candidate_base - candidate_flavour] \
         || $candidate_base ne $base || ![sta::equiv_cells [lindex [get_lib_cells $name] 0] $cell] } {
      continue
    }
    set master [[ord::get_db] findMaster $candidate]
    lappend choices [list [expr { $candidate_flavour ne $flavour }] [expr { [$master getWidth] * [$master getHeight] }] $candidate]
  }
  if { [llength $choices] == 0 } {
    error "eco: [$inst getName] is a barred $name, with no allowed cell of the same function"
  }
  set choice [lindex [lsort -integer -index 0 [lsort -integer -index 1 $choices]] 0 2]
  puts "eco: [$inst getName] $name is barred, now $choice"
  replace_cell [sta::find_instance [string map {\\ {}} [$inst getName]]] $choice
}

# Slower Vt of a master, or nothing
set vt_order {SL L R}
proc slower_vt { name } {
  if { ![regexp $::vt_pattern $name - stem flavour] } {
    return ""
  }
  set index [expr { [lsearch $::vt_order $flavour] + 1 }]
  if { $index >= [llength $::vt_order] } {
    return ""
  }
  set slower $stem[lindex $::vt_order $index]
  if { [is_banned $slower] || [llength [get_lib_cells -quiet $slower]] == 0 } {
    return ""
  }
  return $slower
}

# Worst setup slack at any pin of a cell, in ps
proc cell_setup_slack { inst } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# Clock repair (flow/eco/clock.tcl, for the levels that name it), which
# names the cells it moves in clock_moved, with their places in clock_targets
set clock_moved {}
set clock_targets [dict create]
if { "clock" in $repairs } {
  source $::env(ECO_CLOCK_TCL)
}

# Swap the cells that drive each hold path to a slower Vt, nearest the
# endpoint first. A swap stays only if the endpoint gains and setup keeps its
# margin. The footprint is the same, so the wires stay as routed.
if { "hold" in $repairs } {
  set tried {}
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    # Read the paths before any swap, which leaves path objects stale
    set hold_paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      set drivers {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "output" } {
          lappend drivers [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend hold_paths [list [get_full_name [get_property $path endpoint]] $drivers]
    }
    set swaps 0
    foreach entry $hold_paths {
      lassign $entry endpoint_name drivers
      set endpoint [sta::find_pin $endpoint_name]
      foreach name $drivers {
        set inst [sta::find_instance $name]
        set master [get_property $inst ref_name]
        if { [list $name $master] in $tried } {
          continue
        }
        lappend tried [list $name $master]
        set slower [slower_vt $master]
        if { $slower eq "" } {
          continue
        }
        set hold_before [get_property $endpoint slack_min]
        set setup_before [cell_setup_slack $inst]
        replace_cell $inst $slower
        set hold_after [get_property $endpoint slack_min]
        set setup_after [cell_setup_slack $inst]
        if { $hold_after <= $hold_before || $setup_after < min($setup_margin, $setup_before) } {
          replace_cell $inst $master
          continue
        }
        incr swaps
        if { $hold_after >= $hold_margin } {
          break
        }
      }
    }
    puts "eco: hold pass $pass, [llength $hold_paths] endpoints under $hold_margin ps, $swaps Vt swaps"
    if { $swaps == 0 } {
      break
    }
  }
  # Time the whole block again, because the swaps' incremental updates left stale required times
  sta::delays_invalid
  report_slack "after Vt swaps"
}

# Free the filler sites and start incremental global route from the routed guides
remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Move the clock repair's cells, so that incremental global route sees it
dict for {name target} $clock_targets {
  [$block findInst $name] setLocation {*}$target
}

# Repair with sizing and buffers
if { "slew" in $repairs || "cap" in $repairs } {
  repair_design_helper
  report_slack "after design repair"
}
# Setup by sizing, pin swaps and Vt swaps in place. Rebuffering reads the
# global routes, which a routed database does not hold for every net: on the
# partition it stopped with RSZ-0074 (found route to 1 pins, expected 2).
if { "setup" in $repairs } {
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,vt_swap -skip_last_gasp \
    -max_buffer_percent $change_limit -verbose
  report_slack "after setup repair"
}
# Useful skew for what sizing left: delay the clock of a small register
# group that a setup miss ends on, behind a delay buffer in front of all the
# group's clock pins, where every path that the group launches has the room.
# The hold repair below then answers for paths into the group.
if { "skew" in $repairs } {
  set skew_buffers 0
  for { set round 0 } { $round < 4 } { incr round } {
    set clock_nets {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
                    -group_path_count 100 -endpoint_path_count 1] {
      set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
      if { $endpoint == "NULL" } {
        continue
      }
      set clock_pin [[$endpoint getInst] findITerm CLK]
      if { $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" } {
        dict set clock_nets [[$clock_pin getNet] getName] [get_property $path slack]
      }
    }
    set inserted 0
    dict for {net_name miss} $clock_nets {
      set net [$block findNet $net_name]
      set sinks [lmap iterm [$net getITerms] {
        expr { [$iterm isInputSignal] ? $iterm : [continue] }
      }]
      if { [llength $sinks] > $skew_group_limit } {
        continue
      }
      # The least setup slack of the paths the group launches, in ps
      set launch 1e9
      foreach iterm $sinks {
        foreach output [get_pins -quiet -of_objects [sta::find_instance [string map {\\ {}} [[$iterm getInst] getName]]] \
                          -filter "direction == output"] {
          set slack [get_property $output slack_max]
          if { [string is double -strict $slack] && abs($slack) < 1e6 } {
            set launch [expr { min($launch, $slack) }]
          }
        }
      }
      if { $launch < $setup_margin + $skew_step } {
        puts [format "eco: skew: %s's group launches with %.1f ps, too little to delay it" $net_name $launch]
        continue
      }
      set xs {}
      set ys {}
      foreach iterm $sinks {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend xs [expr { $x / double([$block getDbUnitsPerMicron]) }]
        lappend ys [expr { $y / double([$block getDbUnitsPerMicron]) }]
      }
      insert_buffer -buffer_cell $skew_buffer -net $net_name \
        -load_pins [lmap iterm $sinks { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
        -location [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]] \
        -buffer_name eco_skew -net_name eco_skew_net
      incr inserted
      puts [format "eco: skew: a delay buffer ahead of the %d clock pins of %s (setup %.1f ps, launch %.1f ps)" \
        [llength $sinks] $net_name $miss $launch]
    }
    incr skew_buffers $inserted
    if { $inserted == 0 } {
      break
    }
  }
  report_slack "after $skew_buffers skew buffers"
}
if { "hold" in $repairs } {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $change_limit -verbose
  report_slack "after hold repair"
}

# Sort the cells into added, removed, Vt swapped and resized
set added {}
set resized {}
set vt_swapped {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set master [$inst getMaster]
  if { ![dict exists $before $name] } {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] old_master - old_width
  if { $old_master eq [$master getName] } {
    continue
  }
  if { $old_width == [$master getWidth] && [regexp $vt_pattern $old_master - old_stem] \
       && [regexp $vt_pattern [$master getName] - stem] && $old_stem eq $stem } {
    lappend vt_swapped $inst
  } else {
    lappend resized $inst
  }
}
set removed {}
dict for {name record} $before {
  if { ![dict exists $present $name] } {
    lappend removed $name
  }
}

# Write the changes and hold them to the limit. A later round adds its
# changes to the first round's report, against the first round's start: a
# cell changed in both rounds counts twice.
set round [expr { [env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1 }]
set counts [dict create changed 0 cells $standard_cells vt 0 resized 0 added 0 removed 0]
set earlier {}
if { $round > 1 } {
  set handle [open $::env(REPORTS_DIR)/eco_changes.rpt]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if { ![regexp {^(\d+) of (\d+) standard cells changed} [lindex $lines 0] - changed cells] } {
    error "eco: round $round cannot read the first line of the earlier report: [lindex $lines 0]"
  }
  dict set counts changed $changed
  dict set counts cells $cells
  foreach line [lrange $lines 1 end] {
    if { [regexp {^Vt swaps (\d+)$} $line - count] } {
      dict set counts vt $count
    } elseif { [regexp {^resized (\d+)$} $line - count] } {
      dict set counts resized $count
    } elseif { [regexp {^buffers added (\d+)$} $line - count] } {
      dict set counts added $count
    } elseif { [regexp {^removed (\d+)$} $line - count] } {
      dict set counts removed $count
    } elseif { [regexp {^(vt_swap|resize|add|remove|moved|round) } $line] } {
      lappend earlier $line
    } elseif { ![regexp {^routing violations } $line] } {
      error "eco: round $round cannot read a line of the earlier report: $line"
    }
  }
}
set round_changed [expr { [llength $added] + [llength $resized] + [llength $vt_swapped] + [llength $removed] }]
set changed [expr { $round_changed + [dict get $counts changed] }]
set start_cells [dict get $counts cells]
set percent [expr { 100.0 * $changed / $start_cells }]
set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
puts $report [format "%d of %d standard cells changed (%.2f%%, limit %s%%)" $changed $start_cells $percent $change_limit]
puts $report "Vt swaps [expr { [llength $vt_swapped] + [dict get $counts vt] }]"
puts $report "resized [expr { [llength $resized] + [dict get $counts resized] }]"
puts $report "buffers added [expr { [llength $added] + [dict get $counts added] }]"
puts $report "removed [expr { [llength $removed] + [dict get $counts removed] }]"
foreach line $earlier {
  puts $report $line
}
if { $round > 1 } {
  puts $report "round $round $round_changed changed"
}
foreach inst $vt_swapped {
  puts $report "vt_swap [$inst getName] [lindex [dict get $before [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $report "resize [$inst getName] [lindex [dict get $before [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach inst $added {
  puts $report "add [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $report "remove $name [lindex [dict get $before $name] 0]"
}
close $report
puts [format "eco: round %d: %d cells changed, %d Vt swaps, %d resized, %d added, %d removed" \
  $round $round_changed [llength $vt_swapped] [llength $resized] [llength $added] [llength $removed]]
puts [format "eco: %d of %d standard cells changed in all (%.2f%%)" $changed $start_cells $percent]
if { $percent > $change_limit } {
  error "eco: $changed cells changed, over the limit of $change_limit%"
}

# Legalise the new and resized cells around the others, which stay locked
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if { $inst in $added || $inst in $resized || $inst in $clock_moved } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked"
if { [llength $added] + [llength $resized] + [llength $clock_moved] > 0 } {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Whether a net (or NULL) is a signal net, which routing may cut
proc is_signal_net { net } {
  return [expr { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} }]
}

# Remove the wires of every net on a moved, new or resized cell
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [is_signal_net $net] } {
      dict set touched [$net getName] $net
    }
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
    lappend moved $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [is_signal_net $net] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

# Name each start cell that legalisation moved, for the frozen check's exceptions
set report [open $::env(REPORTS_DIR)/eco_changes.rpt a]
foreach name $moved {
  puts $report "moved $name"
}
close $report
puts "eco: [llength $moved] start cells moved"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
source_step_tcl POST GLOBAL_ROUTE

# Words of the lines of a router file that match a pattern, split on
# spaces alone, since the names keep the database's escaped brackets
proc named_words { file pattern } {
  set words {}
  if { ![file exists $file] } {
    return $words
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if { [string match $pattern $line] } {
      lappend words {*}[split [regsub -all {[(),]} $line " "] " "]
    }
  }
  close $handle
  return $words
}

# The cell of a word that names a pin (inst/pin), or NULL
proc word_inst { word } {
  set slash [string last / $word]
  if { $slash <= 0 } {
    return NULL
  }
  return [[ord::get_db_block] findInst [string range $word 0 [expr { $slash - 1 }]]]
}

# Signal nets named on the lines of a router file that match a pattern, from
# pin names (inst/pin) or net names (net:name)
proc named_nets { file pattern } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach word [named_words $file $pattern] {
    regsub {^net:} $word "" word
    set net [$block findNet $word]
    set inst [word_inst $word]
    if { $net eq "NULL" && $inst ne "NULL" } {
      set iterm [$inst findITerm [string range $word [expr { [string last / $word] + 1 }] end]]
      if { $iterm ne "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { [is_signal_net $net] } {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Cells named by pin (inst/pin) on the lines of a router file that match a
# pattern
proc named_insts { file pattern } {
  set insts [dict create]
  foreach word [named_words $file $pattern] {
    set inst [word_inst $word]
    if { $inst ne "NULL" } {
      dict set insts [$inst getName] $inst
    }
  }
  return $insts
}

# Signal nets with a pin on a cell whose middle lies within a distance (um)
# of the middle of one of the given cells
proc nets_near { insts distance } {
  set block [ord::get_db_block]
  set reach [expr { round($distance * [$block getDbUnitsPerMicron]) }]
  set centres {}
  dict for {name inst} $insts {
    set box [$inst getBBox]
    lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set near 0
    foreach centre $centres {
      if { abs($x - [lindex $centre 0]) <= $reach && abs($y - [lindex $centre 1]) <= $reach } {
        set near 1
        break
      }
    }
    if { !$near } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [is_signal_net $net] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Route the cut nets. Two faults of the router are mended by removing more
# wires and routing again. A pin that the round did not touch can lose its
# access point (DRT-1231), which stops the router. Violations on nets with
# wires from the input can stay unrepaired, because the router's later
# iterations leave those nets alone.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# With no net cut (Vt swaps alone keep every pin and wire), the routing
# stands and the router does not run: on rel3's partition it spent 35
# minutes on markers of the clock nets' spacing rule in unchanged wiring.
if { [dict size $touched] == 0 } {
  puts "eco: no net was cut, so the routing stands"
} else {
  set route_attempts [expr { [env_var_exists_and_non_empty ECO_ROUTE_ATTEMPTS] ? $::env(ECO_ROUTE_ATTEMPTS) : 3 }]
  set access_distance [expr { [env_var_exists_and_non_empty ECO_ACCESS_DISTANCE] ? $::env(ECO_ACCESS_DISTANCE) : 20 }]
  set route_log $::env(LOG_DIR)/eco_detailed_route.log
  file delete -force $route_log $::env(REPORTS_DIR)/eco_route_drc.rpt
  for { set attempt 1 } { 1 } { incr attempt } {
    puts "eco: detailed route, attempt $attempt"
    set failed [catch { tee -file $route_log -append "detailed_route $route_args" } message]
    set lost_access [expr { $failed && [dict size [named_nets $route_log *DRT-1231*]] > 0 }]
    if { $lost_access && $attempt < $route_attempts - 1 } {
      # The router lost the access point of a pin that the round did not
      # touch. Removing the named net's wires only moved the stop to the next
      # flip-flop of the same column, three attempts running (trial
      # rel6-top3: u_east.data_out[77], [81] and [83], within 20 um), and a
      # net without wires was routed past it. So the wires of every net with
      # a pin on a cell near each named pin go, and those nets are routed
      # from their guides, while the rest keeps its wires and its extracted
      # timing.
      set insts [named_insts $route_log *DRT-1231*]
      set nets [nets_near $insts $access_distance]
      set cause "DRT-1231 (nets of the cells within $access_distance um of [dict size $insts] named)"
    } elseif { $lost_access } {
      # The last resort before the last attempt: every signal wire goes, and
      # all nets are routed again from their guides as in the flow's
      # routing, which computes every pin's access. This passed DRT-1231 on
      # trial rel6-top3, but moved the wires under the ECO's hold repair
      # (-4.5 ps after it).
      set nets [dict create]
      foreach net [$block getNets] {
        if { [is_signal_net $net] && [$net getWire] ne "NULL" } {
          dict set nets [$net getName] $net
        }
      }
      set cause "DRT-1231 (every signal net)"
    } elseif { $failed } {
      set nets [dict create]
      set cause "router failure"
    } else {
      set nets [named_nets $::env(REPORTS_DIR)/eco_route_drc.rpt *srcs:*]
      set cause "violations"
    }
    if { [dict size $nets] == 0 || $attempt >= $route_attempts } {
      if { $failed } {
        error "eco: detailed route failed: $message"
      }
      break
    }
    dict for {name net} $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: $cause on [dict size $nets] nets, their wires removed"
  }
}
if { ![design_is_routed] } {
  error "eco: nets left unrouted"
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Check that no macro, partition or port moved
if { [fixed_objects $block] ne $fixed_objects } {
  error "eco: a macro, partition or port moved"
}

# Count the router's violations. The router holds the clock nets to the tree's
# non-default spacing and sign-off's routing check holds them to the LEF's, so
# the count is written down and the verdict left to sign-off's routing and drc.
set violations 0
if { [file exists $::env(REPORTS_DIR)/eco_route_drc.rpt] } {
  set drc [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
set report [open $::env(REPORTS_DIR)/eco_changes.rpt a]
puts $report "routing violations $violations"
close $report
puts "eco: detailed route left $violations violations"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
