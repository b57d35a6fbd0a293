# Where the partition draws its current: each cell's power from the
# partition's signoff power report, at the centre of the cell in the
# partition's own coordinates. The top's spread IR analysis
# (scripts/ir_top_spread.tcl) hands each cell's current to the supply straps
# beside it.
#
# Environment: ODB (routed partition), POWER (the partition signoff run's
# power/instances.tsv), OUT (map to write: x_um y_um watts a line).

foreach name {ODB POWER OUT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "OUT"} {
    puts "ir_partition_map: FAIL missing $name"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne "dpd_branch"} {
  puts "ir_partition_map: FAIL the database holds [$block getName], not dpd_branch"
  exit 1
}

set stream [open $::env(POWER)]
set header [split [gets $stream] "\t"]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
  puts "ir_partition_map: FAIL $::env(POWER) has no instance and total_w columns"
  exit 1
}
# The report names instances without the database's escapes.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set out [open $::env(OUT).tmp w]
set rows 0
set placed 0.0
set missing {}
set total 0.0
while {[gets $stream line] >= 0} {
  if {$line eq ""} { continue }
  set fields [split $line "\t"]
  set name [lindex $fields $name_column]
  set watts [lindex $fields $total_column]
  if {![string is double -strict $watts]} {
    puts "ir_partition_map: FAIL unparsed line in $::env(POWER): $line"
    exit 1
  }
  incr rows
  set total [expr {$total + $watts}]
  if {![dict exists $by_name $name]} {
    lappend missing $name
    continue
  }
  set box [[dict get $by_name $name] getBBox]
  puts $out [format "%.4f %.4f %.6e" \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $watts]
  set placed [expr {$placed + $watts}]
}
close $stream
close $out

# Every instance of the report must be in the database, or the map would
# leave its current out.
if {[llength $missing] > 0} {
  puts "ir_partition_map: FAIL [llength $missing] instances of the power report are not in the database, first [lindex $missing 0]"
  exit 1
}
if {$rows == 0} {
  puts "ir_partition_map: FAIL no instance in $::env(POWER)"
  exit 1
}
file rename -force $::env(OUT).tmp $::env(OUT)
puts [format "ir_partition_map: %d instances, %.3f mW placed of %.3f mW" $rows \
  [expr {1e3 * $placed}] [expr {1e3 * $total}]]
