source [file dirname [info script]]/setup.tcl

# NETLIST
set_thread_count $thread_count
read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints $root_dir/constraints/func.sdc

# REVISION FIELD
# The pairs of the revision field are kept from here on, because
# repair_tie_fanout would replace each used tie cell with one named after its
# load and leave the pair split.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_ahb.g_revision*.u_bit.u_tie_*} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# ABC BUFFERS AND TIES
# The tie cells are spread before remove_buffers, because one tie may drive
# several buffers that feed several ports.
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
remove_buffers

# SCAN FLIP-FLOPS
source $flow_dir/scan_swap.tcl

# OUTLINE
# The outline was fixed at RTL freeze (RTL of commit af70030), where 53%
# starting utilization of cells and macros over the core less the keep-out
# gave a core of 307 rows by 3,626 sites. The die margins make the die
# 1760.64 x 1173.76 um, exactly 3:2. The utilization that the current netlist
# gives is printed beside it.
set core_height [expr {307 * $row_height}]
set core_width [expr {3626 * $site_width}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set usable_area [expr {$core_width * $core_height - pow($keepout_fraction * $core_height, 2)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $usable_area}]]

set core_x0 $die_margin_x
set core_y0 $die_margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_top}]
initialize_floorplan -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site CoreSite

# TRACKS
# Metal1 to Metal5 follow the cells' grid of 0.48 um across and 0.42 um up,
# which the platform's tracks miss. The grid counts from the core's corner.
set track_x_offset [expr {fmod($core_x0, 0.48)}]
set track_y_offset [expr {fmod($core_y0, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $track_x_offset -x_pitch 0.48 -y_offset $track_y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# KEEP-OUT
# The PLL owns the northwest corner up to the die edge, on every layer.
set keepout_side [expr {$keepout_fraction * $core_height}]
set keepout_x1 [expr {$core_x0 + $keepout_side}]
set keepout_y0 [expr {$core_y1 - $keepout_side}]
set keepout_box [list 0 $keepout_y0 $keepout_x1 $die_y1]
puts [format "keep-out: %.2f um square at the northwest corner" $keepout_side]

odb::dbBlockage_create $block [dbu 0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $die_y1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu 0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $die_y1]
  }
}

# MACROS
# Each macro is found by its hierarchy and master. Pins are on the macro's
# south edge in R0, so MX turns them north. No macro is turned by 90 degrees.
set macro_table {
  u_pfb.u_history RM_IHPSG13_1P_256x48_c2_bm_bist
  u_pfb.u_coef    RM_IHPSG13_1P_256x32_c2_bm_bist
  u_fft.u_mem0    RM_IHPSG13_1P_64x64_c2_bm_bist
  u_fft.u_mem1    RM_IHPSG13_1P_64x64_c2_bm_bist
  u_det.u_history RM_IHPSG13_1P_256x16_c2_bm_bist
  u_det.u_state   RM_IHPSG13_1P_64x64_c2_bm_bist
  u_hop.u_mac     RM_IHPSG13_1P_256x64_c2_bm_bist
  u_hop.u_timing  RM_IHPSG13_1P_256x32_c2_bm_bist
}
foreach {unit master_name} $macro_table {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master_name under $unit"
  }
  set macro($unit) [lindex $found 0]
  set master [$macro($unit) getMaster]
  set width($unit) [expr {double([$master getWidth]) / $dbu}]
  set height($unit) [expr {double([$master getHeight]) / $dbu}]
}

# Filter: history in the southwest corner facing north, coefficients on the
# west edge facing south, with the MAC lanes between them.
set x(u_pfb.u_history) 0.0
set y(u_pfb.u_history) 0.0
set orient(u_pfb.u_history) MX
set x(u_pfb.u_coef) 0.0
set y(u_pfb.u_coef) [expr {0.35 * $core_height}]
set orient(u_pfb.u_coef) R0

# Detector: state on the south edge at the east corner facing north, its
# history above the east end facing south, with the detector logic between.
set detector_band 120.0
set x(u_det.u_state) [expr {$core_width - $width(u_det.u_state)}]
set y(u_det.u_state) 0.0
set orient(u_det.u_state) MX
set x(u_det.u_history) [expr {$core_width - $width(u_det.u_history)}]
set y(u_det.u_history) [expr {$height(u_det.u_state) + $detector_band}]
set orient(u_det.u_history) R0

# FFT: both memories facing each other across the FFT logic. The filter's
# traffic to the band and the north passes between the coefficient macro and
# memory 1, so that corridor is four channels wide. Centred memories left it
# at 61 um, where routed nets of the MAC lanes detoured by up to 2 mm.
set fft_band 370.0
set fft_x [expr {$x(u_pfb.u_coef) + $width(u_pfb.u_coef) + 4 * $macro_channel}]
set x(u_fft.u_mem1) $fft_x
set y(u_fft.u_mem1) [expr {$core_height / 2 - $fft_band / 2 - $height(u_fft.u_mem1)}]
set orient(u_fft.u_mem1) MX
set x(u_fft.u_mem0) $fft_x
set y(u_fft.u_mem0) [expr {$core_height / 2 + $fft_band / 2}]
set orient(u_fft.u_mem0) R0

