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
