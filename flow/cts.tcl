source [file dirname [info script]]/corners.tcl

set_thread_count $thread_count
read_db $build_dir/3_place.odb
read_corner_views {slow fast}
read_constraints $root_dir/constraints/func.sdc
read_wire_rc {slow fast}
set_dont_use $dont_use_cells

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, balanced apart from the
# registers. Their clock pins are taken off the clock net here and hung on
# leaves of the register tree afterwards, so that a macro is clocked like
# the registers that drive its inputs.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "macro clock: [$inst getName] has no clock net"
  }
  lappend macro_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so the leaf clusters
# are 8 sinks at most. The tree builder splits clk into a tree for the clock
# gates and one for the registers and delays the second to match, so the
# port drives both roots directly. A buffer at the clock pin lengthened that
# delay chain and cost 0.16 ns of setup slack. The tree's nets keep the
# default rule: with the builder's double-spacing rule on 178 nets, global
# routing gave a clock gate's output net 0.127 pF where placement estimated
# 0.029 pF, and its registers 0.6 ns more insertion delay (run J).
if {$settings eq "1.1"} {
  # Release 1.1 sizes the tree's buffers for their loads (Meuse-MCR
  # specification, Flow settings): a buf_2 leaf for a cluster of at most 8
  # clock pins within the cluster diameter, and buf_8 inside the tree and at
  # the root, which drives the top of both trees.
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -tree_buf $cts_tree_buffer \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
    -sink_clustering_buffer $cts_leaf_buffer \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load -apply_ndr none
} else {
  set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 8 \
    -distance_between_buffers 200 -repair_clock_nets -dont_use_dummy_load -apply_ndr none
}

# CLOCK GATES AT THEIR BRANCHES
# A clock gate has a drive strength of 1, and the placer puts it by its
# enable logic, which can lie across an SRAM from the branch that it drives.
# In run J the drain_point gate sat below FFT memory 1 and its branch above
# it, so global routing took the gate's output 600 um round the macro, and
# the branch came 0.86 ns late. Each gate is moved onto its branch, where
# the tree's strong buffers drive the long wire into it.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    continue
  }
  set loads_x {}
  set loads_y {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads_x $x
      lappend loads_y $y
    }
  }
  if {[llength $loads_x] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$loads_x] / [llength $loads_x]}]
  set y [expr {[tcl::mathop::+ {*}$loads_y] / [llength $loads_y]}]
  $inst setLocation $x $y
  incr moved_gates
}
detailed_placement
puts "clock gates moved onto their branches: $moved_gates"

# FANOUT AND SPAN ON THE TREE
# The tree builder can leave a gated tree's root buffer with more loads than
# the fanout limit of 8 (16 on the tracker map trees). Such a net's loads are
# split into groups of at most 8 by position, and every group gets a buffer of
# the driver's master, so that all loads keep the same depth. A leaf whose
# sinks lie far apart is split in two the same way, because run I's scattered
# bridge copy leaves (6 sinks up to 245 um from a buf_16) broke the 150 ps
# clock slew limit at the typical corner.
set leaf_reach 180.0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName] $x $y]
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0.0
  set x_values {}
  set y_values {}
  foreach load $loads {
    lassign $load name x y
    set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron]))}]
    lappend x_values $x
    lappend y_values $y
  }
  if {[llength $loads] > 8} {
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
  } elseif {$leaf && [llength $loads] >= 2 && $reach > $leaf_reach} {
    set groups 2
  } else {
    continue
  }
  set axis [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] >= [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] ? 1 : 2}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set sorted [lsort -real -index $axis $loads]
  set buffer_master [[[$driver getInst] getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach load [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend pins [get_pins [lindex $load 0]]
    }
    insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name clkfanout_${split_nets}_$group -net_name clkfanout_net_${split_nets}_$group
  }
  puts [format "clock split: %s, %d loads up to %.0f um away, into %d groups" [$net getName] [llength $loads] $reach $groups]
  incr split_nets
}
puts "clock nets split: $split_nets"

# MACROS ON THE REGISTER TREE
# Each macro joins the nearest leaf net of its clock that still has room
# below the fanout limit. Leaves are found by walking down the tree from the
# clock net through the tree's buffers only, so that no macro lands behind a
# clock gate.
proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc tree_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        lappend below [$output getNet]
      }
    }
    if {[llength $below] == 0} {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    } else {
      lappend pending {*}$below
    }
  }
  return $leaves
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaves $root_name] {
    if {[sink_count $leaf] >= 8} {
      continue
    }
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "macro clock: no leaf of $root_name has room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "macro clock: %s on %s, %.0f um from its driver" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

detailed_placement

write_db $build_dir/4_1_cts.odb
