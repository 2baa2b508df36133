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

# ANTENNA FIGURES
# Every signal pin gets the gate and diffusion areas on its net and the
# net's own wire and cut areas on each layer of the block's routing, with 0
# where there is none.
set top_signal_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set metal_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level} {
    lappend metal_layers [$layer getName]
  } elseif {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below ne "NULL" && $above ne "NULL" && [$below getType] eq "ROUTING" && [$above getRoutingLevel] <= $top_signal_level} {
      lappend cut_layers [$layer getName]
    }
  }
}

# The Tcl binding cannot return a pin's gate or diffusion areas, which come
# back through a vector argument, so they are read from the LEF text. A pin
# that lists several counts its largest, as OpenROAD's antenna checker does.
proc read_pin_antenna {path} {
  set lef_file [open $path]
  set lines [split [read $lef_file] \n]
  close $lef_file
  set figures [dict create]
  set macro ""
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
      if {![string is double -strict $value]} {
        error "abstract: $path gives $macro/$pin an ANTENNA${kind}AREA of $value"
      }
      set kind [string tolower $kind]
      if {![dict exists $figures $macro $pin $kind] || $value > [dict get $figures $macro $pin $kind]} {
        dict set figures $macro $pin $kind $value
      }
    }
  }
  return $figures
}

proc pin_figure {figures cell pin kind} {
  if {[dict exists $figures $cell $pin $kind]} {
    return [dict get $figures $cell $pin $kind]
  }
  return none
}

# The flow reads the platform's copy of the cell LEF, so its figures must
# agree with the kit's for every cell that a port net reaches.
set kit_stdcell_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_figures [read_pin_antenna $kit_stdcell_lef]
set platform_figures [read_pin_antenna $stdcell_lef]
foreach master $macro_masters {
  set cell_figures [dict merge $cell_figures [read_pin_antenna [macro_view $master lef]]]
}

