# Counts the SLVT share of a level's standard cells and fails above the
# specification's 28%. Environment: ODB, LEVEL.
if {![file exists $::env(ODB)]} {
  puts "slvt_share $::env(LEVEL): FAIL missing database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} {
  error "slvt_share: the database holds [$block getName], not $::env(LEVEL)"
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "slvt_share: no standard cells in $::env(ODB)"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share %s: %d of %d cells, %.1f%% (limit 28%%)" $::env(LEVEL) $slvt $cells $share]
if {$share > 28.0} {
  puts "slvt_share $::env(LEVEL): FAIL above 28%"
  exit 1
}
