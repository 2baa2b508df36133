source [file dirname [info script]]/corners.tcl

set step $::env(ECO_STEP)
if {$step ni {patch route finish}} {
  error "eco: ECO_STEP is patch, route or finish, not $step"
}
file mkdir $build_dir
set reports $build_dir/reports
file mkdir $reports

# Nets named in a file, one Tcl list element a line.
proc read_names {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend names [lindex $line 0]
    }
  }
  close $file
  return $names
}

# The decoder gives no patch offsets to Tcl, so they are read from the
# wire's raw opcodes, in the order in which the decoder meets them.
proc wire_patches {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $patches
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# PATCH
# Reader pins move between tie nets by reconnection alone. No cell is added,
# removed, moved or resized.
if {$step eq "patch"} {
  set_thread_count $thread_count
  read_db $::env(ECO_START)
  set block [ord::get_db_block]

  # Each line of the moves file names a reader pin, the tie net that feeds
  # it now and the tie net that must feed it.
  set moves_file [open $::env(ECO_MOVES)]
  set moves {}
  foreach line [split [read $moves_file] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4} {
      error "eco: moves line is not INSTANCE PIN FROM_NET TO_NET: $line"
    }
    lappend moves $line
  }
  close $moves_file

  set touched [dict create]
  foreach move $moves {
    lassign $move inst_name pin_name from_name to_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "eco: $inst_name has no input pin $pin_name"
    }
    set from [find_net $from_name]
    set to [find_net $to_name]
    if {[$iterm getNet] ne $from} {
      error "eco: $inst_name/$pin_name is on [[$iterm getNet] getName], not $from_name"
    }
    foreach net [list $from $to] {
      set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [[[$term getInst] getMaster] getName] : [continue]}}]
      if {[llength $drivers] != 1 || ![string match sg13g2_tie* [lindex $drivers 0]]} {
        error "eco: [$net getName] is not driven by exactly one tie cell ($drivers)"
      }
    }

    # dont_touch on the reader or its nets would refuse the connection, so
    # it is lifted for the move alone.
    set kept {}
    foreach object [list $inst $from $to] {
      if {[$object isDoNotTouch]} {
        lappend kept $object
        $object setDoNotTouch 0
      }
    }
    $iterm disconnect
    $iterm connect $to
    foreach object $kept {
      $object setDoNotTouch 1
    }
    dict set touched $from_name $from
    dict set touched $to_name $to
    puts "eco: $inst_name/$pin_name moved from $from_name to $to_name"
  }
  if {[dict size $touched] == 0} {
    error "eco: the moves file $::env(ECO_MOVES) moves nothing"
  }

  # SPARE CELLS
  # An edits file names each spare cell that is put to use with the nets of
  # its pins, single input pins that move from one net to another, and the
  # remaining loads that move from one net to another, in that order. A spare
  # input leaves its tie net, a spare output must be open, and a net that
  # does not exist yet is created.
  set added {}
  set used {}
  set edited_pins {}
  set edits {}
  if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    set edits_file [open $::env(ECO_EDITS)]
    foreach line [split [read $edits_file] \n] {
      if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
      }
      lappend edits $line
    }
    close $edits_file
    if {[llength $edits] == 0} {
      error "eco: the edits file $::env(ECO_EDITS) holds no edit"
    }
  }
  foreach edit [lsort -command {apply {{a b} {expr {([lindex $a 0] eq "loads") - ([lindex $b 0] eq "loads")}}}} $edits] {
    set pairs [lassign $edit kind]
    switch -- $kind {
      gate {
        set pairs [lassign $pairs inst_name]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
          error "eco: $inst_name is no spare cell"
        }
        if {$inst_name in $used} {
          error "eco: $inst_name is used twice"
        }
        lappend used $inst_name
        $inst setDoNotTouch 0
        foreach {pin_name net_name} $pairs {
          set iterm [$inst findITerm $pin_name]
          if {$iterm eq "NULL"} {
            error "eco: $inst_name has no pin $pin_name"
          }
          set net [$block findNet $net_name]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            lappend added $net_name
          }
          set old [$iterm getNet]
          if {[$iterm isOutputSignal]} {
            if {$old ne "NULL"} {
              error "eco: output $inst_name/$pin_name is on [$old getName], not open"
            }
          } else {
            if {$old eq "NULL" || ![string match spare_* [$old getName]]} {
              error "eco: input $inst_name/$pin_name is not on a spare tie net"
            }
            set kept [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $kept
            dict set touched [$old getName] $old
          }
          set kept [$net isDoNotTouch]
          $net setDoNotTouch 0
          $iterm connect $net
          $net setDoNotTouch $kept
          dict set touched $net_name $net
          lappend edited_pins $iterm
          puts "eco: $inst_name/$pin_name on $net_name"
        }
      }
      pin {
        lassign $pairs inst_name pin_name from_name to_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          error "eco: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        set from [find_net $from_name]
        set to [find_net $to_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] ne $from} {
          error "eco: $inst_name/$pin_name is no input on $from_name"
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $to
        $inst setDoNotTouch $kept
        lappend edited_pins $iterm
        dict set touched $from_name $from
        dict set touched $to_name $to
        puts "eco: $inst_name/$pin_name moved from $from_name to $to_name"
      }
      loads {
        lassign $pairs from_name to_name count
        set from [find_net $from_name]
        set to [$block findNet $to_name]
        if {$to eq "NULL"} {
          error "eco: $to_name is neither in the database nor made by a gate edit"
        }
        set loads {}
        foreach iterm [$from getITerms] {
          if {[$iterm isInputSignal] && $iterm ni $edited_pins} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != $count} {
          error "eco: $from_name has [llength $loads] loads, and the edit expects $count"
        }
        foreach iterm $loads {
          set inst [$iterm getInst]
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $iterm disconnect
          $iterm connect $to
          $inst setDoNotTouch $kept
          puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moved from $from_name to $to_name"
        }
        dict set touched $from_name $from
        dict set touched $to_name $to
      }
      default {
        error "eco: edit is gate, pin or loads, not: $edit"
      }
    }
  }
  foreach {name list} [list eco_added_nets.txt $added eco_used_spares.txt $used] {
    set file [open $build_dir/$name w]
    foreach item $list {
      puts $file [list $item]
    }
    close $file
  }

  # Every touched net loses its wire. A net left with its driver alone
  # stays unrouted, and the others are routed in the scratch session.
  set route_file [open $build_dir/eco_route_nets.txt w]
  set touched_file [open $build_dir/eco_touched_nets.txt w]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $touched_file [list $name]
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$loads > 0} {
      puts $route_file [list $name]
      puts "eco: $name has $loads loads and is routed again"
    } else {
      puts "eco: $name has no load and keeps no wire"
    }
  }
  close $route_file
  close $touched_file

  write_db $build_dir/eco_patched.odb
  write_def $build_dir/eco_patched.def
}

