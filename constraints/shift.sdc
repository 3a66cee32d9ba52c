# mtd_top scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# test_mode hands the flop resets to the tester. It is set before a test and
# held through it, so it is a constant here.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# The tester drives every input 10 ns after the clock edge and strobes every
# output 10 ns before the next one, each within 2 ns.
set tester_input_max 12.0
set tester_input_min 8.0
set tester_output_max 12.0
set tester_output_min 0.0

set core_inputs [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tid[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack scan_out[7]}]

# Core clock ports and chains 0 to 6
set_input_delay {*}$core_clock -max $tester_input_max $core_inputs
set_input_delay {*}$core_clock -min $tester_input_min $core_inputs
set_output_delay {*}$core_clock -max $tester_output_max $core_outputs
set_output_delay {*}$core_clock -min $tester_output_min $core_outputs

# Register clock ports and chain 7
set_input_delay {*}$register_clock -max $tester_input_max $register_inputs
set_input_delay {*}$register_clock -min $tester_input_min $register_inputs
set_output_delay {*}$register_clock -max $tester_output_max $register_outputs
set_output_delay {*}$register_clock -min $tester_output_min $register_outputs

# Scan enable
# scan_en is left free: it is 1 while the chains shift and 0 in each capture
# cycle, so the shift paths, the capture paths and the scan_en tree are all
# timed at the tester's period. It reaches flops and clock gates of both
# clocks, which the tester runs in phase, so it also takes reg_clk.
set_input_delay {*}$register_clock -max $tester_input_max -add_delay [get_ports scan_en]
set_input_delay {*}$register_clock -min $tester_input_min -add_delay [get_ports scan_en]
# Each domain's scan_en paths are timed from its own clock's edge above. From
# the other clock's edge they are bounded by one tester cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk] 40.0
# The same for the reg_clk edge into clk flops
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk] 40.0

# Register port crossings
# The chains never mix clocks, so the only crossings are the functional
# handshake paths, which keep the bound and reason of the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 6.0
# Hold on the same crossings is covered by the synchronizers and the handshake
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge and read data into the reg_clk domain, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 6.0
# Hold on the same crossings is covered by the synchronizers and the handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SRAM read ports
# The kit's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, a value
# meant in farads, which no cell input meets. The pins are held to 64 fF.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]
