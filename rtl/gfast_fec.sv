// Upstream Reed-Solomon decoder with retransmission tracking for four G.fast lines.
// Bytes enter at the west edge, are deinterleaved per line, decoded by LANES lanes into the reorder
// pool, and leave at the east edge as in-order DTUs with one acknowledgment per DTU at a fixed time.
module gfast_fec
  import fec_pkg::*;
#(
  parameter int LANES = 2
) (
  // clocks, resets, test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // west: byte-pair stream
  input  logic [15:0] fin_data,
  input  logic [1:0]  fin_valid,
  input  logic [1:0]  fin_line,
  input  logic        fin_start,

  // east: delivered DTUs
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // east: acknowledgments
  output logic [3:0]  ack_valid,
  output logic [47:0] ack_sid,
  output logic [3:0]  ack_good,
  output logic [3:0]  ack_sid_valid,

  // north: APB4
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  // LANES stays at 2: the read-out packs a row pair of codewords into one word per lane, and the
  // eight RAMs of the floorplan give one codeword RAM to each of two lanes.

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_in_reset_n;
  logic apb_in_reset_n;

  reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk           (pclk),
    .async_reset_n (presetn),
    .test_mode     (test_mode),
    .sync_reset_n  (apb_rst_n)
  );

  // each domain sees the other's reset as a level
  reset_sync u_core_reset_to_apb (
    .clk           (pclk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_in_reset_n)
  );

  reset_sync u_apb_reset_to_core (
    .clk           (clk),
    .async_reset_n (presetn),
    .test_mode     (test_mode),
    .sync_reset_n  (apb_in_reset_n)
  );

  // registers
  logic        req;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        req_write;
  logic        ack;
  logic [31:0] rsp_rdata;
  logic        rsp_slverr;

  logic [3:0]        cfg_enable;
  logic [3:0][7:0]   cfg_n;
  logic [3:0][4:0]   cfg_r;
  logic [3:0][4:0]   cfg_d;
  logic [3:0][15:0]  cfg_dtu_period;
  logic [3:0][15:0]  cfg_dint_delay;
  logic [3:0][11:0]  cfg_start_sid;
  logic [3:0][2:0]   cfg_wait;
  logic [3:0][23:0]  cfg_giveup;
  logic [3:0][11:0]  cfg_payload;
  logic [3:0][4:0]   cfg_pages;

  logic [3:0]        line_busy;
  logic [3:0][11:0]  exp_sid;
  logic [3:0]        ev_good;
  logic [3:0]        ev_bad;
  logic [3:0]        ev_late;
  logic [3:0]        ev_overrun;
  logic [3:0]        ev_noroom;
  logic [3:0]        ev_dup;
  logic [3:0]        ev_lost;
  logic [3:0][11:0]  ev_lost_n;
  logic [3:0][1:0]   ev_cw_fixed;
  logic [3:0][1:0]   ev_cw_fail;
  logic [3:0]        ev_framing;
  logic [3:0]        ev_contract;
  logic [3:0]        ev_contract_line;
  logic [3:0]        ev_contract_tracker;

  apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .paddr         (paddr),
    .psel          (psel),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .penable       (penable),
    .pprot         (pprot),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .core_in_reset (!core_in_reset_n),
    .req           (req),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .req_write     (req_write),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .rsp_slverr    (rsp_slverr)
  );

  // DINT_DELAY resets to the smallest value that is safe for any legal traffic at the standard
  // four-line configuration (four lines at 400 Mb/s, D = 16, N = 255, R = 16).
  fec_regs #(
    .DINT_DELAY_RESET (16'd34314)
  ) u_fec_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .apb_in_reset   (!apb_in_reset_n),
    .req            (req),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_strb       (req_strb),
    .req_write      (req_write),
    .ack            (ack),
    .rsp_rdata      (rsp_rdata),
    .rsp_slverr     (rsp_slverr),
    .cfg_enable     (cfg_enable),
    .cfg_n          (cfg_n),
    .cfg_r          (cfg_r),
    .cfg_d          (cfg_d),
    .cfg_dtu_period (cfg_dtu_period),
    .cfg_dint_delay (cfg_dint_delay),
    .cfg_start_sid  (cfg_start_sid),
    .cfg_wait       (cfg_wait),
    .cfg_giveup     (cfg_giveup),
    .cfg_payload    (cfg_payload),
    .cfg_pages      (cfg_pages),
    .line_busy      (line_busy),
    .exp_sid        (exp_sid),
    .ev_good        (ev_good),
    .ev_bad         (ev_bad),
    .ev_late        (ev_late),
    .ev_overrun     (ev_overrun),
    .ev_noroom      (ev_noroom),
    .ev_dup         (ev_dup),
    .ev_lost        (ev_lost),
    .ev_lost_n      (ev_lost_n),
    .ev_cw_fixed    (ev_cw_fixed),
    .ev_cw_fail     (ev_cw_fail),
    .ev_framing     (ev_framing),
    .ev_contract    (ev_contract)
  );

  assign ev_contract = ev_contract_line | ev_contract_tracker;

  // west edge
  logic [1:0]  cap_valid;
  logic [15:0] cap_data;
  logic [1:0]  cap_line;
  logic        cap_start;

  fin_capture u_fin_capture (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .fin_data  (fin_data),
    .fin_valid (fin_valid),
    .fin_line  (fin_line),
    .fin_start (fin_start),
    .cap_valid (cap_valid),
    .cap_data  (cap_data),
    .cap_line  (cap_line),
    .cap_start (cap_start)
  );

  // deinterleavers, one per line
  logic [3:0]        rd_busy;
  logic [3:0][10:0]  rd_index;
  logic [3:0]        blk_done;
  logic [3:0][TAG_BITS-1:0] blk_tag;
  logic [3:0][9:0]   blk_wm1;
  logic [3:0][9:0]   blk_stride;
  logic [3:0]        wr_active;
  logic [3:0]        wr_start;
  logic [3:0][9:0]   wr_index;
  logic [3:0]        dtu_end;
  logic [3:0]        dtu_abort;
  logic [3:0][TAG_BITS-1:0] dtu_tag;
  logic [3:0]        overrun;
  logic [3:0][TAG_BITS-1:0] overrun_tag;
  logic [3:0]        dint_busy;
  logic [3:0][TAGS-1:0] tag_taken;
  logic [3:0]        ram_b_ren;
  logic [3:0][9:0]   ram_b_addr;
  logic [3:0][31:0]  ram_b_dout;
  logic [3:0]        line_clock;
  logic [3:0]        line_gate_enable;

  for (genvar line = 0; line < 4; line++) begin : g_line
    logic        ram_a_wen;
    logic [9:0]  ram_a_addr;
    logic [31:0] ram_a_din;
    logic        line_selected;

    assign line_selected = cap_line == 2'(line);

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        line_gate_enable[line] <= 1'b0;
      end else begin
        line_gate_enable[line] <= cfg_enable[line] | dint_busy[line] | rd_busy[line];
      end
    end

    // The gate also opens on the enable itself, one cycle ahead of its registered copy, and while
    // the core is in reset, so that every flop behind it sees the reset with clock edges running.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_gate_enable[line] | cfg_enable[line] | !core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (line_clock[line])
    );

    dint_line u_dint_line (
      .clk            (line_clock[line]),
      .free_clk       (clk),
      .rst_n          (core_rst_n),
      .cfg_enable     (cfg_enable[line]),
      .cfg_n          (cfg_n[line]),
      .cfg_d          (cfg_d[line]),
      .cfg_dtu_period (cfg_dtu_period[line]),
      .in_valid       (line_selected ? cap_valid : 2'b00),
      .in_data        (cap_data),
      .in_start       (line_selected & cap_start),
      .rd_busy        (rd_busy[line]),
      .rd_index       (rd_index[line]),
      .tag_taken      (tag_taken[line]),
      .ram_a_wen      (ram_a_wen),
      .ram_a_addr     (ram_a_addr),
      .ram_a_din      (ram_a_din),
      .blk_done       (blk_done[line]),
      .blk_tag        (blk_tag[line]),
      .blk_wm1        (blk_wm1[line]),
      .blk_stride     (blk_stride[line]),
      .wr_active      (wr_active[line]),
      .wr_start       (wr_start[line]),
      .wr_index       (wr_index[line]),
      .dtu_end        (dtu_end[line]),
      .dtu_abort      (dtu_abort[line]),
      .dtu_tag        (dtu_tag[line]),
      .overrun        (overrun[line]),
      .overrun_tag    (overrun_tag[line]),
      .framing        (ev_framing[line]),
      .contract       (ev_contract_line[line]),
      .busy           (dint_busy[line])
    );

    sram_2p_1024x32 u_ram (
      .clk    (line_clock[line]),
      .a_wen  (ram_a_wen),
      .a_addr (ram_a_addr),
      .a_din  (ram_a_din),
      .b_ren  (ram_b_ren[line]),
      .b_addr (ram_b_addr[line]),
      .b_dout (ram_b_dout[line])
    );
  end

  // read-out into the lanes' rings
  logic [LANES-1:0]        rw_valid;
  logic [LANES-1:0][1:0]   rw_line;
  logic [LANES-1:0][31:0]  rw_data;
  logic [LANES-1:0]        rw_first;
  logic [LANES-1:0][TAG_BITS-1:0] rw_tag;
  logic [LANES-1:0][3:0]   rw_cw;
  logic [LANES-1:0]        rw_last_cw;
  logic [LANES-1:0]        ring_pop;
  logic [LANES-1:0][1:0]   ring_pop_line;
  logic [3:0]              blk_lost;
  logic [3:0][TAG_BITS-1:0] blk_lost_tag;
  logic [3:0]              urgent_crit;
  logic [3:0][3:0]         urgent_order;
  logic [3:0][3:0]         line_order;

  dint_readout u_dint_readout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_d         (cfg_d),
    .cfg_n         (cfg_n),
    .cfg_dtu_period (cfg_dtu_period),
    .blk_done      (blk_done),
    .blk_tag       (blk_tag),
    .blk_wm1       (blk_wm1),
    .blk_stride    (blk_stride),
    .wr_active     (wr_active),
    .wr_start      (wr_start),
    .wr_index      (wr_index),
    .ram_b_dout    (ram_b_dout),
    .ram_b_ren     (ram_b_ren),
    .ram_b_addr    (ram_b_addr),
    .rd_busy       (rd_busy),
    .rd_index      (rd_index),
    .blk_lost      (blk_lost),
    .blk_lost_tag  (blk_lost_tag),
    .urgent_crit   (urgent_crit),
    .urgent_order  (urgent_order),
    .line_order    (line_order),
    .rw_valid      (rw_valid),
    .rw_line       (rw_line),
    .rw_data       (rw_data),
    .rw_first      (rw_first),
    .rw_tag        (rw_tag),
    .rw_cw         (rw_cw),
    .rw_last_cw    (rw_last_cw),
    .ring_pop      (ring_pop),
    .ring_pop_line (ring_pop_line)
  );

  // decoder lanes
  logic [LANES-1:0]        pw_valid;
  logic [LANES-1:0][1:0]   pw_line;
  logic [LANES-1:0][TAG_BITS-1:0] pw_tag;
  logic [LANES-1:0][11:0]  pw_offset;
  logic [LANES-1:0][31:0]  pw_data;
  logic [LANES-1:0][3:0]   pw_mask;
  logic [LANES-1:0]        pw_ready;
  logic [LANES-1:0]        cr_valid;
  logic [LANES-1:0][1:0]   cr_line;
  logic [LANES-1:0][TAG_BITS-1:0] cr_tag;
  logic [LANES-1:0][11:0]  cr_offset;
  logic [LANES-1:0][7:0]   cr_value;
  logic [LANES-1:0]        cr_ready;
  logic [LANES-1:0]        cr_idle;
  logic [LANES-1:0]        cd_valid;
  logic [LANES-1:0][1:0]   cd_line;
  logic [LANES-1:0][TAG_BITS-1:0] cd_tag;
  logic [LANES-1:0][3:0]   cd_cw;
  logic [LANES-1:0]        cd_last_cw;
  logic [LANES-1:0]        cd_ok;
  logic [LANES-1:0]        cd_fixed;
  logic [LANES-1:0][11:0]  cd_sid;
  logic                    any_line_active;
  logic                    back_gate_enable;
  logic                    back_clock;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      any_line_active <= 1'b0;
    end else begin
      any_line_active <= |(cfg_enable | line_busy | dint_busy | rd_busy);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (any_line_active | (|cfg_enable) | !core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (lane_clock)
    );

    fec_lane u_lane (
      .clk           (lane_clock),
      .free_clk      (clk),
      .rst_n         (core_rst_n),
      .cfg_n         (cfg_n),
      .cfg_r         (cfg_r),
      .rw_valid      (rw_valid[lane]),
      .rw_line       (rw_line[lane]),
      .rw_data       (rw_data[lane]),
      .rw_first      (rw_first[lane]),
      .rw_tag        (rw_tag[lane]),
      .rw_cw         (rw_cw[lane]),
      .rw_last_cw    (rw_last_cw[lane]),
      .ring_pop      (ring_pop[lane]),
      .ring_pop_line (ring_pop_line[lane]),
      .urgent_crit   (urgent_crit),
      .urgent_order  (urgent_order),
      .line_order    (line_order),
      .pw_valid      (pw_valid[lane]),
      .pw_line       (pw_line[lane]),
      .pw_tag        (pw_tag[lane]),
      .pw_offset     (pw_offset[lane]),
      .pw_data       (pw_data[lane]),
      .pw_mask       (pw_mask[lane]),
      .pw_ready      (pw_ready[lane]),
      .cr_valid      (cr_valid[lane]),
      .cr_line       (cr_line[lane]),
      .cr_tag        (cr_tag[lane]),
      .cr_offset     (cr_offset[lane]),
      .cr_value      (cr_value[lane]),
      .cr_ready      (cr_ready[lane]),
      .cr_idle       (cr_idle[lane]),
      .cd_valid      (cd_valid[lane]),
      .cd_line       (cd_line[lane]),
      .cd_tag        (cd_tag[lane]),
      .cd_cw         (cd_cw[lane]),
      .cd_last_cw    (cd_last_cw[lane]),
      .cd_ok         (cd_ok[lane]),
      .cd_fixed      (cd_fixed[lane]),
      .cd_sid        (cd_sid[lane])
    );
  end

  // tracker, reorder pool and egress share one gated clock
  assign back_gate_enable = any_line_active | (|cfg_enable) | !core_rst_n;

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (back_clock)
  );

  logic [3:0][TAGS-1:0]  slot_owned;
  logic [3:0][TAGS-1:0][3:0] slot_of;
  logic                  short_valid;
  logic [1:0]            short_line;
  logic [TAG_BITS-1:0]   short_tag;
  logic [3:0]            discard_valid;
  logic [3:0][3:0]       discard_slot;
  logic                  lookup_valid;
  logic [1:0]            lookup_line;
  logic [3:0]            lookup_slot;
  logic [3:0]            lookup_index;
  logic                  lookup_done;
  logic                  lookup_hit;
  logic [5:0]            lookup_page;
  logic                  page_free_valid;
  logic [5:0]            page_free;
  logic                  release_valid;
  logic [1:0]            release_line;
  logic [3:0]            release_slot;
  logic                  release_ready;
  logic                  free_valid;
  logic [1:0]            free_line;
  logic [3:0]            free_slot;
  logic                  egress_read;
  logic [10:0]           egress_address;
  logic                  egress_taken;
  logic                  egress_data_valid;
  logic [63:0]           egress_data;

  dtu_tracker #(
    .LANES (LANES)
  ) u_dtu_tracker (
    .clk            (back_clock),
    .rst_n          (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_n          (cfg_n),
    .cfg_d          (cfg_d),
    .cfg_dint_delay (cfg_dint_delay),
    .cfg_start_sid  (cfg_start_sid),
    .cfg_wait       (cfg_wait),
    .cfg_giveup     (cfg_giveup),
    .dtu_open       (dint_busy),
    .dtu_end        (dtu_end),
    .dtu_tag        (dtu_tag),
    .overrun        (overrun),
    .overrun_tag    (overrun_tag),
    .blk_lost       (blk_lost),
    .blk_lost_tag   (blk_lost_tag),
    .cd_valid       (cd_valid),
    .cd_line        (cd_line),
    .cd_tag         (cd_tag),
    .cd_cw          (cd_cw),
    .cd_ok          (cd_ok),
    .cd_fixed       (cd_fixed),
    .cd_sid         (cd_sid),
    .slot_owned     (slot_owned),
    .slot_of        (slot_of),
    .short_valid    (short_valid),
    .short_line     (short_line),
    .short_tag      (short_tag),
    .discard_valid  (discard_valid),
    .discard_slot   (discard_slot),
    .tag_taken      (tag_taken),
    .release_valid  (release_valid),
    .release_line   (release_line),
    .release_slot   (release_slot),
    .release_ready  (release_ready),
    .free_valid     (free_valid),
    .free_line      (free_line),
    .free_slot      (free_slot),
    .ack_valid      (ack_valid),
    .ack_sid        (ack_sid),
    .ack_good       (ack_good),
    .ack_sid_valid  (ack_sid_valid),
    .line_busy      (line_busy),
    .exp_sid        (exp_sid),
    .ev_good        (ev_good),
    .ev_bad         (ev_bad),
    .ev_late        (ev_late),
    .ev_overrun     (ev_overrun),
    .ev_noroom      (ev_noroom),
    .ev_dup         (ev_dup),
    .ev_lost        (ev_lost),
    .ev_lost_n      (ev_lost_n),
    .ev_cw_fixed    (ev_cw_fixed),
    .ev_cw_fail     (ev_cw_fail),
    .ev_contract    (ev_contract_tracker)
  );

  reorder_buffer #(
    .LANES (LANES)
  ) u_reorder_buffer (
    .clk               (back_clock),
    .rst_n             (core_rst_n),
    .slot_owned        (slot_owned),
    .slot_of           (slot_of),
    .short_valid       (short_valid),
    .short_line        (short_line),
    .short_tag         (short_tag),
    .discard_valid     (discard_valid),
    .discard_slot      (discard_slot),
    .pw_valid          (pw_valid),
    .pw_line           (pw_line),
    .pw_tag            (pw_tag),
    .pw_offset         (pw_offset),
    .pw_data           (pw_data),
    .pw_mask           (pw_mask),
    .pw_ready          (pw_ready),
    .cr_valid          (cr_valid),
    .cr_line           (cr_line),
    .cr_tag            (cr_tag),
    .cr_offset         (cr_offset),
    .cr_value          (cr_value),
    .cr_ready          (cr_ready),
    .cr_idle           (cr_idle),
    .lookup_valid      (lookup_valid),
    .lookup_line       (lookup_line),
    .lookup_slot       (lookup_slot),
    .lookup_index      (lookup_index),
    .lookup_done       (lookup_done),
    .lookup_hit        (lookup_hit),
    .lookup_page       (lookup_page),
    .egress_read       (egress_read),
    .egress_address    (egress_address),
    .egress_taken      (egress_taken),
    .egress_data_valid (egress_data_valid),
    .egress_data       (egress_data),
    .page_free_valid   (page_free_valid),
    .page_free         (page_free)
  );

  axis_egress u_axis_egress (
    .clk             (back_clock),
    .rst_n           (core_rst_n),
    .cfg_payload     (cfg_payload),
    .release_valid   (release_valid),
    .release_line    (release_line),
    .release_slot    (release_slot),
    .release_ready   (release_ready),
    .free_valid      (free_valid),
    .free_line       (free_line),
    .free_slot       (free_slot),
    .lookup_valid    (lookup_valid),
    .lookup_line     (lookup_line),
    .lookup_slot     (lookup_slot),
    .lookup_index    (lookup_index),
    .lookup_done     (lookup_done),
    .lookup_hit      (lookup_hit),
    .lookup_page     (lookup_page),
    .page_free_valid (page_free_valid),
    .page_free       (page_free),
    .read_valid      (egress_read),
    .read_address    (egress_address),
    .read_taken      (egress_taken),
    .read_data_valid (egress_data_valid),
    .read_data       (egress_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
