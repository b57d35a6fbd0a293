source flow/setup.tcl
open_design $build/cts.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set reports $build/reports
file mkdir $reports

# LAYERS
set_flow_routing_layers

# GLOBAL ROUTE
# Any overflow left after the congestion passes stops the stage.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# The port budgets count from the mean register clock of the routed tree.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR
# Electrical and timing repair on the routed parasitics. Moved and new cells
# are legalized, and only their nets are routed again.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# At the top, hold buffers on the long nets between the partitions and the
# band left 13 pins over the 320 ps slew limit (run 010). There, slew and
# capacitance are repaired once more after hold, with the 25% slew margin
# that the ECO stage keeps for signoff's extraction.
if {[info exists ::env(REPAIR_AFTER_HOLD)] && $::env(REPAIR_AFTER_HOLD)} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 25 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rule and the library has no
# diode, so a violation here could not be repaired and stops the stage.
if {[check_antennas -report_file $reports/groute_antennas.rpt] > 0} {
  error "global route: antenna violations"
}

check_placement -verbose
estimate_parasitics -global_routing
puts [report_clock_arrivals]
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
write_db $build/groute.odb
