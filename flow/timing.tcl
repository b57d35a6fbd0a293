source flow/setup.tcl
set stage $::env(STAGE)
open_design $build/$stage.odb
source $platform/setRC.tcl

# PARASITICS
# From the clock tree on, the SDC is read again with the clocks propagated,
# and the port budgets then count from the mean register clock. Estimates
# leave out the wires of ideal clock nets, so the clocks are propagated
# before them.
set propagated [expr {$stage ni {gplace dplace}}]
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set parasitics "extracted parasitics"
} else {
  read_sdc $::env(SDC)
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route parasitics"
  } else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
  }
}
set clocks "ideal clocks"
if {$propagated} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set clocks "propagated clocks"
}

set suffix [expr {[info exists ::env(LIB_CORNER)] ? "_$corner" : ""}]
set report $build/reports/${stage}${suffix}_timing.rpt
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "$stage at $corner, [file tail $::env(SDC)], $parasitics, $clocks\n"
if {$clocks ne "ideal clocks"} {
  puts $stream "[report_clock_arrivals]\n"
}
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
if {$clocks ne "ideal clocks"} {
  report_clock_skew -digits 1 >> $report
}
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -unconstrained -format end -group_path_count 10 >> $report
