source [file dirname [info script]]/corners.tcl

# Each Liberty view is written in a session with its corner alone, because
# with several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
if {[info exists ::env(VIEWS_THREADS)]} {
  set thread_count $::env(VIEWS_THREADS)
}
set_thread_count $thread_count
read_db $build_dir/6_final.odb
read_corner_views [list $corner]

# NETLIST
# Fill is left out of the netlist view, but the antenna diodes stay in,
# because the SPEF views name them.
if {$corner eq "slow"} {
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $views_dir/$design.v
}

# CONSTRAINTS FOR THE VIEWS
# write_timing_model counts an input's driving cell into every arc, and the
# chip's own drivers differ, so the views are written from a copy of the SDC
# without set_driving_cell.
set source_file [open $root_dir/constraints/func.sdc]
set text [read $source_file]
close $source_file
set view_sdc $build_dir/views_$corner.sdc
set view_file [open $view_sdc w]
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {[string match "*set_driving_cell*" $line] && ![string match "#*" [string trim $line]]} {
    error "views: set_driving_cell in an unexpected form: $line"
  }
  puts $view_file $line
}
close $view_file

# The SPEF is read before the SDC, so that the port budgets count from the
# extracted clock arrivals, and again after it, because a load set after the
# SPEF is timed wrongly until the SPEF is read again.
set spef $build_dir/6_final_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# PORT ARCS
# The block's own timing of the worst bit of each bus, in the terms of the
# model's arcs: an input's setup or hold against the clock port, and an
# output's delay from the clock port's edge. The model is written without
# derates, so each figure is taken with the SDC's derates and without them.
set port_arcs {
  setup  {rx_data[*]}
  hold   {rx_data[*]}
  setup  {ahb_haddr[*]}
  hold   {ahb_haddr[*]}
  output_max {slot_data[*]}
  output_min {slot_data[*]}
  output_max {ahb_hrdata[*]}
  output_min {ahb_hrdata[*]}
}

proc port_arc {kind pattern} {
  set delay [expr {$kind in {setup output_max} ? "max" : "min"}]
  if {$kind in {setup hold}} {
    set ends [find_timing_paths -from [get_ports $pattern] -path_delay $delay -sort_by_slack -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $pattern] -path_delay $delay -sort_by_slack -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    error "views: no $delay path at $pattern"
  }
  set end [lindex $ends 0]
  set start [[$end path] start_path]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set input_arrival [sta::time_sta_ui [$start arrival]]
  set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
  set margin [sta::time_sta_ui [$end margin]]
  switch $kind {
    setup {
      set port [get_full_name [$start pin]]
      set value [expr {$arrival - $input_arrival - $clock_delay + $margin}]
    }
    hold {
      set port [get_full_name [$start pin]]
      set value [expr {$clock_delay + $margin - ($arrival - $input_arrival)}]
    }
    default {
      # Both clocks rise at time 0, so the arrival is the delay from the edge.
      set port [get_full_name [$end pin]]
      set value $arrival
    }
  }
  set clock [sta::get_name [$end target_clk]]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [get_ports $port] 0] max]]
  return [list $port $clock $value $load]
}

set figures {}
foreach {kind pattern} $port_arcs {
  lappend figures [list $kind {*}[port_arc $kind $pattern]]
}
unset_timing_derate
set arcs_file [open $build_dir/views_arcs_$corner.txt w]
puts $arcs_file [format "%-10s %-16s %-6s %10s %10s %8s" kind port clock ocv_ns flat_ns load_pf]
foreach figure $figures {
  lassign $figure kind port clock derated load
  set flat [lindex [port_arc $kind $port] 2]
  puts $arcs_file [format "%-10s %-16s %-6s %10.4f %10.4f %8.4f" $kind $port $clock $derated $flat $load]
}
close $arcs_file
