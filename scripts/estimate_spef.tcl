# Estimated parasitics of a placed level
#
# openroad -no_splash -exit scripts/estimate_spef.tcl, with ESTIMATE_ODB, ESTIMATE_SPEF and ESTIMATE_NETLIST set

foreach name {ESTIMATE_ODB ESTIMATE_SPEF ESTIMATE_NETLIST FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "estimate_spef: FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(ESTIMATE_ODB)]} {
  puts "estimate_spef: FAIL $::env(ESTIMATE_ODB) is missing"
  exit 1
}

# Read the slow cells, the SRAM and the placed database, and the platform's layer RC
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
puts "estimate_spef: reading $::env(ESTIMATE_ODB)"
read_db $::env(ESTIMATE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Write the placement estimate, which is the same at every corner on this kit, and the netlist it belongs to
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
puts "estimate_spef: wrote $::env(ESTIMATE_SPEF) and $::env(ESTIMATE_NETLIST)"
