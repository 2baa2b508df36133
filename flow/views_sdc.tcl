source [file dirname [info script]]/setup.tcl

# The mode's constraints are written out as OpenSTA reads them, so that every
# port budget names its register and its number. The session reads the
# netlist and SPEF views rather than the database, so it shows that they
# link and annotate, and both corners are loaded, so that the register of
# each budget is the one nearest the mean clock arrival at both.
set mode $::env(VIEWS_MODE)
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_THREADS)]} {
  set thread_count $::env(VIEWS_THREADS)
}
set_thread_count $thread_count

read_physical_views
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach master $macro_masters {
    read_liberty -corner $corner [macro_view $master lib $corner]
  }
}
read_verilog $views_dir/$design.v
link_design $design

# As in the Liberty sessions, the SPEF is read on both sides of the SDC.
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${design}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $root_dir/constraints/$mode.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${design}_$corner.spef
}
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc

# READ-BACK
# The abstract and the timing views are read back by OpenROAD itself. They
# come after write_sdc, so that the block's own cell cannot change the SDC.
read_lef $views_dir/$design.lef
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/${design}_$corner.lib
}
