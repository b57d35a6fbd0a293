# DRIVERS
# Every input, clocks included, as the specification's port table gives it.
# The timing views are written without this file, because write_timing_model
# would count the clock driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
