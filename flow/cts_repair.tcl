source [file dirname [info script]]/corners.tcl

# The SDC is read in a session of its own once the tree is built, so that the
# port budgets count from the registers' mean clock arrival. Sourcing it again
# in the tree's own session crashes OpenSTA in set_load, because the tree
# builder has already estimated parasitics.
load_routed_stage $build_dir/4_1_cts.odb
set_dont_use $dont_use_cells
tighten_repair_slew
estimate_parasitics -placement
set block [ord::get_db_block]

set reports $build_dir/reports
file mkdir $reports
report_stage_timing $reports/4_cts_before_repair.txt

# MACRO CLOCK BUFFERS
# At 1.1 a leaf is a buf_2, which drives the wire to an SRAM clock pin
# slowly: in run U one leaf carried 171 fF to FFT memory 0 with 746 ps of
# slew at the slow corner, and the memory's access time grew with it. Each
# SRAM clock pin therefore gets a tree buffer of its own at its leaf's driver.
if {$settings eq "1.1"} {
  set macro_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_iterm [$inst findITerm A_CLK]
    set net [$clock_iterm getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
    insert_buffer -buffer_cell $cts_tree_buffer -net [sta::find_net [$net getName]] \
      -load_pins [list [sta::find_pin [$clock_iterm getName]]] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name clkmacro_$macro_buffers -net_name clkmacro_net_$macro_buffers
    incr macro_buffers
  }
  detailed_placement
  estimate_parasitics -placement
  puts "macro clock: $macro_buffers SRAM clock pins get a $cts_tree_buffer of their own"
}

# MACRO CLOCK ARRIVAL
# The specification's clock plan has every SRAM clock pin arrive no later
# than the earliest register that captures its read data. Gated capture
# groups sit few buffers below their gate, so they arrive up to 0.6 ns
# before a register-tree leaf (run I, FFT memory 1 into drain_point). A
# macro that arrives late is moved up the register tree, one buffer at a
# time, to a net that still has room below the fanout limit. Its inputs come
# from registers and had over 5 ns to spare, and its hold only gains.
proc capture_arrival {inst} {
  set arrivals {}
  foreach pin [capture_clock_pins $inst] {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  return [expr {[llength $arrivals] > 0 ? [tcl::mathfunc::min {*}$arrivals] : ""}]
}

# A move is undone where the slow-corner slew on the new net's sinks would
# pass 200 ps, because the coefficient macro's pin on a net one level up left
# a register beside it at 259 ps at the typical corner (377 ps at slow), over
# the 150 ps limit, which sign-off judges at the typical corner. Clock slews
# at slow run about 1.45 times those at typical.
set move_slew_limit 0.200
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  set clock_iterm [$inst findITerm A_CLK]
  # A macro with a buffer of its own moves with its buffer.
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clkmacro_* [[$iterm getInst] getName]]} {
      set clock_iterm [[$iterm getInst] findITerm A]
    }
  }
  set target [capture_arrival $inst]
  set arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
  set start $arrival
  set moves 0
  while {$target ne "" && $arrival > $target} {
    set driver ""
    foreach iterm [[$clock_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      break
    }
    set previous [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $parent
    estimate_parasitics -placement
    set slew 0.0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
      }
    }
    if {$slew > $move_slew_limit} {
      $clock_iterm disconnect
      $clock_iterm connect $previous
      estimate_parasitics -placement
      puts [format "macro clock: %s stays, %s would reach %.0f ps of slew" $macro [$parent getName] [expr {1000.0 * $slew}]]
      break
    }
    set arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    incr moves
  }
  puts [format "macro clock: %s from %.3f to %.3f ns in %d moves, earliest capture %s ns" $macro $start $arrival $moves $target]
}

# CLOCK PIN SLEW
# A register that the tree builder hangs on an inner net, among the buffers
# of the next level, sees that net's slew (175 ps at the typical corner on
# rx_data_q[0] in run J). The registers of such a net get a buffer of their
# own, of the driver's master, at their centroid, where their slow-corner
# slew passes 200 ps or, on an inner net, where a register lies over 150 um
# from the driver: run J's u_pfb.product1_first, 341 um from its buf_16 on
# an inner net, read 166 ps at the typical corner once routed, over the
# 150 ps limit, though its estimate here was under 200 ps at slow.
set shield_distance 150.0
set dbu [$block getDbUnitsPerMicron]
set shielded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers {}
  set register_iterms {}
  set buffer_sinks 0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [get_pins [$iterm getName]]
      lappend register_iterms $iterm
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
    } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffer_sinks
    }
  }
  if {$driver eq "" || [llength $registers] == 0 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set distance 0.0
  set x 0
  set y 0
  foreach iterm $register_iterms {
    lassign [[$iterm getInst] getLocation] register_x register_y
    set distance [expr {max($distance, double(abs($register_x - $driver_x) + abs($register_y - $driver_y)) / $dbu)}]
    incr x $register_x
    incr y $register_y
  }
  if {$slew <= $move_slew_limit && !($buffer_sinks > 0 && $distance > $shield_distance)} {
    continue
  }
  set n [llength $register_iterms]
  insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets [$net getName]] -load_pins $registers \
    -location [list [expr {double($x) / $n / $dbu}] [expr {double($y) / $n / $dbu}]] \
    -buffer_name clkshield_$shielded -net_name clkshield_net_$shielded
  puts [format "clock slew: %d registers of %s at %.0f ps and up to %.0f um get their own buffer" \
    [llength $registers] [$net getName] [expr {1000.0 * $slew}] $distance]
  incr shielded
}
estimate_parasitics -placement
report_stage_timing $reports/4_cts_after_skew.txt

# USEFUL SKEW
# Registers that miss setup borrow from the paths that they launch, as far
# as their D pins' hold allows (useful_skew in corners.tcl). The target of
# 0.3 ns covers the loss from the tree to global route. At 1.1 the datapath
# is repaired first, and only registers that still miss setup after that
# repair are delayed, within the settings' limit on skew buffers.
if {$settings eq "1.1"} {
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 20
  detailed_placement
  estimate_parasitics -placement
  remove_rebuffers chains
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 20 -skip_buffering
  detailed_placement
  estimate_parasitics -placement
  report_stage_timing $reports/4_cts_after_datapath_repair.txt
  report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/4_cts_datapath_setup.rpt
  useful_skew cts $useful_skew_target(cts) 0.1 6 {estimate_parasitics -placement}
} else {
  useful_skew cts 0.3 0.1 6 {estimate_parasitics -placement}
}
detailed_placement
estimate_parasitics -placement
report_stage_timing $reports/4_cts_after_useful_skew.txt

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The hold
# margin covers the spread between these estimates and sign-off's
# extraction.
repair_timing -setup -setup_margin 0.05 -repair_tns 20
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -fields {input_pins} -digits 3 > $reports/4_cts_setup_with_rebuffers.rpt

# Removing every rebuffer cell here left -0.677 ns after the last round,
# and removing only the cells behind the first of each chain -0.484 ns.
remove_rebuffers chains
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 20 -skip_buffering
detailed_placement
estimate_parasitics -placement

repair_hold 0.05
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 20 -skip_buffering
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_cts.odb

# TIMING
report_stage_timing $reports/4_cts_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -scenes fast > $reports/4_cts_hold.rpt
report_macro_hold $reports/4_cts_macro_hold.txt