# Tracker: both tables on the north edge east of the keep-out, facing south.
set x(u_hop.u_mac) [expr {$keepout_side + $macro_channel}]
set y(u_hop.u_mac) [expr {$core_height - $height(u_hop.u_mac)}]
set orient(u_hop.u_mac) R0
set x(u_hop.u_timing) [expr {$x(u_hop.u_mac) + $width(u_hop.u_mac) + $macro_channel}]
set y(u_hop.u_timing) [expr {$core_height - $height(u_hop.u_timing)}]
set orient(u_hop.u_timing) R0

# Origins snap down to the site and row grid, so that a macro against the
# east or north edge stays inside the core.
foreach {unit master_name} $macro_table {
  set macro_x [expr {$core_x0 + floor($x($unit) / $site_width + 1e-6) * $site_width}]
  set macro_y [expr {$core_y0 + floor($y($unit) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$macro($unit) getName] -location [list $macro_x $macro_y] -orientation $orient($unit) -exact
  $macro($unit) setPlacementStatus FIRM
}

# CHANNELS
# Soft blockages keep the global placer out of the 40 um channels around
# each macro, where its pins and the supply straps need the tracks.
foreach {unit master_name} $macro_table {
  set box [$macro($unit) getBBox]
  set channel [dbu $macro_channel]
  set x0 [expr {max([$box xMin] - $channel, [dbu $core_x0])}]
  set y0 [expr {max([$box yMin] - $channel, [dbu $core_y0])}]
  set x1 [expr {min([$box xMax] + $channel, [dbu $core_x1])}]
  set y1 [expr {min([$box yMax] + $channel, [dbu $core_y1])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# ROWS
# Rows are cut under the macros, and shortened to start east of the keep-out,
# so that no rail or cell lands in either. A row that ends within a rail's
# width below the keep-out is shortened too, because its top rail would
# otherwise be cut by the keep-out and leave its cells unconnected.
# Rows within 2.5 um of a macro are cut too, because a flipped row that close
# above an SRAM leaves the P-well between the two N-wells under the 1.8 um of
# NW.b1 (seen 2.18 um above the coefficient macro).
cut_rows -halo_width_x 2.4 -halo_width_y 2.5
set keepout_row_x [expr {[dbu $core_x0] + int(ceil(($keepout_x1 - $core_x0) / $site_width - 1e-6)) * [dbu $site_width]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [dbu [expr {$keepout_y0 - 1.0}]] || [$box xMin] >= $keepout_row_x} {
    continue
  }
  set site [$row getSite]
  set site_step [$row getSpacing]
  set name [$row getName]
  lassign [$row getOrigin] row_x row_y
  set row_orient [$row getOrient]
  set row_x1 [$box xMax]
  odb::dbRow_destroy $row
  if {$row_x1 - $keepout_row_x >= $site_step} {
    set sites [expr {($row_x1 - $keepout_row_x) / $site_step}]
    odb::dbRow_create $block $name $site $keepout_row_x $row_y $row_orient HORIZONTAL $sites $site_step
  }
}

# PINS
# Regions are in die coordinates. Each interface sits on its own edge, in the
# gap that the macros leave, and no pin is placed along the keep-out.
set west_y0 [expr {$core_y0 + $y(u_pfb.u_coef) + $height(u_pfb.u_coef) + $macro_channel}]
set west_y1 [expr {$keepout_y0 - $macro_channel}]
set north_x0 [expr {$core_x0 + $x(u_hop.u_timing) + $width(u_hop.u_timing) + $macro_channel}]
set north_x1 [expr {$core_x1 - $macro_channel}]
set east_y0 [expr {$core_y0 + $y(u_det.u_history) + $height(u_det.u_history) + $macro_channel}]
set east_y1 [expr {$core_y1 - $macro_channel}]
set south_x0 [expr {$core_x0 + $width(u_pfb.u_history) + $macro_channel}]
set south_x1 [expr {$core_x0 + $x(u_det.u_state) - $macro_channel}]

set west_pins [get_ports {clk rst_n rx_data[*] rx_valid}]
set north_pins [get_ports {tbase_time[*]}]
set east_pins [get_ports {slot_*}]
set south_pins [get_ports {hclk ahb_* scan_*}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_y0-$west_y1
set_io_pin_constraint -pin_names $north_pins -region top:$north_x0-$north_x1
set_io_pin_constraint -pin_names $east_pins -region right:$east_y0-$east_y1
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_x0-$south_x1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:$keepout_y0-$die_y1 -exclude top:0-$keepout_x1

# ROUTING LAYERS
set_routing_layers -signal $signal_layers

write_db $build_dir/2_1_floorplan.odb
