source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set views_dir $build_dir/views
file mkdir $views_dir

set chip_layer TopMetal2            ;# the chip's own grid layer

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {x0 y0 x1 y1} {
  return "[microns $x0] [microns $y0] [microns $x1] [microns $y1]"
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# KEEP-OUT
# The floorplan's keep-out is the only hard placement blockage, with a routing
# obstruction of the same box on every routing layer.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
if {[llength $hard] != 1} {
  error "abstract: [llength $hard] hard placement blockages, the keep-out should be the only one"
}
set keepout [lindex $hard 0]
set kx0 [$keepout xMin]
set ky0 [$keepout yMin]
set kx1 [$keepout xMax]
set ky1 [$keepout yMax]

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
foreach layer $routing_layers {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] == $kx0 && [$box yMin] == $ky0 && [$box xMax] == $kx1 && [$box yMax] == $ky1} {
      set found 1
    }
  }
  if {!$found} {
    error "abstract: no routing obstruction on [$layer getName] matches the keep-out [box_text $kx0 $ky0 $kx1 $ky1]"
  }
}
puts "abstract: keep-out [box_text $kx0 $ky0 $kx1 $ky1] um"

# The abstract leaves the keep-out empty, so the layout must be empty there
# too. Signal wires are held out by the routing obstructions and are not
# searched here.
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders "supply shape of [$net getName]"
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq $chip_layer} {
        error "abstract: [$net getName] has a shape on $chip_layer, which belongs to the chip"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
if {[llength $intruders] > 0} {
  error "abstract: [llength $intruders] objects in the keep-out, first [lindex $intruders 0]"
}

# Written for the LEF check, in microns.
set outline_file [open $build_dir/abstract_outline.txt w]
puts $outline_file "die [box_text [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
puts $outline_file "keepout [box_text $kx0 $ky0 $kx1 $ky1]"
close $outline_file

# PINS
# OpenROAD's abstract gives the signal pins and the TopMetal1 straps as VDD
# and VSS. Its obstructions cover every layer up to the die edge, the keep-out
# and TopMetal2 included, so they are replaced below.
set openroad_lef $build_dir/abstract_openroad.lef
write_abstract_lef -bloat_occupied_layers $openroad_lef

# OBSTRUCTIONS
# Every routing layer below the chip's is blocked over the die less the
# keep-out. Each pin is cut out with one pitch of its layer around it, because
# an obstruction over a pin leaves the chip's router no access to it.
set outline [odb::subtractSet \
  [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  [odb::newSetFromRect $kx0 $ky0 $kx1 $ky1]]

set obstruction_text {}
set chip_level [[$tech findLayer $chip_layer] getRoutingLevel]
foreach layer $routing_layers {
  if {[$layer getRoutingLevel] >= $chip_level} {
    continue
  }
  set pitch [$layer getPitch]
  set region $outline
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set clearance [odb::newSetFromRect [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
            [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
          set region [odb::subtractSet $region $clearance]
        }
      }
    }
  }
  lappend obstruction_text "    LAYER [$layer getName] ;"
  foreach rect [odb::getRectangles $region] {
    lappend obstruction_text "      RECT  [box_text [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] ;"
  }
}

# The OVERLAP shapes give the rectilinear outline, so that a placer which
# reads them lets the PLL take the keep-out inside the block's rectangle.
lappend obstruction_text "    LAYER OVERLAP ;"
foreach rect [odb::getRectangles $outline] {
  lappend obstruction_text "      RECT  [box_text [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] ;"
}

# ABSTRACT
set source_file [open $openroad_lef]
set lines [split [read $source_file] \n]
close $source_file
set abstract {}
set in_obstruction 0
set ended 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {$in_obstruction} {
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    continue
  }
  if {$line eq "END $design"} {
    lappend abstract "  OBS" {*}$obstruction_text "  END"
    set ended 1
  }
  lappend abstract $line
}
if {!$ended} {
  error "abstract: no line 'END $design' in $openroad_lef"
}
set lef_file [open $views_dir/$design.lef w]
puts -nonewline $lef_file [join $abstract \n]
close $lef_file
puts "abstract: wrote $views_dir/$design.lef"
