read_db $::env(SPARE_SOURCE_ODB)
set block [ord::get_db_block]

# The first spare flip-flop found is removed, and its tie nets stay. The
# spare and its nets are dont_touch, which odb honours on destroy, so the
# flag is lifted for the removal and put back on the nets.
set removed ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set removed [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        lappend nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      $net setDoNotTouch 1
    }
    break
  }
}
if {$removed eq ""} {
  error "no spare flip-flop in $::env(SPARE_SOURCE_ODB)"
}
puts "removed spare flip-flop $removed"
write_db $::env(SPARE_REMOVED_ODB)
