# Holds a placed database and the flow settings to the floorplan and scan
# targets. Any miss stops the script with an error.
source [file dirname [info script]]/setup.tcl

set floorplan_odb $::env(FLOORPLAN_ODB)
set placed_odb $::env(PLACED_ODB)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "TARGET FAIL $message"
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# STARTING UTILIZATION
# The outline is sized on the floorplan's cells, before repair and buffering,
# which a session of its own reads.
set measured [exec env UTILIZATION_ODB=$floorplan_odb openroad -no_init -exit $flow_dir/utilization.tcl 2>@1]
if {![regexp {utilization: ([0-9.]+)%} $measured -> start_utilization]} {
  error "no utilization measured on $floorplan_odb"
}
if {abs($start_utilization - 100.0 * $target_utilization) > 0.5} {
  fail [format "starting utilization %.2f%%, target %.0f%%" $start_utilization [expr {100.0 * $target_utilization}]]
}

# PLACED DESIGN
set_thread_count $thread_count
read_db $placed_odb
read_timing_views
read_constraints $root_dir/constraints/func.sdc
set block [ord::get_db_block]
source $flow_dir/utilization.tcl

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.001} {
  fail [format "die aspect ratio %.4f, target %.4f" $ratio $aspect_ratio]
}
puts [format "outline: die %.2f x %.2f um, aspect ratio %.4f" [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}] [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}] $ratio]

# KEEP-OUT
# The square is rebuilt from the core and the settings, then every kind of
# object is searched for in it. Cells are legalized in this session first,
# because after global placement some still straddle the keep-out's edge.
detailed_placement
set side [expr {round($keepout_fraction * [$core dy])}]
set keepout_x0 [$die xMin]
set keepout_y0 [expr {[$core yMax] - $side}]
set keepout_x1 [expr {[$core xMin] + $side}]
set keepout_y1 [$die yMax]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set quarter [expr {[$die dy] / 4.0}]
if {$keepout_x1 - $keepout_x0 < $quarter || $keepout_y1 - $keepout_y0 < $quarter} {
  fail [format "keep-out %.2f x %.2f um from the die corner, under a quarter of the die height (%.2f um)" \
    [expr {double($keepout_x1 - $keepout_x0) / $dbu}] [expr {double($keepout_y1 - $keepout_y0) / $dbu}] [expr {$quarter / $dbu}]]
}
set inside 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    fail "instance [$inst getName] in the keep-out"
    incr inside
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape {*}$keepout]} {
        fail "supply shape of [$net getName] in the keep-out"
        incr inside
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire getBBox] ne "NULL" && [overlaps [$wire getBBox] {*}$keepout]} {
    fail "wire of [$net getName] in the keep-out"
    incr inside
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[overlaps $shape {*}$keepout]} {
        fail "pin [$bterm getName] in the keep-out"
        incr inside
      }
    }
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    fail "row [$row getName] in the keep-out"
    incr inside
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= [$core yMax]} {
    set hard 1
  }
}
if {!$hard} {
  fail "no placement blockage covers the keep-out"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    fail "no routing blockage on [$layer getName] over the keep-out"
  }
}
puts [format "keep-out: %.2f x %.2f um from the die corner, %d objects inside" \
  [expr {double($keepout_x1 - $keepout_x0) / $dbu}] [expr {double($keepout_y1 - $keepout_y0) / $dbu}] $inside]

# PIN SIDES
set sides {
  left   {clk rst_n rx_data* rx_valid}
  top    {tbase_time*}
  right  {slot_*}
  bottom {hclk ahb_* scan_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    fail "port $name has no edge in the target table"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set actual [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : [$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" : "inside"}]
    if {$actual ne $expected} {
      fail "port $name on the $actual edge, target $expected"
    }
  }
}

# MACRO ORIENTATIONS
# A macro turned by 90 degrees would put its Metal4 supply stripes parallel
# to the Metal5 straps.
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro [$inst getName] turned to [$inst getOrient]"
    }
  }
}
if {$macro_count != 8} {
  fail "$macro_count macros, target 8"
}

# SCAN
# Every flip-flop is a scan flip-flop, and the chains run from scan_in to
# scan_out through every one of them, each chain on one clock. Spare cells
# are known by their prefix, and their flip-flops stay out of the chains.
set flops {}
set spare_flops {}
set spare_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict set spare_cells $name [$master getName]
  }
  if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
    continue
  }
  if {![string match sg13g2_sdf* [$master getName]]} {
    fail "flip-flop $name is [$master getName], not a scan flip-flop"
    continue
  }
  if {[string match spare_* $name]} {
    dict set spare_flops $name 0
  } else {
    dict set flops $name 0
  }
}
set flop_clocks {}
foreach cell [get_cells *] {
  if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
    dict set flop_clocks [[sta::sta_to_db_inst $cell] getName] [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  }
}
# Repair may have put buffers into a chain, so each link is followed through
# buffer trees to the scan inputs and ports that it reaches.
proc chain_loads {net} {
  set inputs {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend inputs $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $inputs $ports]
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set ports {}
  while {$net ne "NULL"} {
    lassign [chain_loads $net] inputs ports
    if {[llength $inputs] != 1} {
      break
    }
    set next [lindex $inputs 0]
    if {[dict exists $spare_flops [$next getName]]} {
      fail "chain $chain runs through the spare flip-flop [$next getName]"
      break
    }
    if {[dict get $flops [$next getName]]} {
      fail "chain $chain loops at [$next getName]"
      break
    }
    dict set flops [$next getName] 1
    incr length
    foreach clock [dict get $flop_clocks [$next getName]] {
      dict set clocks $clock 1
    }
    set net [[$next findITerm Q] getNet]
  }
  if {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain runs on clocks [dict keys $clocks]"
  }
  puts "scan: chain $chain has $length flip-flops on [dict keys $clocks]"
  incr chained $length
}
if {$chained != [dict size $flops]} {
  fail "[expr {[dict size $flops] - $chained}] scan flip-flops are in no chain"
}

