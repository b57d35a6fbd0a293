# Each crossing is bounded by one clk_core period from its launch, with the
# clock latency left out, and has no hold check.

# RESETS
# Every reset port is asserted asynchronously into its reset synchronizers, and
# the converter resets also pass into the branches. The input delays only give
# the ports a clock.
set reset_ports [get_ports {rst_core_n rst_axi_n rst_orx_n rst_dac*_n}]
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_axi 0 [get_ports rst_axi_n]
set_input_delay -clock clk_orx 0 [get_ports rst_orx_n]
foreach branch {0 1 2 3} {
  set_input_delay -clock clk_dac$branch 0 [get_ports rst_dac${branch}_n]
}
set_max_delay 888.8 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The clk_orx side's synchronized reset also holds the capture control's view
# of it on clk_core.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_orx] -to [get_pins -hierarchical *u_rst_orx_view*/RESETN]
set_false_path -hold -from [get_clocks clk_orx] -to [get_pins -hierarchical *u_rst_orx_view*/RESETN]

# CONVERTER STATUS
# The underrun toggles and the converter ticks C in Gray code leave each
# branch's clk_dac side and are synchronized on the ungated clk_core. The
# bits of C change in consecutive converter cycles, so they are held to
# 400 ps, which keeps their skew well under a period.
set underrun_sync [get_pins -hierarchical *g_underrun*u_sync*meta*/D]
set_max_delay 888.8 -ignore_clock_latency -to $underrun_sync
set_false_path -hold -to $underrun_sync
set tick_sync [get_pins -hierarchical *g_dac_tick*u_tick_sync*meta*/D]
set_max_delay 400 -ignore_clock_latency -to $tick_sync
set_false_path -hold -to $tick_sync

# status_dac_rst leaves a clk_core register in the branch and is timed as an
# ordinary clk_core path. Its asynchronous assertion starts at rst_dacN_n,
# which the reset bound above covers.

# IDLE REQUESTS AND FIFO TIME BASE
# Each branch synchronizes its idle request and S into clk_dac behind its
# pins, and copies B only while B is settled. S gets 200 ps here, the top's
# share of its 400 ps bound.
set idle_pins [get_pins {u_branch*/dac_idle_req u_branch*/fifo_bound*}]
set_max_delay 888.8 -ignore_clock_latency -to $idle_pins
set_false_path -hold -to $idle_pins
set count_pins [get_pins u_branch*/fifo_count_gray*]
set_max_delay 200 -ignore_clock_latency -to $count_pins
set_false_path -hold -to $count_pins

# The FIFO hold resets a branch's read side asynchronously through that
# side's reset_sync, a reset crossing into the branch's clk_dac. The
# partition's view has no arc from the pin into that synchronizer, so the top
# bounds the hold to the pin and the partition bounds the rest.
set hold_pins [get_pins u_branch*/fifo_hold]
set_max_delay 888.8 -ignore_clock_latency -to $hold_pins
set_false_path -hold -to $hold_pins

# CAPTURE HANDSHAKE
# The trigger flag goes to clk_orx and the done flag comes back, each through
# its synchronizer.
set trigger_sync [get_pins -hierarchical *u_trigger_sync*meta*/D]
set_max_delay 888.8 -ignore_clock_latency -to $trigger_sync
set_false_path -hold -to $trigger_sync
set done_sync [get_pins -hierarchical *u_done_sync*meta*/D]
set_max_delay 888.8 -ignore_clock_latency -to $done_sync
set_false_path -hold -to $done_sync

# The held branch and CAP_DELAY stay still from before the trigger flag
# toggles until the clk_orx side has loaded them into orx_sel, its counter
# and its state.
set held_loads [get_pins -hierarchical {*u_capture_orx*orx_sel*/D *u_capture_orx*delay_count*/D *u_capture_orx*state*/D}]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_core] -to $held_loads
set_false_path -hold -from [get_clocks clk_core] -to $held_loads
