source [file dirname [info script]]/setup.tcl

read_physical_views
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {[info exists ::env(SPARE_RADIUS_UM)] ? $::env(SPARE_RADIUS_UM) : 150.0}]

# GROUPS
# A group's place is the centre of its cells' bounding box.
set kinds [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  dict incr kinds [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $groups] == 0} {
  puts "SPARE FAIL: no spare group in $::env(SPARE_ODB)"
  exit 1
}
set centres {}
set widest 0
dict for {group box} $groups {
  lassign $box x0 y0 x1 y1
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set widest [expr {max($widest, $x1 - $x0, $y1 - $y0)}]
}

# COVERAGE
set worst 0
set worst_name {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}

puts [format "%-20s %7s" master cells]
set total 0
foreach master [lsort [dict keys $kinds]] {
  puts [format "%-20s %7d" $master [dict get $kinds $master]]
  incr total [dict get $kinds $master]
}
puts [format "spare groups %d, spare cells %d, widest group %.1f um" [dict size $groups] $total [expr {double($widest) / $dbu}]]
puts [format "registers %d, farthest from a group %.1f um (%s)" $registers [expr {double($worst) / $dbu}] $worst_name]
if {$registers == 0 || double($worst) / $dbu > $radius} {
  puts [format "SPARE FAIL: a register lies %.1f um from the nearest group, over %.1f um" [expr {double($worst) / $dbu}] $radius]
  exit 1
}
puts [format "SPARE PASS: every register within %.1f um of a group" $radius]
