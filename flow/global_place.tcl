source flow/setup.tcl
open_design $build/scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# The flow leaves the scan enable free, so that its net gets buffered and
# repair sees the shift paths too. Each mode's SDC holds it for sign-off.
unset_case_analysis [get_ports scan_en]

# PLACEMENT
remove_buffers
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# One chain a clock, stitched in a snake over bands of 10 um, from scan_in to
# scan_out. Any flop clocked by the clock is taken, gated or not.
foreach {clock index} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / 10.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; its tie cell goes once nothing else reads it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "Chain $index ($clock): [llength $flops] flops"
}

# PORT BUFFERS
# test_mode is freed for the electrical repair alone, since its net reaches
# every reset synchronizer. Free during placement, it would time the reset
# bypass of shift mode as a functional path.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max
report_tns

# Port and repair buffers join the supplies.
global_connect

write_db $build/gplace.odb
