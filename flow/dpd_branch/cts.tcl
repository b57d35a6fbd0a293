source flow/setup.tcl
open_design $build/dplace.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so it is sized with M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# IDLE GATE
# The clk_dac idle gate stands against the partition's clk_dac pin, so that
# the gated tree and the few ungated flops both start at the pin.
set dac_pin [$block findBTerm clk_dac]
set idle_gate ""
foreach iterm [[$dac_pin getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set idle_gate [$iterm getInst]
  }
}
if {$idle_gate eq ""} {
  error "cts: no clock gate on the clk_dac pin"
}
set pin_box [[lindex [$dac_pin getBPins] 0] getBBox]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$idle_gate getMaster] getWidth] / 2}]
set gate_y [[$block getCoreArea] yMin]
$idle_gate setLocation $gate_x $gate_y
$idle_gate setPlacementStatus PLACED
detailed_placement
puts "Idle gate [$idle_gate getName] at [ord::dbu_to_microns [lindex [$idle_gate getLocation] 0]] [ord::dbu_to_microns [lindex [$idle_gate getLocation] 1]] um"

# TREES
# clk_core is one tree from the north pin, clk_dac one from the south pin
# through the idle gate. Strong buffers and clusters of 30 flops keep the
# clk_core tree at five stages, which places its flops 150 to 210 ps behind
# the pin when a clock buffer of the top drives it. The SDC's BUFx2 port
# driver adds about 75 ps on the long root wire. The tree gets no dummy loads.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -repair_clock_nets
detailed_placement

source flow/scan_order.tcl

# REPAIR
# The port budgets follow the built tree, so the SDC is read again with
# propagated clocks. The estimate must come first, because it leaves out the
# wires of ideal clock nets. Setup is repaired at the slow corner, hold at both.
# The hold margin covers the few picoseconds that flat timing of the whole
# block reads worse than the partition alone.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
puts [report_clock_arrivals]

unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [report_clock_arrivals]
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $build/cts.odb
