# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so its cells take 10% each way. At this level the SRAMs sit inside
# the slice timing models, so the library cell exists only in sessions that load the SRAM Liberty.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late -cell_delay 1.10 $sram
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK REFERENCES
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fab_clk]

# ARRAY OPERANDS (core_clk)
set array_outputs [get_ports {arr_q*_a[*] arr_q*_b[*] arr_valid}]
set_output_delay {*}$core_reference -max $::env(ARRAY_OUTPUT_MAX) $array_outputs
set_output_delay {*}$core_reference -min 0 $array_outputs

# L2 FILL LINK (core_clk)
set fill_inputs [get_ports {fill_valid fill_data[*] fill_operand fill_layout fill_row[*] fill_quarter[*] fill_last}]
set_input_delay {*}$core_reference -max $::env(FILL_INPUT_MAX) $fill_inputs
set_input_delay {*}$core_reference -min 0 $fill_inputs

set fill_outputs [get_ports {fill_credit fill_ready}]
set_output_delay {*}$core_reference -max $::env(FILL_OUTPUT_MAX) $fill_outputs
set_output_delay {*}$core_reference -min 0 $fill_outputs

# COMMAND PORT (core_clk)
set command_inputs [get_ports {cmd_valid cmd_order}]
set_input_delay {*}$core_reference -max $::env(COMMAND_INPUT_MAX) $command_inputs
set_input_delay {*}$core_reference -min 0 $command_inputs

set command_outputs [get_ports cmd_ready]
set_output_delay {*}$core_reference -max $::env(COMMAND_OUTPUT_MAX) $command_outputs
set_output_delay {*}$core_reference -min 0 $command_outputs

# AHB-LITE SLAVE (fab_clk)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_reference -max 750 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_reference -max 750 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# SCAN CHAINS
# Chain 19 holds the fabric registers and every other chain holds core registers, so each chain's
# ports are timed on its own clock. The tester budget is 300 ps in both modes.
set fabric_scan_in [get_ports {scan_in[19]}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $fabric_scan_in]
set_input_delay {*}$core_reference -max 300 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_input_delay {*}$fabric_reference -max 300 $fabric_scan_in
set_input_delay {*}$fabric_reference -min 0 $fabric_scan_in

set fabric_scan_out [get_ports {scan_out[19]}]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $fabric_scan_out]
set_output_delay {*}$core_reference -max 300 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_output_delay {*}$fabric_reference -max 300 $fabric_scan_out
set_output_delay {*}$fabric_reference -min 0 $fabric_scan_out

# SCAN ENABLE
# scan_en switches only between shift and capture, at the shift period, and reaches flops of both
# clocks. Bound it as a static input: 5 ns from the pin to every scan flop and clock gate. The
# partition pins count too, since their timing models carry the path inside as a setup arc, which
# the partitions' own constraints hold to 4 ns.
set_max_delay 5000 -ignore_clock_latency -to [get_pins {*/SE u_slice*/scan_en u_xbar/scan_en}]
# A static input has no hold requirement against either clock.
set_false_path -hold -from [get_ports scan_en]

# RESETS
# core_rst_n asserts asynchronously and reaches only the clear pins of its synchronizer, which
# releases on the second core edge. Bound the pin to one core period.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer retimes the release, so removal at its clear pins is not checked.
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n reaches only the clear pins of its synchronizer on fab_clk. Bound it to one fabric period.
set_max_delay 1666 -ignore_clock_latency -from [get_ports fab_rst_n]
# The synchronizer retimes the release, so removal at its clear pins is not checked.
set_false_path -hold -from [get_ports fab_rst_n]

# CORE AND FABRIC CROSSINGS
set synchronizers [get_pins {u_regs.u_sync_*.meta*/D}]
set core_held [get_pins {u_regs.ctrl_enable*/D u_regs.clock_force*/D u_regs.error_clear*/D u_regs.read_data_core*/D}]
set fabric_held [get_pins {u_regs.read_data_fab*/D}]

# Fabric levels (configuration and read requests, fabric reset) enter two-flop synchronizers on
# core_clk. Bound them to one core period, so a change is seen by the third core edge.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks fab_clk] -to $synchronizers
# A synchronizer's first stage has no hold requirement against the other clock.
set_false_path -hold -from [get_clocks fab_clk] -to $synchronizers
# Core levels (acknowledges, core reset) enter two-flop synchronizers on fab_clk. Bound them to one
# fabric period.
set_max_delay 1666 -ignore_clock_latency -from [get_clocks core_clk] -to $synchronizers
# A synchronizer's first stage has no hold requirement against the other clock.
set_false_path -hold -from [get_clocks core_clk] -to $synchronizers

# The held CTRL copy (ENABLE, CLOCK_FORCE, ERROR_CLEAR) and the read select do not change from the
# fabric edge that raises the request until the acknowledge returns. The core captures them at the earliest two core edges after the
# request reaches its synchronizer, so one core period bounds them with a period to spare.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks fab_clk] -to $core_held
# Held data does not change around the capturing edge, so there is no hold requirement.
set_false_path -hold -from [get_clocks fab_clk] -to $core_held
# The held read data does not change from its core capture until the next request. The fabric
# captures it two fabric edges after the acknowledge reaches its synchronizer, so one fabric period
# bounds it.
set_max_delay 1666 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_held
# Held data does not change around the capturing edge, so there is no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to $fabric_held
