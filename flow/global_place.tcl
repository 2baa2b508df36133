source [file dirname [info script]]/setup.tcl

load_stage $build_dir/2_2_grid.odb
set_dont_use $dont_use_cells

# PORT BUFFERS
# buffer_ports skips the inputs held by case analysis, and insert_buffer
# crashes on a port net, so the scan controls get their buffers by odb.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach port {scan_en scan_mode} {
  set port_net [$block findNet $port]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master input_$port]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
}

# Timing repair removed the buffers of scan_in[2] to scan_in[6] in run I,
# and sign-off wants a buffer at every switching port, so every port buffer
# is kept.
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# SPARES AND REVISION FIELD
# Both come after the chains are stitched, so that no spare flip-flop joins
# a chain.
source $flow_dir/revision_pairs.tcl
source $flow_dir/spare_cells.tcl
connect_supplies
estimate_parasitics -placement

write_db $build_dir/3_1_global.odb
