// Small stitched netlist in the layout flow's style, for the scan shift simulation

module gfast_fec (clk, rst_n, pclk, presetn, scan_en, test_mode, scan_in, scan_out, fin_valid, pready);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [1:0] fin_valid;
  output pready;
  wire clknet_0_clk;
  wire clknet_1_0_clk;
  wire clknet_1_1_clk;
  wire \g_lane[0].lane_clock ;
  wire \u_capture.valid[0] ;
  wire \u_capture.valid[1] ;
  wire \u_capture.count[0] ;
  wire \u_capture.count[1] ;
  wire \u_capture.count[2] ;
  wire \u_capture.count[3] ;
  wire \g_lane[0].u_lane.slot[0] ;
  wire \g_lane[0].u_lane.slot[1] ;
  wire \g_lane[0].u_lane.slot[2] ;
  wire \u_tracker.state[0] ;
  wire \u_tracker.state[1] ;
  wire \u_tracker.state[2] ;
  wire \u_tracker.state[3] ;
  wire \u_tracker.next[0] ;
  wire \u_tracker.next[1] ;
  wire \u_tracker.next[2] ;
  wire \u_tracker.sid[0] ;
  wire \u_tracker.sid[1] ;
  wire \u_regs.rdata[0] ;
  wire \u_regs.rdata[1] ;
  wire \u_egress.valid ;
  wire \u_egress.last ;
  wire \u_egress.keep[0] ;
  wire \u_bridge.ready ;
  wire \u_bridge.req_toggle ;
  wire \u_bridge.sync.stage1 ;
  wire gate_enable;
  wire core_rst_n;
  wire pclk_rst_n;
  wire tie_high;
  wire _001_;
  wire _002_;
  wire _003_;
  wire net10;
  wire net11;
  wire net12;
  wire net13;
  wire net14;

  // clock tree
  sg13g2_buf_8 clkbuf_0_clk (
    .A(clk),
    .X(clknet_0_clk)
  );
  sg13g2_buf_8 clkbuf_1_0__f_clk (
    .A(clknet_0_clk),
    .X(clknet_1_0_clk)
  );
  sg13g2_buf_8 clkbuf_1_1__f_clk (
    .A(clknet_0_clk),
    .X(clknet_1_1_clk)
  );
  sg13g2_slgcp_1 \g_lane[0].u_gate.gate_cell  (
    .CLK(clknet_1_1_clk),
    .GATE(gate_enable),
    .GCLK(\g_lane[0].lane_clock ),
    .SCE(test_mode)
  );

  // resets and ties
  sg13g2_buf_2 input1 (
    .A(rst_n),
    .X(core_rst_n)
  );
  sg13g2_buf_2 input2 (
    .A(presetn),
    .X(pclk_rst_n)
  );
  sg13g2_tiehi tie_cell (
    .L_HI(tie_high)
  );
  sg13g2_tielo tie_cell_gate (
    .L_LO(gate_enable)
  );

  // functional logic
  sg13g2_nand2_1 _100_ (
    .A(fin_valid[0]),
    .B(fin_valid[1]),
    .Y(_001_)
  );
  sg13g2_xor2_1 _101_ (
    .A(\u_capture.count[0] ),
    .B(\u_capture.count[1] ),
    .X(_002_)
  );
  sg13g2_inv_1 _102_ (
    .A(\u_tracker.state[3] ),
    .Y(_003_)
  );

  // chain 0: four flops, one of them behind the clock gate
  sg13g2_sdfrbpq_1 \u_capture.valid[0]_reg  (
    .CLK(clknet_1_0_clk),
    .D(_001_),
    .Q(\u_capture.valid[0] ),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_capture.valid[1]_reg  (
    .CLK(clknet_1_0_clk),
    .D(\u_capture.valid[0] ),
    .Q(\u_capture.valid[1] ),
    .RESET_B(core_rst_n),
    .SCD(\u_capture.valid[0] ),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_capture.count[0]_reg  (
    .CLK(\g_lane[0].lane_clock ),
    .D(_002_),
    .Q(\u_capture.count[0] ),
    .RESET_B(core_rst_n),
    .SCD(\u_capture.valid[1] ),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_2 \u_capture.count[1]_reg  (
    .CLK(clknet_1_0_clk),
    .D(\u_capture.count[0] ),
    .Q(\u_capture.count[1] ),
    .RESET_B(core_rst_n),
    .SCD(\u_capture.count[0] ),
    .SCE(scan_en)
  );
  sg13g2_buf_2 output1 (
    .A(\u_capture.count[1] ),
    .X(scan_out[0])
  );

  // chain 1: three flops behind the lane's clock gate
  sg13g2_sdfrbpq_1 \g_lane[0].u_lane.slot[0]_reg  (
    .CLK(\g_lane[0].lane_clock ),
    .D(\u_capture.count[1] ),
    .Q(\g_lane[0].u_lane.slot[0] ),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \g_lane[0].u_lane.slot[1]_reg  (
    .CLK(\g_lane[0].lane_clock ),
    .D(\g_lane[0].u_lane.slot[0] ),
    .Q(\g_lane[0].u_lane.slot[1] ),
    .RESET_B(core_rst_n),
    .SCD(\g_lane[0].u_lane.slot[0] ),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \g_lane[0].u_lane.slot[2]_reg  (
    .CLK(\g_lane[0].lane_clock ),
    .D(\g_lane[0].u_lane.slot[1] ),
    .Q(\g_lane[0].u_lane.slot[2] ),
    .RESET_B(core_rst_n),
    .SCD(\g_lane[0].u_lane.slot[1] ),
    .SCE(scan_en)
  );
  sg13g2_buf_1 output2 (
    .A(\g_lane[0].u_lane.slot[2] ),
    .X(scan_out[1])
  );

  // chain 2: a buffer and an inverter pair on the scan path
  sg13g2_sdfrbpq_1 \u_tracker.state[0]_reg  (
    .CLK(clknet_1_1_clk),
    .D(_003_),
    .Q(\u_tracker.state[0] ),
    .RESET_B(core_rst_n),
    .SCD(scan_in[2]),
    .SCE(scan_en)
  );
  sg13g2_buf_1 hold10 (
    .A(\u_tracker.state[0] ),
    .X(net10)
  );
  sg13g2_sdfrbpq_1 \u_tracker.state[1]_reg  (
    .CLK(clknet_1_1_clk),
    .D(\u_tracker.state[0] ),
    .Q(\u_tracker.state[1] ),
    .RESET_B(core_rst_n),
    .SCD(net10),
    .SCE(scan_en)
  );
  sg13g2_inv_2 rebuffer11 (
    .A(\u_tracker.state[1] ),
    .Y(net11)
  );
  sg13g2_inv_1 rebuffer12 (
    .A(net11),
    .Y(net12)
  );
  sg13g2_sdfrbpq_1 \u_tracker.state[2]_reg  (
    .CLK(clknet_1_0_clk),
    .D(\u_tracker.state[1] ),
    .Q(\u_tracker.state[2] ),
    .RESET_B(core_rst_n),
    .SCD(net12),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_tracker.state[3]_reg  (
    .CLK(clknet_1_0_clk),
    .D(\u_tracker.state[2] ),
    .Q(\u_tracker.state[3] ),
    .RESET_B(core_rst_n),
    .SCD(\u_tracker.state[2] ),
    .SCE(scan_en)
  );
  sg13g2_buf_1 output3 (
    .A(\u_tracker.state[3] ),
    .X(scan_out[2])
  );

  // chain 3: one inverter inside, so the tail shifts inverted data
  sg13g2_sdfrbpq_1 \u_tracker.next[0]_reg  (
    .CLK(clknet_1_0_clk),
    .D(\u_tracker.state[3] ),
    .Q(\u_tracker.next[0] ),
    .RESET_B(core_rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_en)
  );
  sg13g2_inv_1 hold13 (
    .A(\u_tracker.next[0] ),
    .Y(net13)
  );
  sg13g2_sdfrbpq_1 \u_tracker.next[1]_reg  (
    .CLK(clknet_1_1_clk),
    .D(\u_tracker.next[0] ),
    .Q(\u_tracker.next[1] ),
    .RESET_B(core_rst_n),
    .SCD(net13),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_tracker.next[2]_reg  (
    .CLK(clknet_1_1_clk),
    .D(\u_tracker.next[1] ),
    .Q(\u_tracker.next[2] ),
    .RESET_B(core_rst_n),
    .SCD(\u_tracker.next[1] ),
    .SCE(scan_en)
  );
  sg13g2_buf_1 output4 (
    .A(\u_tracker.next[2] ),
    .X(scan_out[3])
  );

  // chain 4: two flops, one without a functional reset
  sg13g2_sdfrbpq_1 \u_tracker.sid[0]_reg  (
    .CLK(clknet_1_0_clk),
    .D(\u_tracker.next[2] ),
    .Q(\u_tracker.sid[0] ),
    .RESET_B(tie_high),
    .SCD(scan_in[4]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_tracker.sid[1]_reg  (
    .CLK(clknet_1_0_clk),
    .D(\u_tracker.sid[0] ),
    .Q(\u_tracker.sid[1] ),
    .RESET_B(core_rst_n),
    .SCD(\u_tracker.sid[0] ),
    .SCE(scan_en)
  );
  sg13g2_buf_1 output5 (
    .A(\u_tracker.sid[1] ),
    .X(scan_out[4])
  );

  // chain 5: a single flop
  sg13g2_sdfrbpq_1 \u_egress.valid_reg  (
    .CLK(clknet_1_1_clk),
    .D(\u_tracker.sid[1] ),
    .Q(\u_egress.valid ),
    .RESET_B(core_rst_n),
    .SCD(scan_in[5]),
    .SCE(scan_en)
  );
  assign scan_out[5] = \u_egress.valid ;

  // chain 6: two flops, delay cell on the input
  sg13g2_dlygate4sd1_1 hold14 (
    .A(scan_in[6]),
    .X(net14)
  );
  sg13g2_sdfrbpq_1 \u_egress.last_reg  (
    .CLK(clknet_1_1_clk),
    .D(\u_egress.valid ),
    .Q(\u_egress.last ),
    .RESET_B(core_rst_n),
    .SCD(net14),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_egress.keep[0]_reg  (
    .CLK(clknet_1_0_clk),
    .D(\u_egress.last ),
    .Q(\u_egress.keep[0] ),
    .RESET_B(core_rst_n),
    .SCD(\u_egress.last ),
    .SCE(scan_en)
  );
  sg13g2_buf_1 output7 (
    .A(\u_egress.keep[0] ),
    .X(scan_out[6])
  );

  // chain 7: the APB domain
  sg13g2_sdfrbpq_1 \u_bridge.sync.stage1_reg  (
    .CLK(pclk),
    .D(\u_egress.keep[0] ),
    .Q(\u_bridge.sync.stage1 ),
    .RESET_B(tie_high),
    .SCD(scan_in[7]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_bridge.req_toggle_reg  (
    .CLK(pclk),
    .D(\u_bridge.sync.stage1 ),
    .Q(\u_bridge.req_toggle ),
    .RESET_B(pclk_rst_n),
    .SCD(\u_bridge.sync.stage1 ),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_bridge.ready_reg  (
    .CLK(pclk),
    .D(\u_bridge.req_toggle ),
    .Q(\u_bridge.ready ),
    .RESET_B(pclk_rst_n),
    .SCD(\u_bridge.req_toggle ),
    .SCE(scan_en)
  );
  sg13g2_buf_1 output8 (
    .A(\u_bridge.ready ),
    .X(scan_out[7])
  );
  sg13g2_buf_1 output9 (
    .A(\u_bridge.ready ),
    .X(pready)
  );
endmodule