# ROUTE
# The detailed router also moves the wires of untouched neighbours and the
# clock trunks, whatever their wire type or dont_touch, so every other net
# is made special here with its wiring copied into special wires, which the
# router takes as fixed. The session reads the DEF, because the router
# crashed on a session read from the database.
if {$step eq "route"} {
  set_thread_count $thread_count
  read_physical_views
  read_def $build_dir/eco_patched.def
  set block [ord::get_db_block]
  set routed [read_names $build_dir/eco_route_nets.txt]
  foreach name $routed {
    find_net $name
  }

  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if {[$net getName] in $routed} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set patches [wire_patches $wire]
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set point {}
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
          $odb::dbWireDecoder_PATH {
            set layer [$decoder getLayer]
            set half [expr {[$layer getWidth] / 2}]
            set point {}
          } \
          $odb::dbWireDecoder_POINT - \
          $odb::dbWireDecoder_POINT_EXT {
            set layer [$decoder getLayer]
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
              lassign [$decoder getPoint_ext] x y extension
            } else {
              lassign [$decoder getPoint] x y
              set extension $half
            }
            if {$point ne {}} {
              lassign $point x0 y0 extension0
              if {$y0 == $y} {
                set left [expr {$x0 <= $x ? [list $x0 $extension0] : [list $x $extension]}]
                set right [expr {$x0 <= $x ? [list $x $extension] : [list $x0 $extension0]}]
                odb::dbSBox_create $swire $layer [expr {[lindex $left 0] - [lindex $left 1]}] [expr {$y - $half}] \
                  [expr {[lindex $right 0] + [lindex $right 1]}] [expr {$y + $half}] NONE
              } elseif {$x0 == $x} {
                set bottom [expr {$y0 <= $y ? [list $y0 $extension0] : [list $y $extension]}]
                set top [expr {$y0 <= $y ? [list $y $extension] : [list $y0 $extension0]}]
                odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {[lindex $bottom 0] - [lindex $bottom 1]}] \
                  [expr {$x + $half}] [expr {[lindex $top 0] + [lindex $top 1]}] NONE
              } else {
                error "eco: [$net getName] has a diagonal segment at $x0 $y0 to $x $y"
              }
              incr boxes
            }
            set point [list $x $y $extension]
          } \
          $odb::dbWireDecoder_TECH_VIA {
            lassign $point x y
            odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
            set layer [$decoder getLayer]
            set half [expr {[$layer getWidth] / 2}]
            set point [list $x $y $half]
            incr boxes
          } \
          $odb::dbWireDecoder_VIA {
            lassign $point x y
            odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
            set layer [$decoder getLayer]
            set half [expr {[$layer getWidth] / 2}]
            set point [list $x $y $half]
            incr boxes
          } \
          $odb::dbWireDecoder_RECT {
            lassign $point x y
            set patches [lassign $patches patch]
            lassign $patch dx1 dy1 dx2 dy2
            odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
            incr boxes
          } \
          $odb::dbWireDecoder_ITERM - \
          $odb::dbWireDecoder_BTERM {
          } \
          default {
            error "eco: [$net getName] has wire opcode $opcode, which the copy to special wires does not take"
          }
      }
      odb::dbWire_destroy $wire
    }
    if {![$net isSpecial]} {
      $net setSpecial
      incr held
    }
  }
  puts "eco: $held nets held as special nets with $boxes shapes, [llength $routed] nets to route"

  # The scratch copy with the held wiring is kept, so that its shapes can be
  # compared layer by layer with the patched DEF.
  if {[info exists ::env(ECO_HELD_DEF)] && $::env(ECO_HELD_DEF)} {
    write_def $build_dir/eco_held.def
  }

  # Only the touched nets are routed, on the layers that ECO_TOP_LAYER allows.
  set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "Metal3"}]
  set_routing_layers -signal [expr {$top_layer eq "Metal2" ? "Metal1" : "Metal2"}]-$top_layer
  global_route -guide_file $build_dir/eco_route.guide -verbose
  set drc_report $reports/eco_route_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "eco: the held routing left violations in $drc_report"
  }

  # The new wiring is written as the decoder's opcodes, which the finish
  # step replays into the patched database.
  set wires [open $build_dir/eco_wires.txt w]
  foreach name $routed {
    set wire [[find_net $name] getWire]
    if {$wire eq "NULL"} {
      error "eco: $name has no wire after routing"
    }
    puts $wires [list net $name]
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          puts $wires [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_JUNCTION {
          puts $wires [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_POINT {
          puts $wires [list point {*}[$decoder getPoint]]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          puts $wires [list point {*}[$decoder getPoint_ext]]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          puts $wires [list tech_via [[$decoder getTechVia] getName]]
        } \
        $odb::dbWireDecoder_VIA {
          puts $wires [list via [[$decoder getVia] getName]]
        } \
        $odb::dbWireDecoder_RECT {
          set patches [lassign $patches patch]
          puts $wires [list rect {*}$patch]
        } \
        $odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          puts $wires [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } \
        $odb::dbWireDecoder_BTERM {
          puts $wires [list bterm [[$decoder getBTerm] getName]]
        } \
        default {
          error "eco: $name has wire opcode $opcode, which the replay does not take"
        }
    }
    puts $wires [list end]
  }
  close $wires
}

# FINISH
# The new wiring goes into the patched database, which is read from the
# .odb here, so that everything the DEF does not carry is kept.
if {$step eq "finish"} {
  load_routed_stage $build_dir/eco_patched.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # SPLICE
  set wires [open $build_dir/eco_wires.txt]
  set spliced {}
  foreach line [split [read $wires] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set args [lassign $line kind]
    switch -- $kind {
      net {
        set net [find_net [lindex $args 0]]
        if {[$net getWire] ne "NULL"} {
          error "eco: [$net getName] already has a wire in the patched database"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        lappend spliced [$net getName]
      }
      path {
        set layer [$tech findLayer [lindex $args 0]]
        if {$layer eq "NULL"} {
          error "eco: no layer [lindex $args 0]"
        }
        $encoder newPath $layer [lindex $args 1]
      }
      junction {
        $encoder newPath [lindex $args 0] [lindex $args 1]
      }
      point {
        $encoder addPoint {*}$args
      }
      tech_via {
        set via [$tech findVia [lindex $args 0]]
        if {$via eq "NULL"} {
          error "eco: no technology via [lindex $args 0]"
        }
        $encoder addTechVia $via
      }
      via {
        set via [$block findVia [lindex $args 0]]
        if {$via eq "NULL"} {
          error "eco: the patched database has no via [lindex $args 0]"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        set inst [$block findInst [lindex $args 0]]
        $encoder addITerm [$inst findITerm [lindex $args 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      end {
        $encoder end
      }
      default {
        error "eco: unknown line in eco_wires.txt: $line"
      }
    }
  }
  close $wires
  set routed [read_names $build_dir/eco_route_nets.txt]
  if {[lsort $spliced] ne [lsort $routed]} {
    error "eco: spliced nets ($spliced) are not the routed nets ($routed)"
  }
  puts "eco: wiring of [llength $spliced] nets spliced into the patched database"

  # CHECKS
  # No cell moved, so the fill stays as it is and check_placement must pass.
  check_placement -verbose
  check_antennas -report_file $reports/eco_antennas.log
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets with loads have no wire: [lrange $unrouted 0 9]"
  }

  # FINAL VIEWS
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build_dir/6_final.v
  write_sdc $build_dir/6_final.sdc

  # EXTRACTION AND TIMING
  source $flow_dir/extract.tcl
  extract_corners 6_final
  report_stage_timing $reports/6_final_timing.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/6_final_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/6_final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
}
