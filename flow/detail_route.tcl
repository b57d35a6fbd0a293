source flow/setup.tcl
open_design $build/groute.odb
set reports $build/reports

# DETAILED ROUTE
# The guides from global routing are in the database. No wire may rise above
# the level's top layer, and clocks keep the layers that global route gave
# them.
set_flow_routing_layers
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
  error "detailed route: antenna violations"
}
if {![design_is_routed]} {
  error "detailed route: unrouted nets"
}
write_db $build/route.odb
