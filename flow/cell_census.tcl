source [file dirname [info script]]/setup.tcl

read_physical_views
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CELLS BY KIND
# Fill and tap cells are left out. A buffer or inverter on a clock net is a
# tree buffer, and a skew buffer is known by its name. Spare cells and the
# revision field's tie cells are known by their instance names and are
# classed first, because their masters would fall under the other kinds.
set counts [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_name [$inst getName]
  if {[string match spare_* $inst_name]} {
    set kind spare/$name
  } elseif {[regexp {^u_ahb\.g_revision\\?\[[0-9]+\\?\]\.u_bit\.u_tie_(high|low)$} $inst_name]} {
    set kind revision_tie
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    if {[string match *antenna* $name]} {
      set kind antenna_diode
    } else {
      continue
    }
  } elseif {[string match *antenna* $name]} {
    set kind antenna_diode
  } elseif {[string match skew_* $inst_name]} {
    set kind skew_buffer/$name
  } elseif {[string match sg13g2_dlygate* $name] || [string match hold* $inst_name]} {
    set kind hold_cell/$name
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } elseif {[string match sg13g2_*lgcp* $name]} {
    set kind clock_gate
  } elseif {[string match sg13g2_*df* $name]} {
    set kind flip_flop
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set kind clock_buffer/$name
    } elseif {[string match sg13g2_buf_* $name]} {
      set kind repair_buffer/$name
    } else {
      set kind logic
    }
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "%-36s %7s %12s" kind cells area_um2]
foreach kind [lsort [dict keys $counts]] {
  puts [format "%-36s %7d %12.0f" $kind [dict get $counts $kind] [dict get $area $kind]]
}
