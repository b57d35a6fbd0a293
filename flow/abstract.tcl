source flow/setup.tcl
open_design $build/dplace.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
# One corner a session, so that each view keeps its own clock-to-output.
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $build/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN).lef
}
