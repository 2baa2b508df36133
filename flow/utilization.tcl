# Our utilization counts cells and macros over the core less the keep-out,
# because the keep-out can take no cells. Sign-off's utilisation_pct counts
# them over the whole core, and is printed beside it.
if {[info exists ::env(UTILIZATION_ODB)]} {
  source [file dirname [info script]]/setup.tcl
  read_db $::env(UTILIZATION_ODB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_side [expr {$keepout_fraction * [$core dy] / $dbu}]
set keepout_area [expr {$keepout_side * $keepout_side}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.2f%% over the core less the keep-out, %.2f%% over the core (cells %.0f um2, macros %.0f um2, core %.0f um2, keep-out %.0f um2)" \
  $utilization $core_utilization $cell_area $macro_area $core_area $keepout_area]
