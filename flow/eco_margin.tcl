source [file dirname [info script]]/corners.tcl

load_routed_stage $build_dir/5_2_eco.odb
set_dont_use $dont_use_cells
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/extract.tcl
extract_corners 5_3_margin_before
report_stage_timing $reports/5_3_margin_before_timing.txt

# ROUTING SETTINGS
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.2

# NETS NEAR THEIR LIMITS
# Sign-off's extraction read run N's u_fft.u_mem0 A_DOUT[45] at 64.19 fF
# against the macro's 64 fF, where ours read 64.1 fF and no violation. An
# SRAM output over nine tenths of its limit gets a buffer at the pin, and
# the slew limit is tightened to nine tenths for the other nets.
set sram_load_limit [expr {0.9 * 0.064}]
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name [sta::Pin_net [sta::find_pin [$iterm getName]]]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "margin: no total capacitance for [$iterm getName]"
    }
    set load [expr {$high ne "" ? $high : $low}]
    if {$load > $sram_load_limit} {
      lappend sram_nets $net $iterm $load
    }
  }
}

set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

global_route -start_incremental
set added 0

# TEST CLOCK BALANCE
# In shift both clocks come from one tester source. At 1.1 the clk tree
# arrives about 1.6 ns after hclk's at the slow corner, and ahb_hresetn,
# which counts from hclk, released eight bridge registers on clk 0.72 ns too
# early for their removal check (sign-off of run W). Delay cells at the
# root of hclk's tree bring its mean register arrival to within 0.3 ns of
# clk's at the slow corner. Every hclk path gains the same delay, the AHB
# budgets count from hclk's mean arrival, and the paths between the clocks
# in func are bounded without clock latency.
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if {$settings eq "1.1"} {
  set clk_mean [mean_register_arrival clk]
  set hclk_mean [mean_register_arrival hclk]
  set root [[lindex [lmap iterm [[$block findNet hclk] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  lassign [$root getLocation] root_x root_y
  set delays 0
  while {$hclk_mean < $clk_mean - 0.3 && $delays < 12} {
    set pins [lmap iterm [[$block findNet hclk] getITerms] {expr {[$iterm isInputSignal] ? [sta::find_pin [$iterm getName]] : [continue]}}]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [sta::find_net hclk] -load_pins $pins \
      -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
      -buffer_name margin_hclk_delay_$delays -net_name margin_hclk_delay_net_$delays
    incr delays
    set hclk_mean [mean_register_arrival hclk]
  }
  puts [format "margin: %d delay cells at the hclk root, mean arrival at slow %.3f ns against clk's %.3f ns" $delays $hclk_mean $clk_mean]
}
foreach {net iterm load} $sram_nets {
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name margin_sram_$added -net_name margin_sram_net_$added
  puts [format "margin: %s at %.1f fF gets a buffer at the pin" [$iterm getName] [expr {1000.0 * $load}]]
  incr added
}
set_max_transition [expr {0.9 * 2.507}] [current_design]
set added [expr {$added + [buffer_long_nets margin $reports/5_3_margin_long_nets.rpt]}]

# REGISTERS UNDER THE SETUP MARGIN
# The last pass of the post-route repair adds no skew buffer, and the hold
# repair and rerouting below took 16 ps from u_fft.imag_part[0][45] in run
# Z. A register whose D has less than 0.08 ns therefore gets a buf_2 on its
# clock pin if its Q paths have 0.3 ns to give and its D hold 0.2 ns, since
# the buffer takes about 0.07 ns at the fast corner, where hold binds, and
# hold is repaired to 0.085 ns below. Useful skew leaves every register on a
# port path at the tree's arrival, because the port budgets count from the
# mean arrival, so such a register gets one only if it arrives at most 0.1 ns
# after the mean, and the buffer's 0.15 ns at most leave it inside the window
# that sign-off allows (run Z: u_det.iq_high[20], the last flip-flop of a
# chain).
#
# Sign-off holds the port registers to within 0.5 ns of the mean arrival,
# and two of run Z's were 0.503 ns early at the slow corner
# (u_pfb.real_by_high[0][10], 0.528 ns early by the arrivals here). A port
# register more than 0.42 ns before the mean gets a buf_2 on its clock pin
# too, with the same limits on its slack.
foreach clock {clk hclk} {
  set mean($clock) [mean_register_arrival $clock]
}
set ports [port_registers]
set skew_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  lassign [register_slacks $name] setup_d setup_q hold_d
  if {$setup_d eq "" || $setup_q < 0.3 || $hold_d < 0.2} {
    continue
  }
  set clock_pin [sta::find_pin $name/CLK]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set port [dict exists $ports $name]
  set short [expr {$setup_d < 0.08 && (!$port || $arrival <= $mean($clocks) + 0.1)}]
  set early [expr {$port && $arrival < $mean($clocks) - 0.42}]
  if {!$short && !$early} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [[$clock_iterm getNet] getName]] -load_pins [list $clock_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name skew_margin_$skew_added -net_name skew_net_margin_$skew_added
  puts [format "margin: %s with setup %.3f ns at %.3f ns (mean %.3f ns%s) gets a skew buffer" \
    $name $setup_d $arrival $mean($clocks) [expr {$port ? ", port path" : ""}]]
  incr skew_added
}
puts "margin: $skew_added registers get a skew buffer"
set added [expr {$added + $skew_added}]

# LAUNCH REGISTERS ON LONG WIRES
# A register that drives a long wire into a path under the setup margin
# loses most of its clock-to-output there, and sizing cannot help, since
# the scan flip-flop has no larger size (run Z: drain_point[19] drove 210 fF
# in 0.82 ns into u_det.iq_high[20]). Such a register gets a buf_8 beside
# it for its loads over 50 um away.
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05 -format short
set text [sta::redirect_string_end]
set launchers [dict create]
foreach line [split $text \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> start_name]} {
    set start [$block findInst [string map {[ \\[ ] \\]} $start_name]]
    if {$start ne "NULL" && [[$start getMaster] isSequential] && [$start findITerm Q] ne "NULL"} {
      dict set launchers $start_name $start
    }
  }
}
set launch_added 0
dict for {start_name start} $launchers {
  set output [$start findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name [sta::Pin_net [sta::find_pin [$output getName]]]]
  set net_text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $net_text -> low high]} {
    error "margin: no total capacitance for [$output getName]"
  }
  set load [expr {$high ne "" ? $high : $low}]
  if {$load < 0.1} {
    continue
  }
  lassign [$start getLocation] start_x start_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $start_x) + abs($y - $start_y) > 50 * $dbu} {
      lappend far [sta::find_pin [$iterm getName]]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] -load_pins $far \
    -location [list [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}]] \
    -buffer_name launch_margin_$launch_added -net_name launch_net_margin_$launch_added
  puts [format "margin: %s drives %.0f fF and gets a buffer for %d far loads" $start_name [expr {1000.0 * $load}] [llength $far]]
  incr launch_added
}
puts "margin: $launch_added launch registers get a buffer"
set added [expr {$added + $launch_added}]
repair_timing -setup -setup_margin 0.05 -skip_buffering
# At 1.1 hold keeps 35 ps more. Sign-off read run W's fast-corner hold at
# +0.043 ns against a margin of 0.05, and with a margin of 0.065 the
# extracted hold of the repaired paths came out 15 ps under the margin.
repair_hold [expr {$settings eq "1.1" ? 0.085 : 0.05}]

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $place_before $name]
      && [dict get $place_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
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
set stale [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $place_before $name]
      && [dict get $place_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    continue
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
puts "margin: $added buffers, [dict size $stale] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_margin_congestion.rpt

# DETAILED ROUTE
set drc_report $reports/5_3_margin_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
check_antennas -report_file $reports/5_3_margin_antennas.log
if {![file exists $drc_report]} {
  error "margin: no router report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations > 0} {
  error "margin: detailed route left $violations violations, see $drc_report"
}
check_placement -verbose
write_db $build_dir/5_3_margin.odb

# TIMING
extract_corners 5_3_margin
report_stage_timing $reports/5_3_margin_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_margin_electrical.rpt
