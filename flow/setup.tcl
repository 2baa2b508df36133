# DESIGN
set design meuse_mcr
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
if {[info exists ::env(FLOW_DIR)]} {
  set build_dir [file normalize $::env(FLOW_DIR)]
} elseif {![info exists build_dir]} {
  set build_dir $root_dir/build/flow
}

# KIT
set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set stdcell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set stdcell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# MACROS
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_corner(slow) slow_1p08V_125C
set macro_corner(typ) typ_1p20V_25C
set macro_corner(fast) fast_1p32V_m55C

# The platform's copy of the 256x48 Liberty gives A_DOUT a max_capacitance of
# 6.4e-14 pF, which stops repair_design, so every macro view comes from the kit.
proc macro_view {master kind {corner ""}} {
  if {$kind eq "lef"} {
    set path $::sram_dir/lef/$master.lef
  } else {
    set path $::sram_dir/lib/${master}_$::macro_corner($corner).lib
  }
  if {![file exists $path]} {
    error "no $kind view of $master"
  }
  return $path
}

# CELLS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# FLOW SETTINGS
# The settings of release 1.0.1 or of release 1.1 (Meuse-MCR specification,
# Flow settings), from FLOW_SETTINGS, which make sets from SETTINGS.
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "1.1"}]
if {$settings ni {1.0.1 1.1}} {
  error "settings: FLOW_SETTINGS is 1.0.1 or 1.1, not $settings"
}

# SYNTHESIS
set clk_period_ps 7102

# ABC's delay target at 1.1 is the period less the setup uncertainty, the
# clock-to-output and setup times of the scan flip-flop at the slow corner,
# and an allowance for the wires that ABC does not see (Meuse-MCR
# specification, Flow settings). Release 1.0.1's script reads no target.
set setup_uncertainty_ps 210
set flop_clock_to_output_ps 373
set flop_setup_ps 332
set wire_allowance_ps 600
set synth_delay_target_ps [expr {$clk_period_ps - $setup_uncertainty_ps - $flop_clock_to_output_ps - $flop_setup_ps - $wire_allowance_ps}]
set synth_adder [expr {$settings eq "1.1" ? "sklansky" : "brent-kung"}]
if {[info exists ::env(SYNTH_ADDER)]} {
  set synth_adder $::env(SYNTH_ADDER)
}
if {[info exists ::env(SYNTH_WIRE_ALLOWANCE_PS)]} {
  set wire_allowance_ps $::env(SYNTH_WIRE_ALLOWANCE_PS)
  set synth_delay_target_ps [expr {$clk_period_ps - $setup_uncertainty_ps - $flop_clock_to_output_ps - $flop_setup_ps - $wire_allowance_ps}]
}

# CLOCK TREE AT 1.1 (Meuse-MCR specification, Flow settings)
set cts_leaf_buffer sg13g2_buf_2
set cts_tree_buffer sg13g2_buf_8
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_diameter 60
set cts_buffer_distance 200

# USEFUL SKEW AT 1.1 (Meuse-MCR specification, Flow settings)
# Only registers that still miss setup after each stage's datapath repair
# are delayed. Release 1.0.1 delays registers at 0.3, 0.1 and 0.05 ns of
# setup slack before repair.
array set useful_skew_target {cts 0.05 grt 0.1 eco 0.05}
# The datapath repair after the tree keeps the 0.3 ns that release 1.0.1's
# skew target kept for the loss from the tree to global route.
set cts_setup_margin 0.3

# FLOORPLAN
set target_utilization 0.53
set aspect_ratio 1.5                ;# die width over die height
set keepout_fraction 0.25           ;# side of the northwest square over the core height
set macro_channel 40.0
set die_margin_x 10.08             ;# 21 sites
set die_margin_bottom 7.56         ;# 2 rows, since the core starts on the row grid
set die_margin_top 5.74            ;# makes the die exactly 3:2
set site_width 0.48
set row_height 3.78

