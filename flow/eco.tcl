source [file dirname [info script]]/corners.tcl

load_routed_stage $build_dir/5_route.odb
set_dont_use $dont_use_cells
tighten_repair_slew
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

source $flow_dir/extract.tcl

extract_corners 5_route
report_stage_timing $reports/5_2_eco_before_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_before_electrical.rpt

# ROUTING SETTINGS
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.2

# SNAPSHOT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# CLOCK PIN SLEW
# Skew buffers are placed before their wires exist, and one of them reached
# 170 ps at the typical corner (run 93c34c3, drain_point[6] and [12]),
# because a later skew buffer on the same leaf sat across FFT memory 1. Each
# pass therefore gives registers whose extracted clock slew passes 190 ps at
# the slow corner (about 130 ps at typical) a buf_4 beside them, one for
# each cluster of 40 um on a leaf.
proc buffer_clock_pins {tag limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  set added 0
  dict for {net_name iterms} $groups {
    set clusters {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set found -1
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i] cluster_x cluster_y
        if {abs($x - $cluster_x) + abs($y - $cluster_y) <= 40 * $dbu} {
          set found $i
          break
        }
      }
      if {$found < 0} {
        lappend clusters [list $x $y [list $iterm]]
      } else {
        lset clusters $found 2 [concat [lindex $clusters $found 2] [list $iterm]]
      }
    }
    foreach cluster $clusters {
      lassign $cluster x y members
      set pins [lmap iterm $members {sta::find_pin [$iterm getName]}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net $net_name] -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkpin_${tag}_$added -net_name clkpin_net_${tag}_$added
      incr added
    }
  }
  puts "clock pins: $added buffers for registers over [expr {round(1000 * $limit)}] ps of clock slew at the slow corner"
}

# PASSES
# A second pass sees the wires of the first pass's buffers, which the first
# repair_design sized without any wire load. A third catches the few that the
# second one adds (run M1 ended with one fanout buffer at 323 fF).
set setup_margin 0.05
set hold_margin 0.05
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 3}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {$pass > 1} {
    extract_corners 5_2_eco_pass$pass
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  set place_before [dict create]
  foreach inst [$block getInsts] {
    dict set place_before [$inst getName] [cell_place $inst]
  }
  set cells_before [llength [$block getInsts]]

  # REPAIR
  # Every net that repair leaves alone keeps its extracted parasitics, and
  # repair_timing estimates the nets that it changes from the incremental global
  # route. repair_design runs without a parasitics source of its own: with the
  # global routes taken from the wires it stopped with RSZ-0074, and after it
  # had buffered on Steiner trees, repair_timing stopped with GRT-0703. Its
  # buffers are therefore sized without wire load, and a routed fanout buffer
  # can still break the slew limit. Nets over the slew or capacitance limit
  # on their extracted wires therefore first get a strong buffer at their
  # driver (buffer_long_nets), and registers that still miss setup borrow
  # from the paths that they launch (useful_skew) before repair_timing.
  # The last pass adds no skew buffer, so that every clock leaf is extracted
  # and checked at least once.
  global_route -start_incremental
  buffer_clock_pins eco$pass 0.190
  buffer_long_nets eco$pass $reports/5_2_eco_long_nets_$pass.rpt
  repair_design -slew_margin 20 -cap_margin 20
  if {$pass < $passes} {
    useful_skew eco$pass [expr {$settings eq "1.1" ? $useful_skew_target(eco) : 0.05}] 0.05 6 {}
  }
  # repair_timing stopped with RSZ-0074 on a fanout net of drain_point[19]
  # whose incremental global route reached 7 of its 8 pins (run Z, pass 3).
  # Only buffering builds trees from the global routes, so such a pass
  # repairs setup by sizing alone, as the margin stage does.
  if {[catch {repair_timing -setup -setup_margin $setup_margin} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: pass $pass repairs setup by sizing alone after RSZ-0074"
    repair_timing -setup -setup_margin $setup_margin -skip_buffering
  }
  repair_hold $hold_margin
  report_stage_timing $reports/5_2_eco_repair_timing_$pass.txt

  # LEGALIZATION
  # Cells that repair left alone are locked, so that only new and resized cells
  # move and the rest of the routing stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $place_before $name]
        && [dict get $place_before $name] eq [cell_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # STALE WIRES
  # A net whose pins changed or moved loses its wire, and the detailed router
  # routes it again from the new guides.
  set stale {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set stale $name $net
    }
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set known [dict exists $place_before $name]
    if {$known && [dict get $place_before $name] eq [cell_place $inst]} {
      continue
    }
    if {$known} {
      incr changed
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set stale [$net getName] $net
      }
    }
  }
  dict for {name net} $stale {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed resized or moved, [dict size $stale] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

  # DETAILED ROUTE
  set drc_report $reports/5_2_eco_drc.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

  # Each antenna repair reruns the router's first passes, so at most three
  # rounds are taken, with a 20% ratio margin so that a net just under the
  # limit is not left for another round (run H took rounds of 8 and 1 nets,
  # nine minutes each).
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $drc_report -verbose 1
    incr round
  }
  check_antennas -report_file $reports/5_2_eco_antennas.log

  # The router leaves its report empty when it ends clean.
  if {![file exists $drc_report]} {
    error "eco: no router report $drc_report"
  }
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if {$violations > 0} {
    error "eco: detailed route left $violations violations, see $drc_report"
  }
  check_placement -verbose
  write_db $build_dir/5_2_eco.odb
  puts "eco: pass $pass of $passes routed"
}

write_db $build_dir/5_2_eco.odb

# TIMING
extract_corners 5_2_eco
report_stage_timing $reports/5_2_eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_electrical.rpt
