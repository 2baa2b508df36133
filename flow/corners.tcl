source [file dirname [info script]]/setup.tcl

# Later stages time setup at the slow corner and hold at the fast one in one
# session. The tree is built by then, so the SDC takes its port budgets from
# the registers' mean clock arrival.
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::stdcell_lib($corner)
    foreach master $::macro_masters {
      read_liberty -corner $corner [macro_view $master lib $corner]
    }
  }
}

proc load_routed_stage {odb {corners {slow fast}}} {
  set_thread_count $::thread_count
  read_db $odb
  read_corner_views $corners
  set ::clock_tree_built 1
  read_constraints $::root_dir/constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_wire_rc $corners
}

# Worst setup and hold slack for each corner and clock, then the totals and
# the cell area, one figure a line.
proc report_stage_timing {file} {
  set summary [open $file w]
  foreach corner [sta::scenes] {
    foreach clock {clk hclk} {
      set line [list $corner $clock]
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner -sort_by_slack -group_path_count 1]
        lappend line ${check}_wns_ns [format %.3f [get_property [lindex $paths 0] slack]]
      }
      puts $summary [join $line " "]
    }
  }
  puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $summary [format "cell_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
  close $summary
  set summary [open $file]
  puts [read $summary]
  close $summary
}

# Worst hold path into each SRAM at each corner, and the cells that drive its
# input pins, which hold repair turns from flip-flops into delay cells.
proc report_macro_hold {file} {
  set report [open $file w]
  puts $report [format "%-34s %-5s %9s  %s" macro corner hold_ns endpoint]
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    foreach corner [sta::scenes] {
      set paths [find_timing_paths -path_delay min -to $inputs -scenes $corner -sort_by_slack -group_path_count 1]
      set path [lindex $paths 0]
      puts $report [format "%-34s %-5s %9.3f  %s" $name $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict incr drivers [[[$driver getInst] getMaster] getName]
        }
      }
    }
  }
  puts $report ""
  puts $report "drivers of the SRAM input pins"
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $drivers] {
    puts $report [format "%-24s %5d" $master $count]
  }
  close $report
}

# Setup repair strings rebuffer cells in series on side paths, up to 25 in
# one run I path, and these chains then slow the paths they were meant to
# isolate. The tree stage removes them before its last round, which only
# sizes, swaps and clones. With "chains", the first rebuffer of each chain
# stays.
proc remove_rebuffers {{scope all}} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    if {$scope eq "chains"} {
      set input_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      set driven_by_rebuffer 0
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set driven_by_rebuffer 1
        }
      }
      if {!$driven_by_rebuffer} {
        continue
      }
    }
    lappend names [$inst getName]
  }
  puts "rebuffer cells removed ($scope): [llength $names]"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Clock pins of the registers that capture a macro's read data, found by
# walking forward from its A_DOUT pins through combinational cells.
proc capture_clock_pins {inst} {
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  set clock_pins [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match sg13g2_*df* [$master getName]]} {
        dict set clock_pins [$load getName]/CLK 1
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $clock_pins]
}

# Port buffers are kept from setup repair by dont_touch (scan_in[2] to [6]
# lost theirs in run I), but hold repair stops with RSZ-3009 on a port whose
# only load is a dont_touch buffer. It is lifted around each hold repair,
# which inserts but never removes buffers.
proc repair_hold {margin} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  repair_timing -hold -hold_margin $margin
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "hold repair: dont_touch lifted from [llength $kept] cells and set again"
}

# USEFUL SKEW
# Most registers that miss setup at the slow corner launch paths with 2 to
# 5 ns to spare, and their D pins have 0.25 to 0.7 ns of hold at the fast
# corner (run J's extracted routed database: u_det.energy_scaled[27] -0.504
# ns at D, 4.66 ns at Q, 0.50 ns of hold at D). Such a register's clock is
# delayed by a buffer between its leaf net and its clock pin, one buffer a
# round, while its D pin misses the target, its Q pin keeps the target plus
# one step and its D pin keeps the hold floor plus one step. Registers on a
# port path keep the tree's arrival, since their port budgets count from the
# mean arrival. Registers that share a leaf net and are picked in one round
# share one buffer.

