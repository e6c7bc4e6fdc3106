# LINK CHECK CONTROL
# The core copy of CTRL.ERROR_CLEAR is held data of the CTRL handshake, captured with ENABLE and
# CLOCK_FORCE, so it takes their bound and has no hold requirement against the fabric clock.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks fab_clk] -to [get_pins {u_regs.error_clear*/D}]
set_false_path -hold -from [get_clocks fab_clk] -to [get_pins {u_regs.error_clear*/D}]