# Segments and vias come from the path iterator, which gives each segment
# its width and end extensions. The Tcl binding names none of the decoder's
# opcodes, so they are listed here in the order of dbWireDecoder::OpCode.
set wire_opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set decoder [odb::dbWireDecoder]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set area_unit [expr {double($dbu) * $dbu}]
set pin_figures [dict create]
set sram_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "abstract: port $name has no net"
  }

  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$master getType] eq "CORE_ANTENNACELL" || [$mterm getIoType] eq "OUTPUT"} {
      set expected diff
    } elseif {[$mterm getIoType] eq "INPUT"} {
      set expected gate
    } else {
      error "abstract: port net [$net getName] reaches $cell/$pin of direction [$mterm getIoType]"
    }
    if {[pin_figure $cell_figures $cell $pin $expected] eq "none"} {
      error "abstract: $cell/$pin on port net [$net getName] has no ANTENNA[string toupper $expected]AREA in the kit's LEF"
    }
    foreach kind {gate diff} {
      set value [pin_figure $cell_figures $cell $pin $kind]
      if {[dict exists $platform_figures $cell] && [pin_figure $platform_figures $cell $pin $kind] != $value} {
        error "abstract: $cell/$pin has $kind area $value in the kit's LEF and [pin_figure $platform_figures $cell $pin $kind] in $stdcell_lef"
      }
      if {$value ne "none"} {
        set $kind [expr {[set $kind] + $value}]
      }
    }
    if {[$master isBlock]} {
      incr sram_pins
    }
  }

  set metal [dict create]
  foreach layer $metal_layers {
    dict set metal $layer 0
  }
  set cut [dict create]
  foreach layer $cut_layers {
    dict set cut $layer 0
  }

  # A port that the logic does not use keeps a net with neither cells nor wire.
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] > 0} {
      error "abstract: port net [$net getName] has no routed wire"
    }
  } else {
    set path_count 0
    set patch_layers {}
    $decoder begin $wire
    while {[set opcode [lindex $wire_opcodes [$decoder next]]] ne "END_DECODE"} {
      if {$opcode in {"" SHORT VWIRE}} {
        error "abstract: port net [$net getName] has a wire record '$opcode', which is not measured"
      }
      if {$opcode in {PATH JUNCTION}} {
        incr path_count
      } elseif {$opcode eq "RECT"} {
        lappend patch_layers [[$decoder getLayer] getName]
      }
    }

    # The path iterator passes over the router's patches (RECT records), and
    # getRect has neither a Tcl nor a Python binding. Each patch's offsets are
    # therefore read from the wire's raw records, where RECT (opcode 14) is
    # followed by three operands (opcode 11), and must match the decoder's
    # patches one for one.
    set patch_areas {}
    set records [$wire length]
    for {set index 0} {$index < $records} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) != 14} {
        continue
      }
      set offsets [list [$wire getData $index]]
      for {set operand [expr {$index + 1}]} {$operand <= $index + 3} {incr operand} {
        if {$operand >= $records || ([$wire getOpcode $operand] & 0x1f) != 11} {
          error "abstract: port net [$net getName] has a RECT record without its three operands"
        }
        lappend offsets [$wire getData $operand]
      }
      lassign $offsets x0 y0 x1 y1
      lappend patch_areas [expr {abs($x1 - $x0) * abs($y1 - $y0)}]
    }
    if {[llength $patch_areas] != [llength $patch_layers]} {
      error "abstract: port net [$net getName] has [llength $patch_layers] patches to the decoder and [llength $patch_areas] in its records"
    }
    foreach layer $patch_layers area $patch_areas {
      if {![dict exists $metal $layer]} {
        error "abstract: port net [$net getName] has a patch on $layer"
      }
      dict incr metal $layer $area
    }

    $paths begin $wire
    while {[$paths getNextPath $path]} {
      incr path_count -1
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
          if {![dict exists $metal $layer]} {
            error "abstract: port net [$net getName] has a wire on $layer"
          }
          dict incr metal $layer [expr {([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin])}]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] ne "CUT"} {
            continue
          }
          set layer [[$box getTechLayer] getName]
          if {![dict exists $cut $layer]} {
            error "abstract: port net [$net getName] has a via cut on $layer"
          }
          dict incr cut $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
      }
    }
    if {$path_count != 0} {
      error "abstract: the path iterator and the decoder disagree on the paths of port net [$net getName]"
    }
  }

  set figures {}
  dict for {layer area} $metal {
    lappend figures ANTENNAPARTIALMETALAREA $layer [expr {$area / $area_unit}]
  }
  dict for {layer area} $cut {
    lappend figures ANTENNAPARTIALCUTAREA $layer [expr {$area / $area_unit}]
  }
  lappend figures ANTENNADIFFAREA {} $diff ANTENNAGATEAREA {} $gate
  dict set pin_figures $name $figures
}

# Written for the LEF check, unrounded.
set antenna_file [open $build_dir/abstract_antenna.txt w]
dict for {name figures} $pin_figures {
  foreach {kind layer value} $figures {
    puts $antenna_file [concat $name $kind $layer $value]
  }
}
close $antenna_file
puts "abstract: antenna figures for [dict size $pin_figures] signal pins, whose nets reach $sram_pins SRAM pins"

# ABSTRACT
set source_file [open $openroad_lef]
set lines [split [read $source_file] \n]
close $source_file
set abstract {}
set in_obstruction 0
set ended 0
set pin ""
set annotated {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    lappend abstract $line
    continue
  }
  if {[regexp {^\s*PORT\s*$} $line] && [dict exists $pin_figures $pin] && $pin ni $annotated} {
    foreach {kind layer value} [dict get $pin_figures $pin] {
      set layer_text [expr {$layer eq "" ? "" : " LAYER $layer"}]
      lappend abstract [format "    %s %.4f%s ;" $kind $value $layer_text]
    }
    lappend annotated $pin
  }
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
if {[llength $annotated] != [dict size $pin_figures]} {
  error "abstract: [llength $annotated] of [dict size $pin_figures] signal pins of $openroad_lef took antenna figures"
}
set lef_file [open $views_dir/$design.lef w]
puts -nonewline $lef_file [join $abstract \n]
close $lef_file
puts "abstract: wrote $views_dir/$design.lef"
