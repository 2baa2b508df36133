# Chains 0 to 6 hold the clk flip-flops and chain 7 the hclk ones, each in
# placement order, so that no chain mixes clocks and the scan wires stay short.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set band [dbu 20.0]

# DOMAINS
set flops(clk) {}
set flops(hclk) {}
foreach cell [get_cells *] {
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    error "scan stitch: [get_full_name $cell] has [llength $clocks] clocks"
  }
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set x [expr {$row % 2 ? -$x : $x}]
  lappend flops([get_name $clocks]) [list $row $x $inst]
}

# CHAINS
# A chain never ends on a synchronizer stage, because its output port would
# then load the first stage of a crossing.
set chains {}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $flops(clk)]]
set length [expr {int(ceil([llength $ordered] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [lsort -integer -index 0 [lsort -integer -index 1 $flops(hclk)]]

set chain 0
foreach members $chains {
  set insts {}
  foreach member $members {
    lappend insts [lindex $member 2]
  }
  set last [expr {[llength $insts] - 1}]
  set pick $last
  while {$pick > 0 && [regexp {_sync\.} [[lindex $insts $pick] getName]]} {
    incr pick -1
  }
  if {$pick != $last} {
    set insts [concat [lreplace $insts $pick $pick] [list [lindex $insts $pick]]]
  }

  # The scan input gets a buffer of its own at the pin, because the RTL
  # leaves the port unread and buffer_ports had nothing to buffer (run J's
  # scan_in[4] met its first flop with no buffer).
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_port_$chain]
    $scan_in connect $in_net
  }
  set previous [odb::dbNet_create $block scan_in_$chain]
  set buffer [odb::dbInst_create $block $buffer_master input_scan_in_$chain]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $previous
  set pin_box [$scan_in getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low. That tie is cut off, and the last flop
  # drives the port through its own buffer.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master output_scan_out_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set pin_box [$scan_out getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  while {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    set driver [$old getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set driver_inst [$driver getInst]
      set input [$driver_inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver_inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
  puts "scan stitch: chain $chain has [llength $insts] flip-flops"
  incr chain
}
