source [file dirname [info script]]/setup.tcl
read_db $::env(BAND_ODB)

# FFT BAND
# The band is the space between the two FFT memories, as wide as the memories.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory0 [[$block findInst u_fft.u_mem0.g_64x64.u_macro] getBBox]
set memory1 [[$block findInst u_fft.u_mem1.g_64x64.u_macro] getBBox]
set left [$memory0 xMin]
set right [$memory0 xMax]
set bottom [expr {min([$memory0 yMax], [$memory1 yMax])}]
set top [expr {max([$memory0 yMin], [$memory1 yMin])}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set band_area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
puts [format "fft band: %.1f x %.1f um, cells %.0f um2, density %.1f%%" \
  [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}] $cell_area [expr {100.0 * $cell_area / $band_area}]]