# SPARE FLIP-FLOPS
# A spare flip-flop is held in reset and off every clock, so each of its
# inputs must sit on a net driven by a tie-low cell.
foreach name [dict keys $spare_flops] {
  set inst [$block findInst $name]
  foreach pin {SCE SCD D CLK RESET_B} {
    set iterm [$inst findITerm $pin]
    set tied 0
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal] && [[[$candidate getInst] getMaster] getName] eq [lindex $tie_low 0]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      fail "spare flip-flop $name has $pin on no tie-low net"
    }
  }
}

# SPARE LIST
# Global placement lists every spare cell that it adds. The database must
# hold the same cells, by name and master.
if {[info exists ::env(SPARE_LIST)]} {
  set spare_list $::env(SPARE_LIST)
} else {
  set spare_list [file dirname $placed_odb]/spare_cells.txt
}
set listed_cells {}
set listed_flops 0
if {![file isfile $spare_list]} {
  fail "no spare list at $spare_list"
} else {
  set handle [open $spare_list]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[regexp -all -inline {\S+} [lindex $lines 0]] ne {instance master x_um y_um}} {
    fail "$spare_list does not begin with the header instance master x_um y_um"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {![regexp {^\s*(spare_\S+)\s+(sg13g2_\w+)\s+-?[0-9]+\.[0-9]+\s+-?[0-9]+\.[0-9]+\s*$} $line -> name master]} {
      fail "$spare_list line $number is not a spare cell line: $line"
    } elseif {[dict exists $listed_cells $name]} {
      fail "$spare_list line $number lists $name twice"
    } else {
      dict set listed_cells $name $master
      if {[string match sg13g2_sdf* $master]} {
        incr listed_flops
      }
    }
  }
}
if {[dict size $spare_flops] != $listed_flops} {
  fail "spare flip-flops: [dict size $spare_flops] in the database, $listed_flops in $spare_list"
}
if {[dict size $spare_cells] != [dict size $listed_cells]} {
  fail "spare cells: [dict size $spare_cells] in the database, [dict size $listed_cells] in $spare_list"
}
dict for {name master} $listed_cells {
  if {![dict exists $spare_cells $name]} {
    fail "listed spare $name is not in the database"
  } elseif {[dict get $spare_cells $name] ne $master} {
    fail "spare $name is [dict get $spare_cells $name], the list gives $master"
  }
}
dict for {name master} $spare_cells {
  if {![dict exists $listed_cells $name]} {
    fail "spare $name is not listed"
  }
}
puts "scan: [dict size $spare_flops] spare flip-flops and [dict size $spare_cells] spare cells, $listed_flops and [dict size $listed_cells] in $spare_list"

# SRAM INPUT REGISTERS
# A reset in mid-write must not move an SRAM address or data pin, so every
# flip-flop that drives one has its reset pin tied high. The driver is found
# through the buffers and delay cells that repair puts in front of the pins.
proc driving_instance {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $pin
      }
    }
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set sram_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|DIN|BM)\[} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driving_instance $iterm]
    if {$driver eq "" || ![[$driver getMaster] isSequential]} {
      continue
    }
    incr sram_registers
    set reset [$driver findITerm RESET_B]
    if {$reset eq "NULL"} {
      continue
    }
    set reset_tied 0
    foreach candidate [[$reset getNet] getITerms] {
      if {[$candidate isOutputSignal] && [string match sg13g2_tiehi* [[[$candidate getInst] getMaster] getName]]} {
        set reset_tied 1
      }
    }
    if {!$reset_tied} {
      fail "[$inst getName]/$pin is driven by [$driver getName], whose reset is not tied off"
    }
  }
}
if {$sram_registers == 0} {
  fail "no register found in front of an SRAM address or data pin"
}
puts "sram inputs: $sram_registers address, data and mask pins come from registers without reset"

# ROUTING LAYERS
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
if {$lowest ne "Metal2" || $highest ne "Metal5"} {
  fail "flow routes signals on $signal_layers, target Metal2-Metal5"
}
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$min_layer ne "Metal2" || $max_layer ne "Metal5"} {
  fail "database routes signals on $min_layer-$max_layer, target Metal2-Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        fail "supply shape of [$net getName] on TopMetal2, which belongs to the chip"
        break
      }
    }
  }
}

if {[llength $failures]} {
  error "[llength $failures] targets missed on $placed_odb"
}
puts [format "TARGET PASS utilization %.2f%% at the floorplan, %.2f%% placed (%.2f%% over the whole core), %d flip-flops in 8 chains, %d spare flip-flops in %d spare cells on no chain" \
  $start_utilization $utilization $core_utilization $chained [dict size $spare_flops] [dict size $spare_cells]]
