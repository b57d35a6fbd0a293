# Repeats every row of a level above its core, in a core and a die grown to
# match, so that the core is twice as tall. utilization.tcl must fail.
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [$core dy]

set rows [$block getRows]
foreach row $rows {
  set origin [$row getOrigin]
  odb::dbRow_create $block [$row getName]_copy [$row getSite] [lindex $origin 0] \
    [expr {[lindex $origin 1] + $height}] [$row getOrient] [$row getDirection] \
    [$row getSiteCount] [$row getSpacing]
}
$core set_yhi [expr {[$core yMax] + $height}]
$block setCoreArea $core
set die [$block getDieArea]
$die set_yhi [expr {[$die yMax] + $height}]
$block setDieArea $die
puts "oversized_core: [llength $rows] rows repeated [ord::dbu_to_microns $height] um higher"

write_db $::env(BAD_ODB)
