# Macro keep-outs

source [file join [file dirname [info script]] figures.tcl]

# Block placement over every macro and its halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::macro_halo * $dbu) }]
set count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
  incr count
}
utl::info FLW 931 "Keep-outs of $::macro_halo um around $count macros"
