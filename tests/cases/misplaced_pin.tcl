# Moves dac_tvalid from the south edge to the north edge of a placed partition.
# check_floorplan must fail on the result.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
place_pin -pin_name dac_tvalid -layer M5 -location [list [expr {$width / 2}] $height] -pin_size {0.072 0.288}
write_db $::env(BAD_ODB)
