// Deinterleave read-out of the four lines
//
// A finished block is read back unit by unit in codeword order, two units per two-cycle step, and
// the two codewords of a row pair leave as 32-bit words for the two lanes. Every line keeps its own
// read pointer and step position, so the engine may change line at any step boundary without a
// bubble. Among lines whose target rings have room, the one with the least margin over its writer
// goes first, and the lanes are told which line is closest to an overrun so that they drain its rings
// first. A finished block waits in a one-entry pending register until its first step.
module dint_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][4:0]  cfg_d,
  input  logic [3:0][7:0]  cfg_n,
  input  logic [3:0]       blk_done,
  input  logic [3:0][1:0]  blk_tag,
  input  logic [3:0][9:0]  blk_wm1,
  input  logic [3:0][9:0]  blk_stride,
  input  logic [3:0]       wr_active,
  input  logic [3:0][9:0]  wr_index,
  input  logic [3:0][31:0] ram_b_dout,
  output logic [3:0]       ram_b_ren,
  output logic [3:0][9:0]  ram_b_addr,
  output logic [3:0]       rd_busy,
  output logic [3:0][10:0] rd_index,
  output logic [3:0]       blk_lost,
  output logic [3:0][1:0]  blk_lost_tag,
  output logic [3:0]       urgent_line,
  output logic [1:0]       rw_valid,
  output logic [1:0][1:0]  rw_line,
  output logic [1:0][31:0] rw_data,
  output logic [1:0]       rw_first,
  output logic [1:0][1:0]  rw_tag,
  output logic [1:0][3:0]  rw_cw,
  output logic [1:0]       rw_last_cw,
  input  logic [1:0]       ring_pop,
  input  logic [1:0][1:0]  ring_pop_line
);

  localparam int LINES = 4;
  localparam int LANES = 2;

  typedef struct packed {
    logic [1:0] line;
    logic       single_mode;
    logic       two_units;
    logic       send_odd;
    logic       lane;
    logic       first;
    logic [1:0] tag;
    logic [2:0] pair;
    logic       last_even;
    logic       last_odd;
  } step_t;

  // Line geometry
  logic [LINES-1:0] odd_depth;
  logic [LINES-1:0] odd_half_length;
  logic [LINES-1:0] single_mode;
  logic [LINES-1:0] odd_rows;
  logic [LINES-1:0] odd_units;
  logic [2:0]       last_pair [LINES];
  logic [5:0]       last_word [LINES];

  for (genvar line = 0; line < LINES; line++) begin : g_code
    assign odd_depth[line] = cfg_d[line][0];
    assign odd_half_length[line] = cfg_n[line][1] ^ cfg_n[line][0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_mode <= '0;
      odd_rows <= '0;
      odd_units <= '0;
      for (int line = 0; line < LINES; line++) begin
        last_pair[line] <= 3'd0;
        last_word[line] <= 6'd0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        single_mode[line] <= cfg_d[line] == 5'd1;
        odd_rows[line] <= odd_depth[line] && cfg_d[line] != 5'd1;
        odd_units[line] <= odd_half_length[line];
        last_pair[line] <= 3'((cfg_d[line] - 5'd1) >> 1);
        last_word[line] <= 6'((cfg_n[line] - 8'd1) >> 2);
      end
    end
  end

  // Block state
  logic [LINES-1:0] current_valid;
  logic [LINES-1:0] current_lane;
  logic [1:0]       current_tag [LINES];
  logic [9:0]       current_stride [LINES];
  logic [9:0]       current_wrap [LINES];
  logic [2:0]       current_pair [LINES];
  logic [5:0]       current_word [LINES];
  logic [LINES-1:0] pending_valid;
  logic [1:0]       pending_tag [LINES];
  logic [9:0]       pending_stride [LINES];
  logic [LINES-1:0] lane_next;
  logic [10:0]      read_count [LINES];
  logic [LINES-1:0] read_enable_delayed;
  logic [6:0]       free_words [LANES][LINES];
  logic [LINES-1:0] precede [LINES];
  step_t            read_step;
  step_t            data_step;
  logic [3:0]       stage_valid;

  // Next step of each line
  // A block whose blk_done arrives in this cycle may take its first step at once, because with D = 1
  // or 2 the writer reaches unit 0 of the following block only two cycles later.
  logic [LINES-1:0] fresh;
  logic [LINES-1:0] has_step;
  logic [LINES-1:0] step_lane;
  logic [1:0]       step_tag [LINES];
  logic [2:0]       step_pair [LINES];
  logic [5:0]       step_word [LINES];
  logic [LINES-1:0] step_last_pair;
  logic [LINES-1:0] step_last_word;
  logic [LINES-1:0] step_send_odd;
  logic [LINES-1:0] step_two_units;
  logic [LINES-1:0] room_even;
  logic [LINES-1:0] room_odd;
  logic [LINES-1:0] eligible;
  logic [9:0]       start_stride [LINES];
  logic [9:0]       start_wrap [LINES];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      fresh[line] = !current_valid[line] && !pending_valid[line] && blk_done[line];
      has_step[line] = current_valid[line] || pending_valid[line] || blk_done[line];
      step_lane[line] = current_valid[line] ? current_lane[line] : lane_next[line];
      if (current_valid[line]) begin
        step_tag[line] = current_tag[line];
      end else if (pending_valid[line]) begin
        step_tag[line] = pending_tag[line];
      end else begin
        step_tag[line] = blk_tag[line];
      end
      step_pair[line] = current_valid[line] ? current_pair[line] : 3'd0;
      step_word[line] = current_valid[line] ? current_word[line] : 6'd0;
      step_last_pair[line] = step_pair[line] == last_pair[line];
      step_last_word[line] = step_word[line] == last_word[line];
      step_send_odd[line] = !single_mode[line] && !(odd_rows[line] && step_last_pair[line]);
      step_two_units[line] = !single_mode[line] && !(odd_units[line] && step_last_word[line]);
      room_even[line] = free_words[step_lane[line]][line] != 7'd0;
      room_odd[line] = free_words[!step_lane[line]][line] != 7'd0;
      eligible[line] = has_step[line] && room_even[line] && (room_odd[line] || !step_send_odd[line]);
      start_stride[line] = pending_valid[line] ? pending_stride[line] : blk_stride[line];
      start_wrap[line] = blk_wm1[line] - start_stride[line];
    end
  end

  // Arbitration
  // A block that has not started is where the margin is smallest, so such lines go first and the
  // registered margin order, one cycle old, only ranks lines within each group.
  logic [LINES-1:0] urgent;
  logic [LINES-1:0] win;
  logic [LINES-1:0] grant;
  logic [LINES-1:0] promote;
  logic [LINES-1:0] second_read;
  logic [1:0]       grant_line;
  logic             step_granted;
  step_t            granted_step;

  assign urgent = pending_valid | blk_done;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      win[line] = eligible[line];
      for (int other = 0; other < LINES; other++) begin
        if (other != line && eligible[other]) begin
          if (urgent[other] && !urgent[line]) begin
            win[line] = 1'b0;
          end else if (urgent[other] == urgent[line] && !precede[line][other]) begin
            win[line] = 1'b0;
          end
        end
      end
    end
  end

  // A new step may be granted in any cycle except the first cycle of a step.
  assign grant = stage_valid[0] ? '0 : win;
  assign promote = grant & ~current_valid;
  assign step_granted = grant != '0;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      second_read[line] = stage_valid[0] && read_step.two_units && read_step.line == 2'(line);
    end
  end

  always_comb begin
    grant_line = 2'd0;
    for (int line = 0; line < LINES; line++) begin
      if (grant[line]) begin
        grant_line = 2'(line);
      end
    end
    granted_step.line = grant_line;
    granted_step.single_mode = single_mode[grant_line];
    granted_step.two_units = step_two_units[grant_line];
    granted_step.send_odd = step_send_odd[grant_line];
    granted_step.lane = step_lane[grant_line];
    granted_step.first = step_word[grant_line] == 6'd0;
    granted_step.tag = step_tag[grant_line];
    granted_step.pair = step_pair[grant_line];
    granted_step.last_even = single_mode[grant_line] || (odd_rows[grant_line] && step_last_pair[grant_line]);
    granted_step.last_odd = !single_mode[grant_line] && !odd_rows[grant_line] && step_last_pair[grant_line];
  end

  // Read pointers
  logic [9:0] address_step [LINES];
  logic [9:0] address_wrapped [LINES];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      address_step[line] = ram_b_addr[line] + current_stride[line];
      address_wrapped[line] = ram_b_addr[line] - current_wrap[line];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_b_ren <= '0;
      read_enable_delayed <= '0;
      for (int line = 0; line < LINES; line++) begin
        ram_b_addr[line] <= 10'd0;
        read_count[line] <= 11'd0;
      end
    end else begin
      read_enable_delayed <= ram_b_ren;
      for (int line = 0; line < LINES; line++) begin
        ram_b_ren[line] <= grant[line] || second_read[line];
        if (promote[line]) begin
          ram_b_addr[line] <= 10'd0;
          read_count[line] <= 11'd1;
        end else if (grant[line] || second_read[line]) begin
          if (read_count[line] == {1'b0, blk_wm1[line]}) begin
            ram_b_addr[line] <= blk_wm1[line];
          end else if (ram_b_addr[line] >= current_wrap[line]) begin
            ram_b_addr[line] <= address_wrapped[line];
          end else begin
            ram_b_addr[line] <= address_step[line];
          end
          read_count[line] <= read_count[line] + 11'd1;
        end
      end
    end
  end

  // Block bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= '0;
      current_lane <= '0;
      pending_valid <= '0;
      lane_next <= '0;
      blk_lost <= '0;
      for (int line = 0; line < LINES; line++) begin
        current_tag[line] <= 2'd0;
        current_stride[line] <= 10'd1;
        current_wrap[line] <= 10'd0;
        current_pair[line] <= 3'd0;
        current_word[line] <= 6'd0;
        pending_tag[line] <= 2'd0;
        pending_stride[line] <= 10'd1;
        blk_lost_tag[line] <= 2'd0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (promote[line]) begin
          current_tag[line] <= step_tag[line];
          current_stride[line] <= start_stride[line];
          current_wrap[line] <= start_wrap[line];
          current_lane[line] <= lane_next[line];
          lane_next[line] <= lane_next[line] ^ odd_depth[line];
        end
        if (grant[line]) begin
          if (step_last_word[line]) begin
            current_word[line] <= 6'd0;
            current_pair[line] <= step_pair[line] + 3'd1;
            current_valid[line] <= !step_last_pair[line];
          end else begin
            current_word[line] <= step_word[line] + 6'd1;
            current_pair[line] <= step_pair[line];
            current_valid[line] <= 1'b1;
          end
        end

        // A block that finishes while another still waits replaces it.
        blk_lost[line] <= blk_done[line] && pending_valid[line] && !promote[line];
        blk_lost_tag[line] <= pending_tag[line];
        if (blk_done[line] && !(grant[line] && fresh[line])) begin
          pending_valid[line] <= 1'b1;
          pending_tag[line] <= blk_tag[line];
          pending_stride[line] <= blk_stride[line];
        end else if (promote[line]) begin
          pending_valid[line] <= 1'b0;
        end
      end
    end
  end

  // Ring space
  logic [LINES-1:0] take [LANES];
  logic [LINES-1:0] give [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int line = 0; line < LINES; line++) begin
        take[lane][line] = grant[line] && (step_lane[line] == 1'(lane) || step_send_odd[line]);
        give[lane][line] = ring_pop[lane] && ring_pop_line[lane] == 2'(line);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int line = 0; line < LINES; line++) begin
          free_words[lane][line] <= 7'd64;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int line = 0; line < LINES; line++) begin
          if (take[lane][line] && !give[lane][line]) begin
            free_words[lane][line] <= free_words[lane][line] - 7'd1;
          end else if (give[lane][line] && !take[lane][line]) begin
            free_words[lane][line] <= free_words[lane][line] + 7'd1;
          end
        end
      end
    end
  end

  // Margins
  // An idle writer counts as standing at unit 0, where it restarts. The order between lines is taken
  // from the previous cycle to keep the subtract and compare out of the grant path. Ties go to the
  // lower line.
  logic [10:0]        read_position [LINES];
  logic signed [11:0] margin [LINES];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      read_position[line] = urgent[line] ? 11'd0 : read_count[line];
      if (wr_active[line]) begin
        margin[line] = $signed({1'b0, read_position[line]}) - $signed({2'b00, wr_index[line]});
      end else begin
        margin[line] = $signed({1'b0, read_position[line]});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < LINES; line++) begin
        precede[line] <= '0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        for (int other = 0; other < LINES; other++) begin
          if (other > line) begin
            precede[line][other] <= margin[line] <= margin[other];
          end else begin
            precede[line][other] <= margin[line] < margin[other];
          end
        end
      end
    end
  end

  // Most urgent line for the lanes
  // Only a line whose next block is being written can be overrun, and we name it to the lanes only
  // once its margin is below 128 units (256 cycles at the full pair rate). Earlier, it would hold
  // off the other lines' codewords for no gain. The lanes see this two cycles after the margins,
  // which is ample against writers that gain at most half a unit per cycle.
  logic [LINES-1:0] close;
  logic [LINES-1:0] at_risk;
  logic [LINES-1:0] least_margin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        close[line] <= wr_active[line] && margin[line] < 12'sd128;
      end
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      at_risk[line] = close[line] && (current_valid[line] || pending_valid[line]);
    end
    for (int line = 0; line < LINES; line++) begin
      least_margin[line] = at_risk[line];
      for (int other = 0; other < LINES; other++) begin
        if (other != line && at_risk[other] && !precede[line][other]) begin
          least_margin[line] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent_line <= '0;
    end else begin
      urgent_line <= least_margin;
    end
  end

  // Step pipeline
  // Stages 0 and 1 are the two read cycles, unit 0 is usable in stage 2 and unit 1 in stage 3. Steps
  // are at least two cycles apart, so one descriptor serves the read stages and one the data stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'b0000;
      read_step <= '0;
      data_step <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], step_granted};
      if (step_granted) begin
        read_step <= granted_step;
      end
      if (stage_valid[1]) begin
        data_step <= read_step;
      end
    end
  end

  // Word packing
  logic [31:0] unit_low;
  logic [31:0] unit_high;
  logic [31:0] even_word;
  logic [31:0] odd_word;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      unit_low <= ram_b_dout[data_step.line];
    end
  end

  assign unit_high = data_step.two_units ? ram_b_dout[data_step.line] : 32'd0;
  assign even_word = data_step.single_mode
                   ? unit_low
                   : {unit_high[23:16], unit_high[7:0], unit_low[23:16], unit_low[7:0]};
  assign odd_word = {unit_high[31:24], unit_high[15:8], unit_low[31:24], unit_low[15:8]};

  // Lane outputs
  logic [LANES-1:0] even_lane;

  assign even_lane = data_step.lane ? 2'b10 : 2'b01;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rw_valid <= '0;
      rw_line <= '0;
      rw_first <= '0;
      rw_tag <= '0;
      rw_cw <= '0;
      rw_last_cw <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        rw_valid[lane] <= stage_valid[3] && (even_lane[lane] || data_step.send_odd);
        rw_line[lane] <= data_step.line;
        rw_first[lane] <= data_step.first;
        rw_tag[lane] <= data_step.tag;
        rw_cw[lane] <= {data_step.pair, !even_lane[lane]};
        rw_last_cw[lane] <= even_lane[lane] ? data_step.last_even : data_step.last_odd;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rw_data[lane] <= even_lane[lane] ? even_word : odd_word;
    end
  end

  // Overrun view for the writers
  // While the newest block waits unread, every write of the line hits it, so rd_index reads 0 then.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      rd_index[line] = pending_valid[line] ? 11'd0 : read_count[line];
      rd_busy[line] = current_valid[line] || pending_valid[line] || ram_b_ren[line]
                   || read_enable_delayed[line];
    end
  end

endmodule
