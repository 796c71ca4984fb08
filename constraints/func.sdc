# gfast_fec functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 9.435 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.283 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Scan shift is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode off selects the synchronized resets and the gates' functional enables.
set_case_analysis 0 [get_ports test_mode]

# Drive, load and on-chip variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk: west input stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.8 [get_ports {fin_data[*] fin_valid[*] fin_line[*] fin_start}]
set_input_delay {*}$core -min 0.0 [get_ports {fin_data[*] fin_valid[*] fin_line[*] fin_start}]

# clk: east AXI4-Stream and acknowledgments
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid
  ack_valid[*] ack_sid[*] ack_good[*] ack_sid_valid[*]}]
set_input_delay {*}$core -max 4.7 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 4.7 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# clk: reset, test controls and chains 0 to 6, a quarter of the period
set_input_delay {*}$core -max 2.359 [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 2.359 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]

# pclk: APB4
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# pclk: reset and chain 7, a quarter of the period
set_input_delay {*}$apb -max 5.0 [get_ports {presetn scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {presetn scan_in[7]}]
set_output_delay {*}$apb -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and pclk
# The APB request toggle, its held address, data and strobes, and presetn into
# the core's reset synchronizer. Bounded to one clk period, so the payload is
# stable before the toggle leaves its two-flop synchronizer.
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge toggle, its held read data and rst_n into the APB side's
# reset synchronizer, bounded the same way.
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so hold across them has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold across them has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
