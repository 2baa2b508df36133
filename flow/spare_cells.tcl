# SPARE CELL PLAN
# Each group holds the cells that a fix of a few gates and registers needs,
# with every input tied low (Meuse-MCR specification, Spare cells). The
# flip-flops are held in reset with their clock tied, so that the tree
# builder never sees them.
set spare_kinds {
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  nand2_0 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  aoi21_0 sg13g2_a21oi_1
  oai21_0 sg13g2_o21ai_1
  xor2_0  sg13g2_xor2_1
  mux2_0  sg13g2_mux2_1
  buf_0   sg13g2_buf_2
  flop_0  sg13g2_sdfrbpq_1
  flop_1  sg13g2_sdfrbpq_1
}
set spare_tie_fanout 8
set spare_radius 150.0
set spare_plan_radius 140.0          ;# leaves room for legalisation and repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# BLOCKED AREAS
# Groups stay out of the keep-out and out of the channel that every macro
# keeps around itself.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set channel [dbu $macro_channel]
    lappend blocked [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $channel}] \
      [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $channel}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set group_width 0
foreach {kind master_name} $spare_kinds {
  incr group_width [[$db findMaster $master_name] getWidth]
}
set input_count 0
foreach {kind master_name} $spare_kinds {
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr input_count
    }
  }
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_master [$db findMaster [lindex $tie_low 0]]
incr group_width [expr {$tie_count * [$tie_master getWidth]}]

# Free stretches of each row, as intervals where a group may start.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [expr {[$box xMax] - $group_width}]]]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span start end
      if {$x1 <= $start || $x0 - $group_width >= $end} {
        lappend cut $span
        continue
      }
      if {$x0 - $group_width > $start} {
        lappend cut [list $start [expr {$x0 - $group_width}]]
      }
      if {$x1 < $end} {
        lappend cut [list $x1 $end]
      }
    }
    set spans $cut
  }
  set step [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  foreach span $spans {
    lassign $span start end
    set start [expr {$row_x + int(ceil(double($start - $row_x) / $step)) * $step}]
    if {$start <= $end} {
      lappend row_spans [list $row_y [$box yMax] $start $end $row_x $step [$row getOrient]]
    }
  }
}

# Nearest legal start of a group whose centre is wanted at x, y.
proc spare_legal_place {x y} {
  set best {}
  set best_distance {}
  set half [expr {$::group_width / 2}]
  foreach span $::row_spans {
    lassign $span row_y row_top start end row_x step orient
    set left [expr {$x - $half}]
    if {$left < $start} {
      set left $start
    } elseif {$left > $end} {
      set left $end
    } else {
      set left [expr {$row_x + (($left - $row_x) / $step) * $step}]
    }
    set centre_y [expr {($row_y + $row_top) / 2}]
    set distance [expr {abs($left + $half - $x) + abs($centre_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $left $row_y $orient [expr {$left + $half}] $centre_y]
    }
  }
  return $best
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lappend registers [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
}

# GROUP PLACES
# Candidate places lie on a grid over the core, each moved to the nearest
# legal row. Groups are then chosen greedily, each at the candidate that
# covers the most registers still uncovered, until every register lies
# within the planning radius of one.
set core [$block getCoreArea]
set radius [dbu $spare_plan_radius]
set step [dbu 40.0]
set candidates {}
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    set place [spare_legal_place $x $y]
    if {$place ne "" && [lsearch -exact $candidates $place] < 0} {
      lappend candidates $place
    }
  }
}
set covers {}
foreach place $candidates {
  lassign $place left row_y orient centre_x centre_y
  set covered {}
  set index 0
  foreach register $registers {
    if {abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y) <= $radius} {
      lappend covered $index
    }
    incr index
  }
  lappend covers $covered
}

set uncovered [dict create]
for {set index 0} {$index < [llength $registers]} {incr index} {
  dict set uncovered $index 1
}
set gains [lmap covered $covers {llength $covered}]
set places {}
while {[dict size $uncovered] > 0} {
  set best -1
  set best_gain 0
  set candidate 0
  foreach gain $gains {
    if {$gain > $best_gain} {
      set fresh 0
      foreach index [lindex $covers $candidate] {
        if {[dict exists $uncovered $index]} {
          incr fresh
        }
      }
      lset gains $candidate $fresh
      if {$fresh > $best_gain} {
        set best $candidate
        set best_gain $fresh
      }
    }
    incr candidate
  }
  if {$best < 0} {
    error "spares: [dict size $uncovered] registers lie beyond [format %.0f $spare_plan_radius] um of every legal group place"
  }
  lappend places [lindex $candidates $best]
  foreach index [lindex $covers $best] {
    dict unset uncovered $index
  }
  lset gains $best 0
}

# GROUPS
set tie_output [$tie_master findMTerm [lindex $tie_low 1]]
set group 0
set spare_list [open $build_dir/spare_cells.txt w]
puts $spare_list [format "%-22s %-18s %10s %10s" instance master x_um y_um]
foreach place $places {
  lassign $place left row_y orient
  set prefix [format "spare_g%02d" $group]
  set x $left
  set ties {}
  for {set t 0} {$t < $tie_count} {incr t} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$t]
    set net [odb::dbNet_create $block ${prefix}_low_$t]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    lappend ties $tie
    set tie_net($t) $net
  }
  set cells {}
  foreach {kind master_name} $spare_kinds {
    lappend cells [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
  }
  set input 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net([expr {$input / $spare_tie_fanout}])
        incr input
      }
    }
  }
  foreach inst [concat $ties $cells] {
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    puts $spare_list [format "%-22s %-18s %10.2f %10.2f" [$inst getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
    incr x [$master getWidth]
  }
  for {set t 0} {$t < $tie_count} {incr t} {
    $tie_net($t) setDoNotTouch 1
  }
  incr group
}
close $spare_list

set spare_cells [expr {$group * ([llength $spare_kinds] / 2 + $tie_count)}]
puts [format "spares: %d groups of %d cells and %d ties within %.0f um of every register, %d cells" \
  $group [expr {[llength $spare_kinds] / 2}] $tie_count $spare_plan_radius $spare_cells]
