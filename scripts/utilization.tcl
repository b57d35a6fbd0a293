set level $::env(LEVEL)
set targets {dpd_branch 58.0 lemhi_dpd 52.0}
if {![dict exists $targets $level]} {
  error "utilization: unknown level $level"
}
if {![file exists $::env(ODB)]} {
  puts "utilization: FAIL missing database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "utilization: the database holds [$block getName], not $level"
}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# AREAS
# Partitions are blocks, SRAMs are the other macros. Taps, fill and decap
# count as free area.
set cells 0.0
set macros 0.0
set partitions 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[$master isBlock] && [$master getName] eq "dpd_branch"} {
    set partitions [expr {$partitions + [area $master]}]
  } elseif {[$master isBlock]} {
    set macros [expr {$macros + [area $master]}]
  } else {
    set cells [expr {$cells + [area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free [expr {$core_area - $partitions}]

# UTILIZATION
# Standard cells and SRAMs over the core less the partitions' footprints. The
# plan's figure is the starting one, and cells only grow from there, so a
# routed level must not fall below it.
set value [expr {100.0 * ($cells + $macros) / $free}]
set target [dict get $targets $level]
puts [format "utilization: %s cells %.1f um2, SRAMs %.1f um2, core %.1f um2 less partitions %.1f um2" \
  $level $cells $macros $core_area $partitions]
puts [format "utilization: %s %.1f%%" $level $value]
if {$value < $target} {
  puts [format "utilization: FAIL %s %.1f%% below the target of %.0f%%" $level $value $target]
  exit 1
}
puts [format "utilization: PASS %s, target %.0f%%" $level $target]