# Registers that a port reaches through combinational cells, or that reach
# a port. The clock ports and the scan enable and mode ports, which are held
# by case analysis in the functional mode, are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set marked [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk hclk scan_en scan_mode}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getName]]} {
      continue
    }
    dict set seen f[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match sg13g2_*lgcp* $master]} {
        continue
      }
      if {[string match sg13g2_*df* $master]} {
        dict set marked [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getName]]} {
      continue
    }
    dict set seen b[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match sg13g2_*df* $master]} {
        dict set marked [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $marked
}

# Setup slack at D and Q and hold slack at D, or empty where a pin is missing
# or unconstrained.
proc register_slacks {name} {
  set d [sta::find_pin $name/D]
  set q [sta::find_pin $name/Q]
  if {$d eq "NULL" || $q eq "NULL"} {
    return {}
  }
  set slacks [list [get_property $d slack_max] [get_property $q slack_max] [get_property $d slack_min]]
  foreach slack $slacks {
    if {![string is double -strict $slack]} {
      return {}
    }
  }
  return $slacks
}

# Registers whose D pins a register's Q reaches through combinational cells.
proc capture_registers {inst} {
  set pending [list [[$inst findITerm Q] getNet]]
  set seen [dict create]
  set found [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 5000} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$load getMaster] isBlock] || [string match sg13g2_*lgcp* $master]} {
        continue
      }
      if {[string match sg13g2_*df* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$load getName] $load
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# target: the setup slack wanted at D and kept at Q (ns, slow corner).
# hold_floor: the hold slack kept at D (ns, fast corner).
# estimate: the command that updates parasitics after a round.
proc useful_skew {tag target hold_floor rounds estimate} {
  set block [ord::get_db_block]
  set step_setup 0.15
  set step_hold 0.10
  set skip [port_registers]
  puts "useful skew: [dict size $skip] registers on port paths keep the tree's arrival"
  set delayed [dict create]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set wanted [dict create]
    set blocked {}
    foreach inst [$block getInsts] {
      if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $skip $name]} {
        continue
      }
      lassign [register_slacks $name] setup_d setup_q hold_d
      if {$setup_d eq "" || $setup_d >= $target} {
        continue
      }
      if {$setup_q < $target + $step_setup} {
        lappend blocked $inst
      } elseif {$hold_d >= $hold_floor + $step_hold} {
        dict set wanted $name $inst
      }
    }

    # A register held back by the paths that it launches needs their capture
    # registers delayed first (drain_point between FFT memory 1 and the
    # detector, with 57 ps for both stages in run M1).
    foreach inst $blocked {
      set limit [expr {[lindex [register_slacks [$inst getName]] 1] + $step_setup}]
      foreach capture [capture_registers $inst] {
        set name [$capture getName]
        if {[dict exists $skip $name] || [dict exists $wanted $name]} {
          continue
        }
        lassign [register_slacks $name] setup_d setup_q hold_d
        if {$setup_d ne "" && $setup_d < $limit && $setup_q >= $target + $step_setup
            && $hold_d >= $hold_floor + $step_hold} {
          dict set wanted $name $capture
        }
      }
    }

    set groups [dict create]
    set picked 0
    dict for {name inst} $wanted {
      set clock_iterm [$inst findITerm CLK]
      set clock_net [$clock_iterm getNet]
      if {$clock_net eq "NULL"} {
        continue
      }
      dict lappend groups [$clock_net getName] $clock_iterm
      dict incr delayed $name
      incr picked
    }
    if {$picked == 0} {
      break
    }
    dict for {net_name iterms} $groups {
      set driver ""
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set x 0
      set y 0
      set pins {}
      foreach iterm $iterms {
        set location [[$iterm getInst] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
        lappend pins [sta::find_pin [$iterm getName]]
      }
      set n [llength $iterms]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double($x) / $n / $dbu}] [expr {double($y) / $n / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net $net_name] -load_pins $pins -location $location \
        -buffer_name skew_${tag}_$added -net_name skew_net_${tag}_$added
      incr added
    }
    eval $estimate
    puts [format "useful skew: round %d delays %d registers with %d buffers, setup WNS %.3f ns" \
      $round $picked [dict size $groups] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  puts "useful skew: $added buffers, [dict size $delayed] registers delayed"
  return $added
}

# LONG NETS
# A net whose routed wire runs round a macro is longer than its Steiner
# tree, so repair_design, which buffers on the tree, leaves its slew or its
# driver's capacitance over the limit (run J after routing: 3.09 ns on
# u_fft.scale_real[9] behind an o21ai_1, and 105 fF on an FFT memory's
# A_DOUT[43]). Each such net gets a strong buffer at its driver's pin, so
# that the weak driver or the SRAM output sees only the buffer's input, and
# the buffer drives the routed wire. The violators are read from the
# electrical report of the parasitics loaded at the time.
proc buffer_long_nets {tag report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # The database keeps the netlist's escaped brackets in its names.
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "long nets: no instance $inst_name in the electrical report line '$line'"
    }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set added 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_master [[$driver getInst] getMaster]
    if {[string match skew_* [[$driver getInst] getName]] || [string match long_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      set location [[$driver getInst] getLocation]
      lassign $location x y
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name long_${tag}_$added -net_name long_net_${tag}_$added
    incr added
  }
  puts "long nets: $added nets over the slew or capacitance limit get a buffer at their driver"
  return $added
}
