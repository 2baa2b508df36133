# Every flip-flop becomes its scan twin, with the enable on scan_en and the
# scan input left open for stitching. OpenROAD's scan_replace crashes on this
# kit once a power grid exists, so the swap is done here by odb.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^sg13g2_(sdf|slgcp)} [$master getName]]} {
    puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
puts "scan swap: $swapped flip-flops replaced, $plain sequential cells without a twin"
