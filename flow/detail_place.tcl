source flow/setup.tcl
open_design $build/gplace.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]

# LEGALIZATION
detailed_placement

# TIMING REPAIR
# Repair runs on the legal placement and its new cells are legalized after.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/dplace.odb
