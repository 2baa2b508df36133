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
# is fatal, and every endpoint must be constrained. rst_n has no input delay
# in func, because a set_max_delay bounds it.
read_constraints $root_dir/constraints/$mode.sdc
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [utl::teeStringEnd]]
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