# ROUTING
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# PLACEMENT
set place_density 0.62
set thread_count 8
# A study run beside others may pin fewer; every recorded build uses 8.
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# OPENROAD SESSION
proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::stdcell_lef
  foreach master $::macro_masters {
    read_lef [macro_view $master lef]
  }
}

proc read_timing_views {} {
  read_liberty $::stdcell_lib(slow)
  foreach master $::macro_masters {
    read_liberty [macro_view $master lib slow]
  }
}

# Every stage reads the SDC this way, so that a name which matches nothing stops the flow.
proc read_constraints {sdc} {
  utl::teeFileBegin $::build_dir/read_sdc.log
  read_sdc $sdc
  utl::teeFileEnd
  set log [open $::build_dir/read_sdc.log]
  set text [read $log]
  close $log
  if {[regexp -line {^\[(WARNING|ERROR) STA.*$} $text line]} {
    error "constraints: $line"
  }
}

proc load_stage {odb} {
  set_thread_count $::thread_count
  read_db $odb
  read_timing_views
  read_constraints $::root_dir/constraints/func.sdc
  read_wire_rc
}

# WIRE PARASITICS
# The platform's values are scaled by corner as sign-off scales its
# extraction (max RC at slow, min RC at fast), and vias take sign-off's cut
# resistances, which are ten times the platform's. A session with one corner
# times the slow one.
# The layer values, which only global-route estimates use, are fitted to the
# extraction. On run I's netlist the global route read -1.692 ns (TNS -209)
# where the extracted routed wires read -0.910 ns (TNS -37.7); with layer R
# and C at 0.8 it read -1.085 ns (TNS -53.6), and with C at 0.7 it read
# -0.802 ns, so 0.8 keeps a little pessimism.
array set rc_scale {slow 1.11 typ 1.0 fast 0.89}
array set layer_fit {resistance 0.8 capacitance 0.8}
# At 1.1 the layer values are the platform's, without the 0.8 fit: on the
# first 1.1 build, global routing read -0.252 ns where the extracted routed
# wires read -2.820 ns, and a net that ran round an SRAM read 104 fF at
# global route and 223 fF extracted (Meuse-MCR specification, Flow settings).
if {$settings eq "1.1"} {
  array set layer_fit {resistance 1.0 capacitance 1.0}
}

# At 1.1 repair holds every net to a tighter transition than the Liberty's
# 2.507 ns, so that a weak driver on a long net gets a buffer or a larger
# size before setup repair sees the path (Meuse-MCR specification, Flow
# settings).
set repair_max_transition [expr {$settings eq "1.1" ? 0.75 : ""}]
proc tighten_repair_slew {} {
  if {$::repair_max_transition ne ""} {
    set_max_transition $::repair_max_transition [current_design]
    puts "repair: transition limit $::repair_max_transition ns"
  }
}

set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc read_wire_rc {{corners {}}} {
  set rc_file [open $::platform_dir/setRC.tcl]
  set lines [split [read $rc_file] \n]
  close $rc_file
  set rc_found 0
  foreach corner [expr {[llength $corners] > 0 ? $corners : "slow"}] {
    set corner_option [expr {[llength $corners] > 0 ? [list -corner $corner] : {}}]
    set scale $::rc_scale($corner)
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance [expr {$resistance * $scale * $::layer_fit(resistance)}] \
          -capacitance [expr {$capacitance * $scale * $::layer_fit(capacitance)}] {*}$corner_option
        incr rc_found
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc $kind -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}] {*}$corner_option
        incr rc_found
      }
    }
    foreach {via ohms} $::via_resistance {
      set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}] {*}$corner_option
    }
  }
  if {$rc_found == 0} {
    error "wire parasitics: no layer values read from $::platform_dir/setRC.tcl"
  }
}

# global_connect passes over dont_touch cells, which left the 488 port
# buffers of run J with no supply, so the flag is lifted while it runs.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
