# REVISION FIELD
# Each pair of the revision field is fixed beside the gate that reads its bit,
# with the tie-high cell on the left, so that moving the bit to the other cell
# is a short change on the lowest metal layers (Meuse-MCR specification,
# Revision field).
set block [ord::get_db_block]
set taken {}

proc revision_free {row_y left right} {
  foreach span $::taken {
    lassign $span y x0 x1
    if {$y == $row_y && $left < $x1 && $right > $x0} {
      return 0
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$left < [$box xMax] && $right > [$box xMin] && $row_y < [$box yMax] && $row_y >= [$box yMin]} {
      return 0
    }
  }
  return 1
}

for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst [format {u_ahb.g_revision\[%d\].u_bit.u_tie_high} $bit]]
  set low [$block findInst [format {u_ahb.g_revision\[%d\].u_bit.u_tie_low} $bit]]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision: the pair of bit $bit is missing"
  }
  set readers {}
  foreach output [list [$high findITerm [lindex $tie_high 1]] [$low findITerm [lindex $tie_low 1]]] {
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend readers $iterm
      }
    }
  }
  if {[llength $readers] != 1} {
    error "revision: bit $bit has [llength $readers] readers, expected 1"
  }
  set reader [[lindex $readers 0] getInst]
  lassign [$reader getLocation] reader_x reader_y

  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $reader_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set step [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set left [expr {$row_x + (($reader_x - $width - $row_x) / $step) * $step}]
  while {![revision_free $row_y $left [expr {$left + $width}]] || $left < [$box xMin]} {
    incr left [expr {-$width}]
    if {$left < [$box xMin]} {
      set left [expr {$row_x + (([$box xMax] - $width - $row_x) / $step) * $step}]
      if {![revision_free $row_y $left [expr {$left + $width}]]} {
        error "revision: no room in the row of bit $bit's reader"
      }
      break
    }
  }
  lappend taken [list $row_y $left [expr {$left + $width}]]
  set x $left
  foreach tie [list $high $low] {
    $tie setOrient [$row getOrient]
    $tie setLocation $x $row_y
    $tie setPlacementStatus FIRM
    incr x [[$tie getMaster] getWidth]
  }
  puts [format "revision: bit %d beside %s at %.2f %.2f um" $bit [$reader getName] \
    [expr {double($left) / [$block getDbUnitsPerMicron]}] [expr {double($row_y) / [$block getDbUnitsPerMicron]}]]
}
