# Static drop of the top's grid at the floorplan, for designing it
#
# A design estimate, not the sign-off check. scripts/grid_study.sh runs it in
# two steps: STUDY_STEP=grid builds a grid script's grid on the top's
# floorplan before its grid and writes the database; STUDY_STEP=solve keeps
# the macros alone, gives each partition and reference bank a fixed power and
# feeds one rail at the points of a source file (x,y,size,volts a line).
#
# Environment: STUDY_STEP, STUDY_ODB, STUDY_GRID_ODB, and for the grid
# STUDY_PDN, for the solve STUDY_NET, STUDY_SOURCES, STUDY_PART_W,
# STUDY_BANK_W and STUDY_OUT (the voltage file's stem)

if { $::env(STUDY_STEP) == "grid" } {
  read_db $::env(STUDY_ODB)
  source $::env(STUDY_PDN)
  pdngen
  write_db $::env(STUDY_GRID_ODB)
  exit
}

read_db $::env(STUDY_GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Keep the macros alone. Their grid carries the partitions' current, and
# without the cells the rail stubs at the die's corner float.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if { ![[$inst getMaster] isBlock] } {
    odb::dbInst_destroy $inst
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M1" && [$box xMax] - [$box xMin] < 1000 } {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# The platform gives the upper layers no resistance: take the extraction
# rules' sheet resistances and the cuts' resistances
foreach {layer ohms} {M7 0.401 M8 0.401 M9 0.401 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "sce_part" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(STUDY_PART_W)
  } elseif { [string match fakeram* $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(STUDY_BANK_W)
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $::env(STUDY_NET) -vsrc $::env(STUDY_SOURCES) -voltage_file $::env(STUDY_OUT).csv
