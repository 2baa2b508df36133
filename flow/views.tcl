source [file dirname [info script]]/corners.tcl

# Each Liberty view is written in a session with its corner alone, because
# with several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set_thread_count $thread_count
read_db $build_dir/6_final.odb
read_corner_views [list $corner]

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
  if {![string match "set_driving_cell *" $line]} {
    puts $view_file $line
  }
}
close $view_file
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_wire_rc [list $corner]
read_spef $build_dir/6_final_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
