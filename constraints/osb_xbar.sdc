# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# SLICE READ DATA
# Inputs may arrive no earlier than 20 ps after the mean edge. Each slice output holds its value for
# 25 ps and its own check adds the 8 ps uncertainty, and the top may clock the crossbar up to 10 ps
# later than a slice, which leaves 3 ps in hand. The top's timing against this view and the flat
# timing check the real requirement.
set slice_inputs [get_ports {slice*_a[*] slice*_b[*]}]
set_input_delay {*}$core_reference -max $::env(SLICE_INPUT_MAX) $slice_inputs
set_input_delay {*}$core_reference -min 20 $slice_inputs

# BEAT VALID AND ROTATION FROM THE TOP
set beat_inputs [get_ports {in_valid in_rot_a[*] in_rot_b[*]}]
set_input_delay {*}$core_reference -max $::env(BEAT_INPUT_MAX) $beat_inputs
set_input_delay {*}$core_reference -min 20 $beat_inputs

# ARRAY OPERANDS
# These outputs feed only the top's array ports, whose own hold check carries the uncertainty. An
# output minimum of -15 ps keeps each output stable for the 15 ps by which the top's clock may
# follow the crossbar's.
set array_outputs [get_ports {arr_q*_a[*] arr_q*_b[*] arr_valid}]
set_output_delay {*}$core_reference -max $::env(ARRAY_OUTPUT_MAX) $array_outputs
set_output_delay {*}$core_reference -min -15 $array_outputs

# SYNCHRONIZED RESET
set_input_delay {*}$core_reference -max $::env(RESET_INPUT_MAX) [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 20 [get_ports core_rst_n]

# SCAN CHAINS
set_input_delay {*}$core_reference -max $::env(SCAN_INPUT_MAX) [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $::env(SCAN_OUTPUT_MAX) [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min -30 [get_ports {scan_out[*]}]

# SCAN ENABLE
# scan_en switches only between shift and capture, at the shift period. Bound it as a static input
# to 4 ns inside the crossbar, which leaves the top 1 ns of the 5 ns that it allows.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
# A static input has no hold requirement.
set_false_path -hold -from [get_ports scan_en]
