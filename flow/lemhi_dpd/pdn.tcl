source flow/setup.tcl
open_design $build/floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 form the mesh under the bumps, which lie 50 um apart for each rail,
# and the M9 straps are the block's supply pins. M5 to M7 carry the mesh down
# to the rails and, as M6, onto the partitions. The cut pitches keep the M6-M7
# and M8-M9 via arrays within the kit's rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 3.125
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 3.125

# The band's SRAMs draw about 1.4 W/mm2, so the band gets a second set of M8
# straps between the first.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_branch"} {
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set first [expr {ceil(($band_bottom - $core_bottom) / 12.5) * 12.5 + 9.375}]
set count [expr {int(($core_top - $core_bottom - $first) / 12.5) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 12.5 -offset $first -number_of_straps $count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are their M5 straps, met by the top's M6.
define_pdn_grid -name partitions -macro -cells dpd_branch -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMS
# Their supply pins run along M4, so M5 straps cross them.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
write_db $build/pdn.odb
