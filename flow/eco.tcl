source flow/setup.tcl
open_design $build/route.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports

# PARASITICS
# Extracted from the routed wires, and read for each corner, as signoff does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/route.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

puts "ECO: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Signoff's extraction reads slew on long nets about 22% above this one's, so
# the slew repair keeps a 25% margin. Cells that the repair leaves alone are
# locked, so that legalization moves only new and resized ones.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $changed] new or resized cells"

# REROUTE
# Routed nets kept their wires, and the router then reported a million
# violations against them in its first pass, so every signal net is routed
# again. The partition also routes every net again in the incremental global
# route. At the top that overflowed (GRT-0232, run 011), so there only the
# changed nets get new guides, and the others are routed again along their
# old ones.
proc destroy_signal_wires {block} {
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
  }
  puts "ECO: $nets nets rerouted"
}
if {[info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES)} {
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  destroy_signal_wires $block
} else {
  destroy_signal_wires $block
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
}

detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
if {[check_antennas -report_file $reports/eco_antennas.rpt] > 0} {
  error "ECO: antenna violations"
}
if {![design_is_routed]} {
  error "ECO: unrouted nets"
}
check_placement -verbose
write_db $build/eco.odb
