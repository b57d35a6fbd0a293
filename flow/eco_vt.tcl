source flow/setup.tcl
open_design $build/eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# THRESHOLD ECO
# Setup is repaired on the routed and extracted ECO database by threshold
# swaps alone. A swap keeps the cell's footprint and pins, so it needs no
# legalization and no new wire, and the extracted parasitics stay those of
# the routed wires: what this stage measures is what the final extraction
# reads. At the top the ECO's repair reached +20.3 ps on its own estimate and
# -25.7 ps once its new cells were routed (run 012). The margin
# (ECO_SETUP_MARGIN, ps) is kept above zero slack.
#
# The wires are extracted from a copy of the database in a session of its own
# (flow/extract.tcl), since extraction drops the router's patches.
write_db $build/eco_vt_extract.odb
exec env EXTRACT_ODB=$build/eco_vt_extract.odb EXTRACT_SPEF=$build/eco_vt.spef \
  openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
file delete $build/eco_vt_extract.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/eco_vt.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A level's own clock trim (ECO_VT_CLOCK_TCL) swaps flavours of clock
# buffers first, so that the setup swaps see its clock.
if {[info exists ::env(ECO_VT_CLOCK_TCL)]} {
  source $::env(ECO_VT_CLOCK_TCL)
}

puts "ECO vt: before"
report_worst_slack -max
report_worst_slack -min

# The resizer reports each swap to the global router, which must be loaded.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 10 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# Every change must be a swap between flavours of one cell.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "ECO vt: $name was added"
  }
  set old [dict get $before $name]
  if {$old ne $master} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      error "ECO vt: $name changed from $old to $master, not a threshold swap"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO vt: cells were removed"
}
puts "ECO vt: $swaps threshold swaps"
puts "ECO vt: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/eco_vt.odb
