// Self-checking top-level testbench of gfast_fec
module gfast_fec_tb;
  import bench_pkg::*;

  gfast_fec_if bus ();
  bench_c bench;
  real period_ns = 9.435;

  gfast_fec dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .pclk(bus.pclk),
    .presetn(bus.presetn),
    .scan_en(bus.scan_en),
    .test_mode(bus.test_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out),
    .fin_data(bus.fin_data),
    .fin_valid(bus.fin_valid),
    .fin_line(bus.fin_line),
    .fin_start(bus.fin_start),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tkeep(bus.m_axis_tkeep),
    .m_axis_tuser(bus.m_axis_tuser),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tready(bus.m_axis_tready),
    .ack_valid(bus.ack_valid),
    .ack_sid(bus.ack_sid),
    .ack_good(bus.ack_good),
    .ack_sid_valid(bus.ack_sid_valid),
    .paddr(bus.paddr),
    .psel(bus.psel),
    .penable(bus.penable),
    .pwrite(bus.pwrite),
    .pwdata(bus.pwdata),
    .pstrb(bus.pstrb),
    .pprot(bus.pprot),
    .prdata(bus.prdata),
    .pready(bus.pready),
    .pslverr(bus.pslverr)
  );

  // core clock from +period_ns, split to the picosecond
  initial begin
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    #(low_ns);
    forever begin
      bus.clk = 1;
      #(high_ns);
      bus.clk = 0;
      #(low_ns);
    end
  end

  // APB clock, 20 ns, with its own phase (+pclk_phase=ns, 3.7 by default)
  initial begin
    real pclk_phase;
    pclk_phase = 3.7;
    if ($value$plusargs("pclk_phase=%f", pclk_phase)) ;
    #(pclk_phase);
    forever begin
      bus.pclk = 1;
      #10.0;
      bus.pclk = 0;
      #10.0;
    end
  end

  initial begin
    bench = new();
    bench.vif = bus;
    bench.period_ns = period_ns;
    if ($value$plusargs("period_ns=%f", bench.period_ns)) ;
    if ($value$plusargs("test=%s", bench.test_name)) ;
    if ($value$plusargs("seed=%d", bench.seed)) ;
    if ($value$plusargs("dint_delay=%d", bench.workload_dint)) ;
    if ($value$plusargs("error_limit=%d", bench.error_limit))
      tb_pkg::print_limit = bench.error_limit > 300 ? 300 : bench.error_limit;
    #0.1;
    bench.run();
  end

  always @(negedge bus.clk)
    if (bench != null)
      bench.falling_edge();

  always @(posedge bus.clk)
    if (bench != null)
      bench.rising_edge();

  // hard limit in simulated time as well
  initial begin
    #20ms;
    $display("ERROR watchdog: simulated time limit");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
