# Scan chains

# SCAN_CHAINS lists triples "clock_port chain_count first_index". Chain k of a
# triple runs from scan_in[first_index + k] to scan_out[first_index + k] through
# the scan flip-flops that the clock port reaches, in serpentine order over
# stripes of the core. SDFH has only QN, so the chain inverts at every flip-flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
      if { [$term isInputSignal] && [$term getNet] != "NULL" } {
        dict set inputs [[$term getMTerm] getName] $term
      }
    }
    if { [dict exists $inputs CLK] } {
      set net [[dict get $inputs CLK] getNet]
    } elseif { [dict size $inputs] == 1 } {
      set net [[lindex [dict values $inputs] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc single_input { inst } {
  set inputs {}
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      lappend inputs $term
    }
  }
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "" }]
}

proc output_term { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Remove a cell and any tie cell that fed only it
proc remove_driver { inst } {
  set input [single_input $inst]
  set feed [expr { $input == "" ? "NULL" : [$input getNet] }]
  odb::dbInst_destroy $inst
  if { $feed != "NULL" && [llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0 } {
    set tie [[lindex [$feed getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $feed
  }
}

# Collect the scan flip-flops by the clock port that reaches them
set domains {}
set stray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SI] == "NULL" || [$master findMTerm SE] == "NULL" } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { $port == "" } {
    lappend stray [$inst getName]
    continue
  }
  dict lappend domains $port $inst
}
if { [llength $stray] > 0 } {
  utl::error FLW 981 "[llength $stray] scan flip-flops have no clock port, e.g. [lrange $stray 0 4]"
}
set wanted [dict keys $domains]
foreach { clock count first } $::env(SCAN_CHAINS) {
  set wanted [lsearch -all -inline -not -exact $wanted $clock]
}
if { [llength $wanted] > 0 } {
  utl::error FLW 982 "SCAN_CHAINS has no chains for the flip-flops of [join $wanted {, }]"
}

# Pair each synchroniser's first stage with its second, so that no chain ends
# on it. Synthesis names the second stage after the module's output (sync_out)
# where the two are the same register, so that name stands for stage2 where
# stage2 itself is missing.
set second_stage {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*sync)\.(stage2|sync_out)\M} [$inst getName] -> prefix stage]
       && ($stage == "stage2" || ![dict exists $second_stage $prefix]) } {
    dict set second_stage $prefix $inst
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set tie_net [$block findNet scan_in_tie]
if { $tie_net == "NULL" } {
  utl::error FLW 983 "No tie-low scan input net: the chains are stitched already"
}
$tie_net setDoNotTouch 0

set report_path $::env(REPORTS_DIR)/scan_chains.rpt
set report [open $report_path w]
puts $report "# Scan chains, written by flow/common/scan_chains.tcl"
puts $report "# position, flip-flop, and whether it holds the complement of the bit applied at scan_in"
puts $report "level [$block getName]"

foreach { clock count first } $::env(SCAN_CHAINS) {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 984 "No scan flip-flop is clocked from $clock"
  }
  set flops [dict get $domains $clock]

  # Cut the flip-flops' bounding box into stripes along x
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr { [tcl::mathfunc::max {*}$xs] - $left + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - $bottom + 1 }]

  # Stripe height that balances the jumps within a stripe against the turns
  set stripe [expr { max(sqrt(3.0 * $width * $height / [llength $flops]), 0.27 * $dbu) }]

  # Order north to south, alternating west and east in each stripe
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set row [expr { int(($bottom + $height - $y) / $stripe) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  # Move each synchroniser's second stage right behind its first
  set firsts {}
  dict for {prefix inst} $second_stage {
    set index [lsearch -exact $order $inst]
    if { $index >= 0 } {
      set order [lreplace $order $index $index]
    }
  }
  set paired {}
  foreach inst $order {
    lappend paired $inst
    if { [regexp {^(.*sync)\.stage1\M} [$inst getName] -> prefix] } {
      if { ![dict exists $second_stage $prefix] } {
        utl::error FLW 985 "Synchroniser stage [$inst getName] has no second stage"
      }
      lappend paired [dict get $second_stage $prefix]
      dict set firsts [$inst getName] 1
    }
  }
  set order $paired

  # Cut the order into chains of nearly equal length, never after a first stage
  set total [llength $order]
  set start 0
  for { set k 0 } { $k < $count } { incr k } {
    set end [expr { ($k + 1) * $total / $count }]
    while { $end < $total && [dict exists $firsts [[lindex $order [expr { $end - 1 }]] getName]] } {
      incr end
    }
    set chain [lrange $order $start [expr { $end - 1 }]]
    set start $end
    set index [expr { $first + $k }]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" || [llength $chain] == 0 } {
      utl::error FLW 986 "Chain $index has no scan_in\[$index\], no scan_out\[$index\] or no flip-flop"
    }

    # Take scan_in through any port buffer
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    while { [llength [$net getITerms]] == 1 } {
      set inst [[lindex [$net getITerms] 0] getInst]
      if { [single_input $inst] == "" || [output_term $inst] == "" } {
        break
      }
      set net [[output_term $inst] getNet]
    }

    # Join each flip-flop's SI to the previous QN
    set length 0
    set previous ""
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      if { $previous != "" } {
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
      }
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
      set previous $inst
    }

    # Drive scan_out from the last QN through a buffer at the pin, in place of its tie cell
    set out_net [$scan_out getNet]
    foreach term [$out_net getITerms] {
      if { [$term isOutputSignal] } {
        remove_driver [$term getInst]
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr { min([$pin_box yMin], [[$block getCoreArea] yMax] - [$buffer_master getHeight]) }]
    $buffer setPlacementStatus PLACED
    [single_input $buffer] connect $net
    [output_term $buffer] connect $out_net

    # Write the chain
    puts $report [format "chain %d scan_in\[%d\] to scan_out\[%d\], clock %s, %d flip-flops" \
      $index $index $index $clock [llength $chain]]
    set position 0
    foreach inst $chain {
      puts $report [format "%d %s %s" $position [string map {\\ {}} [$inst getName]] \
        [expr { $position % 2 ? "inverted" : "true" }]]
      incr position
    }
    utl::info FLW 987 [format "Chain %d on %s: %d flip-flops, %.0f um between them" \
      $index $clock [llength $chain] [expr { $length / double($dbu) }]]
  }
}
close $report

# Remove the tie-low net, which every scan input has left
set left_on_tie [llength [$tie_net getITerms]]
if { $left_on_tie != 1 } {
  utl::error FLW 988 "[expr { $left_on_tie - 1 }] scan inputs are still tied low"
}
set tie [[lindex [$tie_net getITerms] 0] getInst]
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
utl::info FLW 989 "Wrote the chain order to $report_path"
