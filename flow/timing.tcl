source flow/setup.tcl
open_design $build/$::env(STAGE).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $build/reports/$::env(STAGE)_timing.rpt
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "$::env(STAGE) at SS, [file tail $::env(SDC)], placement parasitics, ideal clocks\n"
close $stream

# SUMMARY
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -format end -digits 1 >> $report
  report_checks -path_delay min -path_group [get_name $clock] -format end -digits 1 >> $report
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report

# CHECKS
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -unconstrained -format end -group_path_count 10 >> $report
