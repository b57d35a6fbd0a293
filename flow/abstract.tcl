source flow/setup.tcl
set stage $::env(VIEW_STAGE)
set views $::env(VIEW_DIR)
open_design $build/$stage.odb
source $platform/setRC.tcl

# PARASITICS
# The routed partition is timed on its extracted wires with the tree built,
# so that the views carry its clock insertion. The placed one, which the top
# places against, has estimates and ideal clocks.
if {$stage eq "final"} {
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# VIEWS
# One corner a session, so that each view keeps its own clock-to-output.
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
