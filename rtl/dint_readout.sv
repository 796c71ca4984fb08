// Deinterleave read-out of the four lines
//
// A finished block is read back unit by unit in codeword order, two units per two-cycle step, and
// the two codewords of a row pair leave as 32-bit words for the two lanes. Every line keeps its own
// read pointer and step position, so the engine may change line at any step boundary without a
// bubble. The unpaired codeword of a block at odd D goes to the lane that the previous such block
// of any line did not take, so lines of one odd depth load both lanes alike in every round. Among
// lines whose target rings have room, a line whose next block could reach its unread units within
// 256 cycles goes first, least slack first, and the others go oldest block first. The lanes get
// the lines' slack, which lines are critical, and one order of all lines that puts the oldest work
// first.
module dint_readout
  import fec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0][4:0]          cfg_d,
  input  logic [3:0][7:0]          cfg_n,
  input  logic [3:0][15:0]         cfg_dtu_period,
  input  logic [3:0]               blk_done,
  input  logic [3:0][TAG_BITS-1:0] blk_tag,
  input  logic [3:0][9:0]          blk_wm1,
  input  logic [3:0][9:0]          blk_stride,
  input  logic [3:0]               wr_active,
  input  logic [3:0]               wr_start,
  input  logic [3:0][9:0]          wr_index,
  input  logic [3:0][31:0]         ram_b_dout,
  output logic [3:0]               ram_b_ren,
  output logic [3:0][9:0]          ram_b_addr,
  output logic [3:0]               rd_busy,
  output logic [3:0][10:0]         rd_index,
  output logic [3:0]               blk_lost,
  output logic [3:0][TAG_BITS-1:0] blk_lost_tag,
  output logic [3:0]               urgent_crit,
  output logic [3:0][3:0]          urgent_order,
  output logic [3:0][3:0]          line_order,
  output logic [1:0]               rw_valid,
  output logic [1:0][1:0]          rw_line,
  output logic [1:0][31:0]         rw_data,
  output logic [1:0]               rw_first,
  output logic [1:0][TAG_BITS-1:0] rw_tag,
  output logic [1:0][3:0]          rw_cw,
  output logic [1:0]               rw_last_cw,
  input  logic [1:0]               ring_pop,
  input  logic [1:0][1:0]          ring_pop_line
);

  localparam int LANES = 2;

  // slack in cycles below which a line is urgent, 128 units at the full pair rate
  localparam logic signed [13:0] URGENT = 14'sd256;

  typedef struct packed {
    logic [1:0]          line;
    logic                single_mode;
    logic                two_units;
    logic                send_odd;
    logic                lane;
    logic                first;
    logic [TAG_BITS-1:0] tag;
    logic [2:0]          pair;
    logic                last_even;
    logic                last_odd;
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
  logic [TAG_BITS-1:0] current_tag [LINES];
  logic [9:0]       current_stride [LINES];
  logic [9:0]       current_wrap [LINES];
  logic [2:0]       current_pair [LINES];
  logic [5:0]       current_word [LINES];
  logic [LINES-1:0] pending_valid;
  logic [TAG_BITS-1:0] pending_tag [LINES];
  logic [9:0]       pending_stride [LINES];
  logic             lane_next;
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
  logic [TAG_BITS-1:0] step_tag [LINES];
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
      step_lane[line] = current_valid[line] ? current_lane[line] : lane_next;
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
  // The order between lines is registered, so it is one cycle old. No step is granted in the cycle
  // after a grant, so the line just served is always ranked again from its new read position.
  logic [LINES-1:0] win;
  logic [LINES-1:0] grant;
  logic [LINES-1:0] promote;
  logic [LINES-1:0] finish;
  logic [LINES-1:0] second_read;
  logic [1:0]       grant_line;
  logic             step_granted;
  step_t            granted_step;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      win[line] = eligible[line];
      for (int other = 0; other < LINES; other++) begin
        if (other != line && eligible[other] && !precede[line][other]) begin
          win[line] = 1'b0;
        end
      end
    end
  end

  // A new step may be granted in any cycle except the first cycle of a step.
  assign grant = stage_valid[0] ? '0 : win;
  assign promote = grant & ~current_valid;
  assign finish = grant & step_last_word & step_last_pair;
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
      lane_next <= 1'b0;
      blk_lost <= '0;
      for (int line = 0; line < LINES; line++) begin
        current_tag[line] <= '0;
        current_stride[line] <= 10'd1;
        current_wrap[line] <= 10'd0;
        current_pair[line] <= 3'd0;
        current_word[line] <= 6'd0;
        pending_tag[line] <= '0;
        pending_stride[line] <= 10'd1;
        blk_lost_tag[line] <= '0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (promote[line]) begin
          current_tag[line] <= step_tag[line];
          current_stride[line] <= start_stride[line];
          current_wrap[line] <= start_wrap[line];
          current_lane[line] <= lane_next;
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
      // At most one block is promoted in a cycle, so one toggle serves every line.
      if (promote != '0 && odd_depth[grant_line])
        lane_next <= !lane_next;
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

  // Next start
  // start_wait counts down to the first cycle in which the line's next DTU may start, DTU_PERIOD
  // after its last start. wr_start comes two cycles after the start pair is on the pins, and the
  // ranking below is used a cycle after it is formed, so the count is loaded 4 short.
  logic [15:0] start_wait [LINES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < LINES; line++) begin
        start_wait[line] <= 16'd0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (wr_start[line]) begin
          start_wait[line] <= cfg_dtu_period[line] > 16'd4 ? cfg_dtu_period[line] - 16'd4 : 16'd0;
        end else if (start_wait[line] != 16'd0) begin
          start_wait[line] <= start_wait[line] - 16'd1;
        end
      end
    end
  end

  // Slack
  // Slack is the number of cycles, two per unit, that the line's next block needs at the full pair
  // rate to reach the first unread unit. Before that block starts, the wait for its start is added.
  // A line that holds no block is ranked as if its block had just ended, so that a block can take its
  // first step in the cycle it is handed over.
  logic [LINES-1:0]   has_block;
  logic [LINES-1:0]   must_go;
  logic [LINES-1:0]   writing;
  logic [11:0]        read_cycles [LINES];
  logic signed [13:0] write_lead [LINES];
  logic [13:0]        start_lead [LINES];
  logic signed [11:0] slack [LINES];
  logic [LINES-1:0]   urgent;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      has_block[line] = current_valid[line] || pending_valid[line];
      must_go[line] = current_valid[line] && pending_valid[line];
      writing[line] = has_block[line] && wr_active[line];
      read_cycles[line] = current_valid[line] ? {read_count[line], 1'b0} : 12'd0;
      write_lead[line] = $signed({2'b00, read_cycles[line]}) - $signed({3'b000, wr_index[line], 1'b0});
      start_lead[line] = {6'd0, start_wait[line][7:0]} + {2'b00, read_cycles[line]};
      if (writing[line]) begin
        slack[line] = write_lead[line][11:0];
        urgent[line] = must_go[line] || write_lead[line] < URGENT;
      end else begin
        slack[line] = $signed(start_lead[line][11:0]);
        urgent[line] = must_go[line]
                       || (start_wait[line][15:8] == 8'd0 && $signed(start_lead[line]) < URGENT);
      end
    end
  end

  // Ranking
  // Lines with a second block waiting come first, then urgent lines by slack, then the rest by the
  // age of their block, and ties go to the lower line. A line without a block ranks as the youngest.
  // The order is registered to keep the subtract and compare out of the grant path.
  logic [7:0]       age_before [8];
  logic [LINES-1:0] head_slot;
  logic [2:0]       head_age [LINES];
  logic [LINES-1:0] ahead [LINES];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      head_age[line] = {2'(line), head_slot[line]};
      ahead[line][line] = 1'b1;
    end
    for (int line = 0; line < LINES; line++) begin
      for (int other = line + 1; other < LINES; other++) begin
        if (must_go[line] != must_go[other]) begin
          ahead[line][other] = must_go[line];
        end else if (must_go[line]) begin
          ahead[line][other] = 1'b1;
        end else if (urgent[line] != urgent[other]) begin
          ahead[line][other] = urgent[line];
        end else if (urgent[line]) begin
          ahead[line][other] = slack[line] <= slack[other];
        end else begin
          ahead[line][other] = !has_block[other]
                            || (has_block[line] && age_before[head_age[line]][head_age[other]]);
        end
        ahead[other][line] = !ahead[line][other];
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
        precede[line] <= ahead[line];
      end
    end
  end

  // Block age
  // Each line has two age slots, one for the block being read and one for the block behind it, and
  // head_slot names the first. age_before[s][u] holds for slots s < u of different lines whether the
  // block in s came first. A block handed over is younger than every block held, and of two handed
  // over in one cycle the lower line counts as older.
  logic [LINES-1:0] entry_slot;
  logic [7:0]       entering;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      entry_slot[line] = head_slot[line] ^ (current_valid[line] || (pending_valid[line] && promote[line]));
    end
    for (int slot = 0; slot < 8; slot++) begin
      entering[slot] = blk_done[slot / 2] && entry_slot[slot / 2] == 1'(slot % 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= '0;
      for (int slot = 0; slot < 8; slot++) begin
        age_before[slot] <= '0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (finish[line]) begin
          head_slot[line] <= !head_slot[line];
        end
      end
      for (int slot = 0; slot < 8; slot++) begin
        for (int other = (slot / 2 + 1) * 2; other < 8; other++) begin
          if (entering[slot] || entering[other]) begin
            age_before[slot][other] <= !entering[slot] || entering[other];
          end
        end
      end
    end
  end

  // Line order for the lanes
  // A line is critical when its slack is below 128 cycles or a second block of it waits. A line whose
  // block the read-out holds has the slack above. A line whose block has been read out counts the
  // cycles until its next block can be overwritten: that block must be complete, at the full pair
  // rate, and the DTU after it started, no sooner than DTU_PERIOD after the last start. The lanes
  // must clear the line's rings by then, or the read-out of that block stalls on them. For a line with no DTU open the time to its next
  // start and the block's writing at the full pair rate are added. An idle line, with no block
  // here, no DTU open and no words in either ring, is never critical.
  //
  // Every line also has a place in one order, so that the lanes finish the oldest block first and
  // its DTU leaves the pool before the next round needs its pages. The order is, ties to the lower
  // line:
  // - due lines, with no block here and a DTU open whose block completes within 256 cycles at the
  //   full pair rate, soonest first;
  // - lines whose blocks have all been read out but whose rings hold words, by the same time;
  // - lines with a block here, oldest block first;
  // - the others.
  // A line that the order leaves behind keeps its rings full, so the read-out cannot read on and the
  // line's slack falls until it is critical at 128 cycles.
  //
  // Each lane takes, among the lines it can fetch from, the first critical line by slack, then the
  // first line in the order. So the lines behind the oldest block are read no faster than their
  // writers need, and every cycle the lanes have beyond that goes to the oldest block. The lanes see
  // the slack two cycles late, against writers that gain at most half a unit per cycle.
  logic [LINES-1:0]   ring_words;
  logic [LINES-1:0]   active;
  logic [10:0]        to_complete [LINES];
  logic signed [13:0] name_slack [LINES];
  logic signed [13:0] named_slack [LINES];
  logic signed [13:0] due_slack [LINES];
  logic signed [13:0] due_named [LINES];
  logic [LINES-1:0]   due;
  logic [LINES-1:0]   draining;
  logic [LINES-1:0]   holding;
  logic [LINES-1:0]   critical;
  logic [LINES-1:0]   older [LINES];
  logic [3:0][3:0]    lane_first;
  logic [3:0][3:0]    close_order;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      ring_words[line] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (free_words[lane][line] != 7'd64)
          ring_words[line] = 1'b1;
      end
      active[line] = wr_active[line] || ring_words[line];
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      to_complete[line] = {blk_wm1[line] - wr_index[line], 1'b0};
      if (must_go[line])
        name_slack[line] = -14'sd4096;
      else if (has_block[line])
        name_slack[line] = 14'(slack[line]);
      else if (start_wait[line][15:8] != 8'd0)
        name_slack[line] = 14'sd4095;
      else if (wr_active[line])
        name_slack[line] = {3'b000, to_complete[line]} > {6'd0, start_wait[line][7:0]}
                           ? $signed({3'b000, to_complete[line]}) : $signed({6'd0, start_wait[line][7:0]});
      else
        name_slack[line] = $signed({6'd0, start_wait[line][7:0]}) + $signed({3'b000, blk_wm1[line], 1'b0}) + 14'sd2;
      if (!has_block[line] && wr_active[line])
        due_slack[line] = $signed({3'b000, to_complete[line]});
      else
        due_slack[line] = name_slack[line];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
      draining <= '0;
      holding <= '0;
      critical <= '0;
      for (int line = 0; line < LINES; line++) begin
        named_slack[line] <= 14'sd0;
        due_named[line] <= 14'sd0;
        older[line] <= '0;
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        named_slack[line] <= name_slack[line];
        due[line] <= !has_block[line] && active[line] && due_slack[line] < URGENT;
        due_named[line] <= due_slack[line];
        draining[line] <= !has_block[line] && ring_words[line];
        holding[line] <= has_block[line];
        critical[line] <= ((has_block[line] && urgent[line])
                           || (!has_block[line] && active[line] && name_slack[line] < URGENT))
                          && name_slack[line] < 14'sd128;
        for (int other = line + 1; other < LINES; other++)
          older[line][other] <= age_before[head_age[line]][head_age[other]];
      end
    end
  end

  // line before other, the lower line on a tie
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      close_order[line][line] = 1'b0;
      lane_first[line][line] = 1'b0;
      for (int other = line + 1; other < LINES; other++) begin
        close_order[line][other] = named_slack[line] <= named_slack[other];
        close_order[other][line] = !close_order[line][other];
        if (due[line] != due[other])
          lane_first[line][other] = due[line];
        else if (due[line])
          lane_first[line][other] = due_named[line] <= due_named[other];
        else if (draining[line] != draining[other])
          lane_first[line][other] = draining[line];
        else if (draining[line])
          lane_first[line][other] = due_named[line] <= due_named[other];
        else
          lane_first[line][other] = !holding[other] || (holding[line] && older[line][other]);
        lane_first[other][line] = !lane_first[line][other];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent_crit <= '0;
      urgent_order <= '0;
      line_order <= '0;
    end else begin
      urgent_crit <= critical;
      urgent_order <= close_order;
      line_order <= lane_first;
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
