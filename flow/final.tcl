source flow/setup.tcl
open_design $build/$::env(FINAL_FROM).odb
set design $::env(DESIGN)

# FILL
# Plain fillers only, in every flavour, since the placer fills each gap in the
# implant of its neighbours. The decap cells carry M1 shapes that can break
# spacing to wires already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
