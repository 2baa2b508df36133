# EXTRACTION
# The kit's rules and cut resistances, with the slow corner's capacitance 12%
# above nominal and the fast corner's 12% below, match sign-off's extraction.
# Each corner's SPEF is written as NAME_CORNER.spef and read for that corner.
# The typical SPEF is only written, for the clock report at the corner where
# sign-off judges clock-pin slew.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 X

# OpenRCX reorders every wire that it measures and drops the router's patches,
# which leaves shorts and spacing errors in the layout. Each wire is therefore
# copied aside first and put back once the SPEF is read. The cut resistances
# go back to the technology's values, and the extracted network is dropped
# from the database.
proc extract_corners {name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block 0]
      $copy append $wire
      lappend kept $net $copy [$net isWireOrdered]
    }
  }
  set nominal {}
  foreach {layer_name ohms} $::cut_resistance {
    set layer [$tech findLayer $layer_name]
    lappend nominal $layer [$layer getResistance]
    $layer setResistance $ohms
  }

  extract_parasitics -ext_model_file $::rcx_rules
  foreach {corner factor} $::corner_capacitance {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::build_dir/${name}_$corner.spef
    if {$corner ne "typ"} {
      read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
  }

  # OpenRCX keeps the last factor and applies the next one relative to it,
  # even across extractions, so the factor goes back to one.
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0

  foreach {layer ohms} $nominal {
    $layer setResistance $ohms
  }
  foreach {net copy ordered} $kept {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered $ordered
  }
  $block destroyParasitics [$block getNets]
}

