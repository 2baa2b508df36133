source [file dirname [info script]]/corners.tcl

# One corner a session, because with both loaded the arrivals of one pin mix
# the slow and the fast corner.
set corner $::env(CLOCK_CORNER)
set odb $::env(CLOCK_ODB)
load_routed_stage $odb [list $corner]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# ARRIVALS
# Insertion delay is the late arrival of the rising edge at each clock pin.
# Skew is taken over the registers of one clock. Macros are listed against
# the registers' mean, since their inputs come from those registers.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set report_file [file rootname [file tail $odb]]_clock_$corner.txt
set report [open $build_dir/reports/$report_file w]
puts $report [format "%-6s %-6s %7s %9s %9s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns skew_ns slew_ps]
foreach clock {clk hclk} {
  set arrivals {}
  set slews {}
  set names {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [late_arrival $pin]
    lappend slews [get_property $pin slew_max_rise]
    lappend names [get_full_name $pin]
  }
  if {[llength $arrivals] == 0} {
    error "clock report: no register on $clock"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set mean_of($clock) $mean
  puts $report [format "%-6s %-6s %7d %9.3f %9.3f %9.3f %9.3f %9.1f" $clock $corner [llength $arrivals] $low $mean $high [expr {$high - $low}] [expr {1000.0 * [tcl::mathfunc::max {*}$slews]}]]
  # The clock pins that set the minimum, the maximum and the worst slew.
  set extremes($clock) [list \
    earliest [lindex $names [lsearch -exact -real $arrivals $low]] $low \
    latest [lindex $names [lsearch -exact -real $arrivals $high]] $high \
    slew [lindex $names [lsearch -exact -real $slews [tcl::mathfunc::max {*}$slews]]] [expr {1000.0 * [tcl::mathfunc::max {*}$slews]}]]
}

puts $report ""
puts $report [format "%-6s %-9s %-58s %9s" clock extreme clock_pin value]
foreach clock {clk hclk} {
  foreach {kind pin value} $extremes($clock) {
    puts $report [format "%-6s %-9s %-58s %9.3f" $clock $kind $pin $value]
  }
}

# Every macro is on clk. The clock plan wants each SRAM clock pin no later
# than the earliest register that captures its read data.
puts $report ""
puts $report [format "%-50s %9s %13s %11s" macro_clock_pin late_ns from_mean_ns capture_ns]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]/A_CLK
  set time [late_arrival [get_pins $name]]
  set captures {}
  foreach pin [capture_clock_pins $inst] {
    lappend captures [late_arrival [get_pins $pin]]
  }
  if {[llength $captures] == 0} {
    error "clock report: no register captures the read data of [$inst getName]"
  }
  puts $report [format "%-50s %9.3f %13.3f %11.3f" $name $time [expr {$time - $mean_of(clk)}] [tcl::mathfunc::min {*}$captures]]
}
close $report
puts [read [open $build_dir/reports/$report_file]]
