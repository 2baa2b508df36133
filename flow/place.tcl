source [file dirname [info script]]/setup.tcl

load_stage $build_dir/3_1_global.odb
set_dont_use $dont_use_cells
tighten_repair_slew
estimate_parasitics -placement

# ELECTRICAL REPAIR
# repair_design leaves nets alone that case analysis holds, so the scan
# controls are freed while it runs, and the scan enable of every flip-flop
# gets its buffer tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# TIMING REPAIR
# Two rounds, because legalising the first round's buffers moves its paths.
# Repair then leaves chains of rebuffer cells on side paths, which slow the
# paths they were meant to isolate, so they are removed and the last round
# only sizes and clones.
repair_timing -setup -setup_margin 0.05
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
estimate_parasitics -placement

set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend rebuffers [$inst getName]
  }
}
puts "rebuffer cells removed: [llength $rebuffers]"
if {[llength $rebuffers] > 0} {
  remove_buffers {*}$rebuffers
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffering

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Repair buffers come after the grid's global_connect, so their supply pins
# are tied here.
connect_supplies

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# TIMING
# Clocks are still ideal, so slack carries the uncertainty and the derates
# but no tree.
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/3_place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

set summary [open $reports/3_place_timing.txt w]
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 1]
  set slack [get_property [lindex $paths 0] slack]
  puts $summary [format "setup_slack_%s_ns %.3f" $clock $slack]
}
puts $summary [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "cell_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $summary
puts [read [open $reports/3_place_timing.txt]]

# FAILING PATHS BY UNIT
# Each failing endpoint on clk is listed once with its worst path, and the
# pairs of start and end registers are summed up by their register names
# without bit indices.
set paths [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0]
set groups {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]|\$_[A-Z0-9_]+|/[A-Z_]+$} $start {} start
  regsub -all {\[[0-9]+\]|\$_[A-Z0-9_]+|/[A-Z_]+$} $end {} end
  set key [list $start $end]
  set slack [get_property $path slack]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] : 0}]
    dict set groups $key [list $slack [expr {$count + 1}]]
  } else {
    dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
}
set listing [open $reports/3_place_failing.txt w]
puts $listing [format "%-9s %-9s %-50s %s" slack_ns endpoints start end]
foreach entry [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $entry key slack count
  puts $listing [format "%-9.3f %-9d %-50s %s" $slack $count {*}$key]
}
close $listing
