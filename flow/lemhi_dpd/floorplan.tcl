source flow/setup.tcl

open_design $build/synth.v
read_sdc $::env(SDC)
eliminate_dead_logic
check_setup -verbose

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# SIZES
# The partitions are the instances of dpd_branch, in the order of their names.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_branch"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] instances of dpd_branch, 4 expected"
}
set branch_master [[$block findInst [lindex $partitions 0]] getMaster]
set branch_width [microns [$branch_master getWidth]]
set branch_height [microns [$branch_master getHeight]]
set table_master [$db findMaster fakeram_256x128]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "dpd_branch"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The west end holds the table SRAMs upright, two stacked against the west
# edge with their pins facing east and one facing west across the loader
# between them. The four partitions follow in a row on the south edge, each
# above its converter ports. The band above the row holds the rest of the top.
set channel 12.0
set loader_gap 20.0
set west_width [expr {2 * $table_width + $loader_gap}]
set core_width [expr {$west_width + $channel + 4 * $branch_width + 3 * $channel}]
set core_width [expr {ceil($core_width / 0.216) * 0.216}]

# The core is as tall as 52% utilization asks, where utilization counts the
# cells and SRAMs over the core less the partitions, but never lower than the
# two stacked table SRAMs or the row with a band for the 42 um capture SRAMs.
set utilization 0.52
set footprint [expr {4 * $branch_width * $branch_height}]
set needed [expr {($cell_area + $macro_area) / $utilization + $footprint}]
set core_height [expr {max($needed / $core_width, 2 * $table_height + 4.0, $branch_height + 2.0 + 48.0)}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]

set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set free [expr {$core_width * $core_height - $footprint}]
puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, partitions %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $footprint $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $free}]]

# PARTITIONS
# All four stand R0, so that their pin order is the same. Each origin sits on
# a multiple of 0.432 um, where the M5 tracks and the sites of both levels meet.
set x [expr {$margin + $west_width + $channel}]
for {set branch 0} {$branch < 4} {incr branch} {
  set x [expr {floor($x / 0.432) * 0.432}]
  place_inst -name [lindex $partitions $branch] -location [list $x $margin] -orientation R0 -status FIRM
  set branch_x($branch) $x
  set x [expr {$x + $branch_width + $channel}]
}
set band_y [expr {$margin + $branch_height}]
set top_y [expr {$margin + $core_height}]

# CHANNELS
# No top logic is needed between the partitions: their signal pins are all on
# the north edge, and the converter pins drop from the south edge. Without a
# blockage the global placer spreads the band's logic down the channels to
# its target density: in run 035 about 3,400 cells each filled the channels
# west and east of u_branch3, among them 104 of the estimator's registers
# whose clock tap then stood in the partition row, 262 um from its gate. Soft
# blockages keep the global placer out and leave the channels open to the
# clock launches and repair buffers that later stages put there.
for {set branch 1} {$branch < 4} {incr branch} {
  set x0 [expr {$branch_x([expr {$branch - 1}]) + $branch_width}]
  set x1 $branch_x($branch)
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $margin] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $band_y]]
  $blockage setSoft
}

# TABLE STORE
# fakeram pins sit on the west edge of R0, so MY faces them east.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tables [$inst getName]
  }
}
set tables [lsort -dictionary $tables]

# The SRAM pins are 24 nm squares on M4, centred on the M4 tracks only when
# the macro's origin lies on the 48 nm track pitch. Off that grid no track
# reaches them, and the detailed router stops (DRT-0255).
proc on_m4_tracks {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}
set x0 $margin
set x1 [expr {$margin + $table_width + $loader_gap}]
place_inst -name [lindex $tables 0] -location [list $x0 [on_m4_tracks [expr {$top_y - $table_height}]]] -orientation MY -status FIRM
place_inst -name [lindex $tables 1] -location [list $x0 [on_m4_tracks [expr {$top_y - 2 * $table_height - 2.16}]]] -orientation MY -status FIRM
place_inst -name [lindex $tables 2] -location [list $x1 [on_m4_tracks [expr {$top_y - $table_height}]]] -orientation R0 -status FIRM

# BAND SRAMS
# Against the north edge, from the east edge westward: the observation
# capture by its ports, the accumulators, then the actuator capture. They stand
# in back-to-back pairs (R0 then MY) so that each pair shows its pins on both
# sides, with a pin channel between pairs.
set pin_channel 10.0
set x [expr {$margin + $core_width - $pin_channel}]
foreach group {*obs_mem* *acc* *act_mem*} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $group [$inst getName]]} {
      lappend srams [$inst getName]
    }
  }
  set srams [lsort -dictionary $srams]
  for {set index 0} {$index < [llength $srams]} {incr index 2} {
    set pair [lrange $srams $index [expr {$index + 1}]]
    set orientations [expr {[llength $pair] == 2 ? {MY R0} : {R0}}]
    foreach name $pair orientation $orientations {
      set master [[$block findInst $name] getMaster]
      set x [expr {$x - [microns [$master getWidth]]}]
      set y [on_m4_tracks [expr {$top_y - [microns [$master getHeight]]}]]
      place_inst -name $name -location [list $x $y] -orientation $orientation -status FIRM
    }
    set x [expr {$x - $pin_channel}]
  }
}
if {$x < $branch_x(1)} {
  error "floorplan: the band SRAMs reach x = $x, past the host logic above branch 1"
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# TIES
repair_tie_fanout -separation 1 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# CONVERTER PINS
# Each top pin stands straight below the partition pin that it serves, so the
# converter interface drops from the partition to the south edge on M5.
for {set branch 0} {$branch < 4} {incr branch} {
  set inst [$block findInst [lindex $partitions $branch]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    switch -glob -- $pin {
      clk_dac {set port clk_dac$branch}
      dac_rst_n {set port rst_dac${branch}_n}
      dac_tdata* -
      dac_tvalid {set port dac${branch}_[string range $pin 4 end]}
      default continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.5} -force_to_die_boundary
  }
}

# OTHER PINS
# Transmit samples enter above their branch, the host and TDD ports over the
# register logic between branches 1 and 2, and the observation interface on
# the east edge of the band. Pins beside the east partition had only its
# 3.5 um margin to the die's edge to reach the band, and their routing
# held most of the router's violations for over an hour (run 010).
for {set branch 0} {$branch < 4} {incr branch} {
  set x0 $branch_x($branch)
  set x1 [expr {$x0 + $branch_width}]
  set_io_pin_constraint -pin_names [get_ports "tx${branch}_*"] -region top:$x0-$x1
}
set x0 $branch_x(1)
set x1 [expr {$branch_x(2) + $branch_width}]
set_io_pin_constraint -pin_names [get_ports {axi_* tdd_strobe clk_core clk_axi rst_core_n rst_axi_n scan_* test_mode}] -region top:$x0-$x1
set_io_pin_constraint -pin_names [get_ports {orx_* clk_orx rst_orx_n}] -region right:[expr {$band_y + 2.0}]-[expr {$top_y - 2.0}]
set_io_pin_constraint -pin_names [get_ports orx_data*] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 5

write_db $build/floorplan.odb
