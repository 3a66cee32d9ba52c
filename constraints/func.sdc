# mtd_top functional mode

# Clocks
create_clock -name clk -period 6.944 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The flow reads this file with ::test_ports_free set and then holds
# test_mode at 0 itself, so only scan_en is free there and its repairs also
# see the scan paths. Sign-off holds both ports at 0.
if {!([info exists ::test_ports_free] && $::test_ports_free)} {
    # scan_en and test_mode are 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # test_mode selects the synchronized resets
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Sample stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 2.8 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 2.8 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Decided-bit stream
set decided_outputs [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 2.8 $decided_outputs
set_output_delay {*}$core_clock -min 0.0 $decided_outputs
set_input_delay {*}$core_clock -max 2.8 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$register_clock -max 9.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 9.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Register port crossings
# The request and acknowledge cross through two-flop synchronizers, and the
# address, write data and read data are held stable from before the request
# until after the acknowledge, so no crossing has a clock relation to meet.
# A bound under one clk period keeps each crossing settled before the
# synchronizer's output can use it. In the flow, where scan_en is free, its
# paths into the reg_clk flops fall under the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 6.0
# Hold on the same crossings is covered by the synchronizers and the handshake
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge and read data into the reg_clk domain, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 6.0
# Hold on the same crossings is covered by the synchronizers and the handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# Each reset pin only feeds the first stage of its domain's three-stage
# synchronizer here, so its arrival has no clock relation. The bound keeps
# the pin's net under one cycle of its clock, which leaves the reset's
# edge of margin intact.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 5.0
# A reset is synchronized before use, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n into the reg_clk synchronizer, bounded as rst_n
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10.0
# A reset is synchronized before use, so it has no hold relation
set_false_path -hold -from [get_ports reg_rst_n]

# Test
# The scan ports keep the budgets of their chain's clock. The chains are off
# in this mode, but the flow times them with scan_en free, and each scan_out
# follows its chain's last flop in every mode. scan_en and test_mode are
# constants here. The delay on scan_en serves the flow alone, which holds
# test_mode at 0 as well, so the one on test_mode times nothing. scan_en takes
# clk, and its paths into reg_clk flops fall under the crossing bound above.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2.8 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.8 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]

# SRAM read ports
# The kit's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, a value
# meant in farads, which no cell input meets. The pins are held to 64 fF.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]
