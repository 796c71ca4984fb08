# gfast_fec scan shift mode
source /opt/signoff/sdc.tcl

# Clocks, both from the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.283 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates and hands the flops' resets to the reset ports.
set_case_analysis 1 [get_ports test_mode]

# Drive, load and on-chip variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk: chains 0 to 6 and every functional port, a quarter of the period
set core [at_mean_arrival clk]
set core_inputs [get_ports {fin_data[*] fin_valid[*] fin_line[*] fin_start m_axis_tready rst_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid
  ack_valid[*] ack_sid[*] ack_good[*] ack_sid_valid[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# pclk: chain 7 and the APB ports, a quarter of the period
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] presetn scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Crossings between clk and pclk
# Chains never change clock, so only functional paths cross here, and the
# tester's two clocks share a period but no fixed phase. Bounded to one period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from clk to pclk.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No phase relation between the tester clocks, so no hold check across them; the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# No phase relation between the tester clocks, so no hold check across them; the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
