source flow/setup.tcl

open_design $build/synth.v
read_sdc $::env(SDC)
eliminate_dead_logic
check_setup -verbose

# OUTLINE
# The core holds the synthesized cells at 58%, each flop counted at the size of
# the scan twin that replaces it before placement. The core is taller than it
# is wide (57:107), so that the row of four partitions leaves room at the top's
# west end for the upright table SRAMs.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization 0.58
set site_width 0.054
set row_height 0.27
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {round(sqrt($core_area * 57.0 / 107.0) / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Four rows of margin keep the signal pins on M5 clear of the M5 straps,
# which end at the core.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# TIES
repair_tie_fanout -separation 1 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# PINS
# The converter interface leaves by the south edge, straight down to the top's
# ports. Every other port faces the top's band on the north edge.
set south {clk_dac dac_rst_n dac_tdata* dac_tvalid}
set south_ports [get_ports $south]
set north_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $south_ports $port] < 0} {
    lappend north_ports $port
  }
}
set_io_pin_constraint -pin_names [get_ports dac_tdata*] -group -order
set_io_pin_constraint -pin_names $south_ports -region bottom:*
foreach bus {smp_* xbar_out_* xbar_in_* tbl_* act_*} {
  set_io_pin_constraint -pin_names [get_ports $bus] -group -order
}
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2

write_db $build/floorplan.odb
