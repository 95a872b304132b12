# Scan flip-flops

# Swap every DFFHQN for the SDFH of equal drive by hand, because scan_replace
# crashes on this platform. Scan enable goes to the scan_en port. Scan inputs
# share one tie-low net until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en drives no net"
}

# Create the tie-low net for scan inputs
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm L] connect $tie_net

# Swap the flip-flops
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt] } {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $new_master == "NULL" } {
    utl::error FLW 902 "no SDFHx$drive for [$old_master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# Keep the resizer off this net, which the chains replace
$tie_net setDoNotTouch 1

utl::info FLW 903 "Swapped $swapped flip-flops for scan flip-flops"
