source [file dirname [info script]]/corners.tcl

# One corner a session, because with several corners loaded the fast hold
# slack is misreported.
set corner $::env(CAPTURE_CORNER)
set odb $::env(CAPTURE_ODB)
set spef $::env(CAPTURE_SPEF)
foreach input [list $odb $spef] {
  if {![file exists $input]} {
    error "capture hold: no file $input"
  }
}
set_thread_count $thread_count
read_db $odb
read_corner_views [list $corner]

# BOTH CLOCKS ON ONE EDGE
# The capture constraints without their hold cuts between the clocks, as if
# the tester pulsed clk and hclk together.
set sdc_file [open $root_dir/constraints/capture.sdc]
set lines [split [read $sdc_file] \n]
close $sdc_file
file mkdir $build_dir/reports
set both_sdc $build_dir/reports/capture_both_clocks_$corner.sdc
set both_file [open $both_sdc w]
set cuts 0
foreach line $lines {
  if {[string match "set_false_path -hold *" $line]} {
    incr cuts
    continue
  }
  puts $both_file $line
}
close $both_file
if {$cuts != 2} {
  error "capture hold: expected two hold cuts in the capture constraints, found $cuts"
}

# The SPEF is read on both sides of the SDC, as for the views.
read_spef $spef
set ::clock_tree_built 1
read_constraints $both_sdc
read_spef $spef
set_propagated_clock [all_clocks]

# HOLD BETWEEN THE CLOCKS
# Every hold and removal endpoint that one clock launches into and the other
# captures, one path each, in the end format of report_checks.
set report_file $build_dir/reports/capture_hold_$corner.txt
set report [open $report_file w]
set paths_file [open $build_dir/reports/capture_hold_${corner}_paths.txt w]
puts $report [format "%-6s %-6s %-6s %9s %9s %12s" corner from to paths failing worst_ns]
foreach {from to} {hclk clk clk hclk} {
  utl::redirectStringBegin
  report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
    -format end -group_path_count 100000 -endpoint_path_count 1 -digits 3
  set text [utl::redirectStringEnd]
  puts $paths_file "$from to $to\n$text"

  set groups 0
  set paths 0
  set failing 0
  set worst ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "No paths found." || [regexp {^-+$} $line] || [regexp {^Required\s+Actual$} $line]
        || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^min_delay/hold group \S+$} $line]} {
      incr groups
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint required arrival slack status]} {
      error "capture hold: unparsed line from $from to $to: $line"
    }
    incr paths
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_endpoint($from) $endpoint
    }
  }
  if {$groups == 0 || $paths == 0} {
    error "capture hold: no hold or removal path from $from to $to at $corner"
  }
  puts $report [format "%-6s %-6s %-6s %9d %9d %12.3f" $corner $from $to $paths $failing $worst]
}

puts $report ""
puts $report [format "%-6s %-6s %s" from to worst_endpoint]
foreach from {hclk clk} to {clk hclk} {
  puts $report [format "%-6s %-6s %s" $from $to $worst_endpoint($from)]
}
close $report
close $paths_file
set report [open $report_file]
puts [read $report]
close $report
