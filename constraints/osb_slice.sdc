# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so its cells take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# READ COMMAND FROM THE SEQUENCER
# Inputs from the top's registers may arrive no earlier than 20 ps after the mean edge. A sending
# register needs at least 29 ps from clock to output at FF, and the top may clock a partition up to
# 5 ps later than its sender, which leaves 4 ps in hand. The top's timing against this slice's view
# and the flat timing check the real requirement.
set read_inputs [get_ports {rd_valid rd_bank rd_a_fetch rd_b_fetch rd_a_addr[*] rd_b_addr[*] rd_a_entry[*] rd_b_entry[*]}]
set_input_delay {*}$core_reference -max $::env(READ_INPUT_MAX) $read_inputs
set_input_delay {*}$core_reference -min 20 $read_inputs

# FILL WRITES FROM THE ROTATION REGISTERS
set fill_inputs [get_ports {fill_push fill_chunk[*] fill_operand fill_addr[*] fill_pop fill_bank}]
set_input_delay {*}$core_reference -max $::env(FILL_INPUT_MAX) $fill_inputs
set_input_delay {*}$core_reference -min 20 $fill_inputs

# READ DATA TO THE CROSSBAR
# An output minimum of -25 ps keeps each output stable for 25 ps after the mean edge, and 33 ps with
# the uncertainty of its own check, so the crossbar input registers, which take 20 ps, still hold if
# the top clocks them up to 10 ps later than the slice.
set read_outputs [get_ports {out_a[*] out_b[*]}]
set_output_delay {*}$core_reference -max $::env(READ_OUTPUT_MAX) $read_outputs
set_output_delay {*}$core_reference -min -25 $read_outputs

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
# to 4 ns inside the slice, which leaves the top 1 ns of the 5 ns that it allows.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
# A static input has no hold requirement.
set_false_path -hold -from [get_ports scan_en]
