# Any finding stops this script with an error, so that CI fails on it.
source [file dirname [info script]]/setup.tcl

set odb $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
set_thread_count $thread_count
read_db $odb
read_timing_views
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Each mode is checked in a session of its own. A name that matches nothing
# is fatal, and every endpoint must be constrained. In func rst_n has a zero
# input delay, which anchors the set_max_delay that bounds it.
read_constraints $root_dir/constraints/$mode.sdc
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [utl::teeStringEnd]]

# SPARE FLIP-FLOPS
# The spare flip-flops have their clock pins tied, so check_setup lists them
# as unclocked. That finding is dropped only if it names exactly the clock
# pins of the spare flip-flops in the build's spare list.
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "[file dirname $odb]/spare_cells.txt"}]
if {![file exists $spare_list]} {
  error "no spare list at $spare_list"
}
set spare_file [open $spare_list]
set spare_clocks {}
foreach line [lrange [split [string trim [read $spare_file]] \n] 1 end] {
  if {[llength $line] != 4} {
    error "spare list $spare_list: unparsed line '$line'"
  }
  if {[string match sg13g2_sdf* [lindex $line 1]]} {
    lappend spare_clocks [lindex $line 0]/CLK
  }
}
close $spare_file
set kept {}
set unclocked {}
set in_unclocked 0
foreach line [split $findings \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set in_unclocked 1
    set unclocked_count $count
    continue
  }
  if {$in_unclocked && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unclocked $pin
    continue
  }
  set in_unclocked 0
  lappend kept $line
}
if {[llength $unclocked] > 0 && ([lsort $unclocked] ne [lsort $spare_clocks] || $unclocked_count != [llength $spare_clocks])} {
  lappend kept "Warning: [llength $unclocked] unclocked register pins, against [llength $spare_clocks] spare flip-flops in $spare_list"
}
set findings [string trim [join $kept \n]]
if {$findings ne ""} {
  lappend failures "$mode constraints: [lindex [split $findings \n] 0]"
}

# MACROS, PLACEMENT AND SUPPLY
# These do not depend on the mode, so only the func session runs them.
if {$mode eq "func"} {
  # Cells are legalized in this session only, so that check_placement and the
  # grid check see rows as the detailed placer will leave them.
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
  }

  # SUPPLY
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply $net: $message"
    }
  }
}

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow checks failed on $odb"
}
puts "CHECK PASS $mode checks of $odb"
