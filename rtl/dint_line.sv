// Deinterleave writer of one line
//
// We keep a DTU in the line's RAM as units of two codewords by two columns and write a unit as soon
// as its last real byte arrives, holding the even column in a staging register until then. Unit m of
// a block goes to address m * stride mod (W-1), so each block lands in the words in the order the
// read-out takes the previous one, and the stride of the next block is the address of unit Dh.
// D = 1 is handled as two rows of ceil(N/2) columns, which yields the same four-byte units in order.
module dint_line
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst_n,
  input  logic                cfg_enable,
  input  logic [7:0]          cfg_n,
  input  logic [4:0]          cfg_d,
  input  logic [15:0]         cfg_dtu_period,
  input  logic [1:0]          in_valid,
  input  logic [15:0]         in_data,
  input  logic                in_start,
  input  logic                rd_busy,
  input  logic [10:0]         rd_index,
  input  logic [TAGS-1:0]     tag_taken,
  output logic                ram_a_wen,
  output logic [9:0]          ram_a_addr,
  output logic [31:0]         ram_a_din,
  output logic                blk_done,
  output logic [TAG_BITS-1:0] blk_tag,
  output logic [9:0]          blk_wm1,
  output logic [9:0]          blk_stride,
  output logic                wr_active,
  output logic                wr_start,
  output logic [9:0]          wr_index,
  output logic                dtu_end,
  output logic                dtu_abort,
  output logic [TAG_BITS-1:0] dtu_tag,
  output logic                overrun,
  output logic [TAG_BITS-1:0] overrun_tag,
  output logic                framing,
  output logic                contract,
  output logic                busy
);

  // Block geometry
  logic [4:0]  last_row;
  logic [4:0]  second_last_row;
  logic        single_mode;
  logic        odd_length;
  logic [7:0]  last_column;
  logic        short_column;
  logic [3:0]  row_pairs;
  logic [7:0]  column_pairs;
  logic [9:0]  last_unit;
  logic [9:0]  second_last_unit;

  logic [7:0]  n_minus_one;
  logic [5:0]  d_plus_one;
  logic [9:0]  unit_product;

  assign n_minus_one = cfg_n - 8'd1;
  assign d_plus_one = {1'b0, cfg_d} + 6'd1;
  assign unit_product = {6'd0, row_pairs} * {2'd0, column_pairs};

  // The geometry is clocked by the free clock, because the line's gated clock stops while the line
  // is disabled and a start may come in the cycle the enable takes effect. It settles three cycles
  // after a CODE write, and the register file sets an enable at least 11 cycles after that write.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= 5'd0;
      second_last_row <= 5'd0;
      single_mode <= 1'b0;
      odd_length <= 1'b0;
      last_column <= 8'd0;
      short_column <= 1'b0;
      row_pairs <= 4'd0;
      column_pairs <= 8'd0;
      last_unit <= 10'd0;
      second_last_unit <= 10'd0;
    end else begin
      single_mode <= cfg_d == 5'd1;
      odd_length <= cfg_d[0] && cfg_n[0];
      short_column <= cfg_d <= 5'd2;
      if (cfg_d == 5'd1) begin
        last_row <= 5'd1;
        second_last_row <= 5'd0;
        last_column <= {1'b0, n_minus_one[7:1]};
        row_pairs <= 4'd1;
      end else begin
        last_row <= cfg_d - 5'd1;
        second_last_row <= cfg_d - 5'd2;
        last_column <= n_minus_one;
        row_pairs <= 4'(d_plus_one >> 1);
      end
      column_pairs <= {1'b0, last_column[7:1]} + 8'd1;
      // W = 1024 wraps to 0 here, which still gives W-1 and W-2
      last_unit <= unit_product - 10'd1;
      second_last_unit <= unit_product - 10'd2;
    end
  end

  // Line context
  logic        dtu_open;
  logic [4:0]  row;
  logic [7:0]  column;
  logic [9:0]  unit_index;
  logic [9:0]  unit_address;
  logic [9:0]  stride;
  logic [9:0]  stride_wrap;
  logic [9:0]  next_stride;
  logic [TAG_BITS-1:0] tag;
  logic        queue_valid;
  logic        queue_last_column;
  logic        queue_first_unit;
  logic [7:0]  queue_low;
  logic [7:0]  queue_high;
  logic [15:0] staging [8];
  logic [7:0]  staging_last;
  logic [7:0]  held_byte;
  logic        line_live;
  logic [15:0] spacing;
  logic        spacing_armed;
  logic [TAGS-1:0] taken_seen;
  logic        discard_held;

  // Input decode
  logic pair_valid;
  logic single_valid;
  logic start;
  logic data_cycle;

  assign pair_valid = in_valid == 2'b11;
  assign single_valid = in_valid == 2'b01;
  assign start = cfg_enable && in_start && pair_valid;
  assign data_cycle = cfg_enable && dtu_open && !start && (pair_valid || single_valid);

  // Byte position
  logic row_odd;
  logic at_last_row;
  logic at_second_last_row;
  logic column_odd;
  logic at_last_column;
  logic byte0_ends;
  logic byte1_ends;
  logic pair_taken;
  logic dtu_complete;
  logic discard;
  logic dropped;

  assign row_odd = row[0];
  assign at_last_row = row == last_row;
  assign at_second_last_row = row == second_last_row;
  assign column_odd = column[0];
  assign at_last_column = column == last_column;
  assign byte0_ends = odd_length && at_last_column && (single_mode ? row == 5'd0 : at_last_row);
  assign byte1_ends = !odd_length && at_last_column && at_second_last_row;
  assign pair_taken = data_cycle && pair_valid && !byte0_ends;
  assign dtu_complete = data_cycle && (byte0_ends || (pair_valid && byte1_ends));

  // A DTU ending while its tag is still taken is discarded here. It is not handed to the read-out and
  // keeps its tag for the next DTU. The stride moves on as usual, because no read depends on it.
  assign discard = dtu_complete && taken_seen[tag];

  // A lone byte is legal only as the last byte of an odd-length DTU, and a pair never reaches past
  // the end. Anything else is dropped and counted.
  assign dropped = cfg_enable
                && (in_valid == 2'b10
                 || (in_valid != 2'b00 && !start && !dtu_open)
                 || (start && dtu_open)
                 || (data_cycle && single_valid && !byte0_ends)
                 || (data_cycle && pair_valid && byte0_ends));

  // Unit completion
  // With odd D the pairs of an odd column are offset by one row, so byte 0 ends a unit with the
  // byte held from the previous pair, and the pair that reaches the last row ends a second unit.
  logic first_unit;
  logic second_unit;
  logic stage_write;
  logic straddle;
  logic hold_write;
  logic hold_first;

  assign first_unit = data_cycle
                   && (byte0_ends
                    || (pair_valid && (row_odd || (!at_last_row && (column_odd || at_last_column)))));
  assign second_unit = pair_taken && row_odd && at_second_last_row;
  assign straddle = pair_taken && !row_odd && at_last_row;
  assign stage_write = start
                    || (pair_taken && !row_odd && !at_last_row && !column_odd && !at_last_column);
  assign hold_write = straddle || (pair_taken && row_odd && !at_second_last_row);

  // With D <= 2 unit 0 waits a cycle in the write queue. A block that starts right after the previous
  // one would otherwise write unit 0 on the edge where a read-out busy with another line's step reads
  // it. Units of D <= 2 end at most every second pair, so the queue is always free here.
  assign hold_first = first_unit && short_column && unit_index == 10'd0 && !queue_valid;

  // Unit words
  logic [15:0] staged_pair;
  logic [7:0]  low_byte;
  logic [7:0]  high_byte;
  logic [31:0] first_word;

  assign staged_pair = staging[row[3:1]];
  assign low_byte = row_odd ? held_byte : in_data[7:0];
  assign high_byte = row_odd ? in_data[7:0] : (byte0_ends ? 8'h00 : in_data[15:8]);
  assign first_word = column_odd ? {high_byte, low_byte, staged_pair} : {16'h0000, high_byte, low_byte};

  // Write port
  // The queued unit always drains in the next cycle, because a pair that ends two units is followed
  // by an even column, where at most one unit ends per pair. A queued unit holds two bytes, the last
  // row of an odd column, a unit of the last column, or the second column of a held unit 0, whose
  // first column is still in staging then.
  logic        load;
  logic [31:0] queue_word;
  logic [31:0] load_word;
  logic        block_end;
  logic [9:0]  address_step;
  logic [9:0]  address_wrapped;
  logic [9:0]  address_next;
  logic        restart;

  always_comb begin
    if (queue_first_unit) begin
      queue_word = {queue_high, queue_low, staging[0]};
    end else if (queue_last_column) begin
      queue_word = {16'h0000, queue_high, queue_low};
    end else begin
      queue_word = {8'h00, queue_high, 8'h00, queue_low};
    end
  end

  assign load = queue_valid || (first_unit && !hold_first);
  assign load_word = queue_valid ? queue_word : first_word;
  assign block_end = load && unit_index == last_unit;
  assign address_step = unit_address + stride;
  assign address_wrapped = unit_address - stride_wrap;
  always_comb begin
    if (unit_index == second_last_unit) begin
      address_next = last_unit;
    end else if (unit_address >= stride_wrap) begin
      address_next = address_wrapped;
    end else begin
      address_next = address_step;
    end
  end

  // The stride chain starts again at 1 only once the read-out holds nothing of this line.
  assign restart = !cfg_enable && !rd_busy && !dtu_open && !queue_valid && !ram_a_wen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dtu_open <= 1'b0;
      row <= 5'd0;
      column <= 8'd0;
      queue_valid <= 1'b0;
      unit_index <= 10'd0;
      unit_address <= 10'd0;
      stride <= 10'd1;
      next_stride <= 10'd1;
      tag <= '0;
      ram_a_wen <= 1'b0;
      ram_a_addr <= 10'd0;
      blk_done <= 1'b0;
      overrun <= 1'b0;
      overrun_tag <= '0;
      dtu_end <= 1'b0;
      dtu_abort <= 1'b0;
      dtu_tag <= '0;
      framing <= 1'b0;
      contract <= 1'b0;
      wr_start <= 1'b0;
      line_live <= 1'b0;
      spacing <= 16'd0;
      spacing_armed <= 1'b0;
      taken_seen <= '0;
      discard_held <= 1'b0;
    end else begin
      // The tracker's view is a cycle old. A tag only becomes taken by this line's own dtu_end, so
      // the delay can only discard a DTU whose tag was freed in the last cycle.
      taken_seen <= tag_taken;
      // DTU framing
      if (!cfg_enable) begin
        dtu_open <= 1'b0;
      end else if (start) begin
        dtu_open <= 1'b1;
      end else if (dtu_complete) begin
        dtu_open <= 1'b0;
      end

      // The start pair fills rows 0 and 1 of column 0, which is the whole column for D <= 2.
      if (start) begin
        row <= short_column ? 5'd0 : 5'd2;
        column <= {7'd0, short_column};
      end else if (pair_taken) begin
        if (at_last_row) begin
          row <= 5'd1;
          column <= column + 8'd1;
        end else if (at_second_last_row) begin
          row <= 5'd0;
          column <= column + 8'd1;
        end else begin
          row <= row + 5'd2;
        end
      end

      // Write queue
      if (queue_valid) begin
        queue_valid <= first_unit;
      end else begin
        queue_valid <= second_unit || hold_first;
      end

      // Unit write and address step
      ram_a_wen <= load;
      overrun <= load && rd_busy && {1'b0, unit_index} >= rd_index;
      overrun_tag <= tag - TAG_BITS'(1);
      if (load) begin
        ram_a_addr <= unit_address;
        if (unit_index == {6'd0, row_pairs}) begin
          next_stride <= unit_address;
        end
        if (block_end) begin
          unit_index <= 10'd0;
          unit_address <= 10'd0;
          if (!discard && !discard_held)
            tag <= tag + TAG_BITS'(1);
          stride <= next_stride;
        end else begin
          unit_index <= unit_index + 10'd1;
          unit_address <= address_next;
        end
      end
      if (start) begin
        unit_index <= 10'd0;
        unit_address <= 10'd0;
      end
      if (restart) begin
        stride <= 10'd1;
      end

      // Events
      // The block is handed over with its last byte, one cycle before a queued last unit is
      // written, because the read-out takes that unit last and every cycle counts for small D.
      // A queued last unit is written in the cycle after the last byte.
      if (load && block_end)
        discard_held <= 1'b0;
      else if (discard)
        discard_held <= 1'b1;

      dtu_end <= dtu_complete && !discard;
      blk_done <= dtu_complete && !discard;
      dtu_abort <= dtu_open && (!cfg_enable || start);
      dtu_tag <= tag;
      framing <= dropped;
      wr_start <= start;

      // DTU spacing
      if (start) begin
        contract <= spacing_armed && spacing < cfg_dtu_period;
        spacing <= 16'd1;
        spacing_armed <= 1'b1;
      end else begin
        contract <= discard;
        if (!cfg_enable) begin
          spacing_armed <= 1'b0;
        end
        if (spacing_armed && spacing != 16'hFFFF) begin
          spacing <= spacing + 16'd1;
        end
      end

      if (start) begin
        line_live <= 1'b1;
      end else if (restart) begin
        line_live <= 1'b0;
      end
    end
  end

  // Wrap point of the address chain
  // It is on the free clock with the geometry, so that it is valid for the first unit after an enable.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      stride_wrap <= 10'd0;
    end else begin
      stride_wrap <= last_unit - stride;
    end
  end

  // Staging and write data
  always_ff @(posedge clk) begin
    if (stage_write) begin
      staging[start ? 3'd0 : row[3:1]] <= in_data;
    end
    if (straddle) begin
      staging_last <= in_data[7:0];
    end
    if (hold_write) begin
      held_byte <= in_data[15:8];
    end
    if (queue_valid && first_unit) begin
      queue_first_unit <= 1'b0;
      queue_last_column <= 1'b1;
      queue_low <= low_byte;
      queue_high <= high_byte;
    end else if (second_unit) begin
      queue_first_unit <= 1'b0;
      queue_last_column <= 1'b0;
      queue_low <= staging_last;
      queue_high <= in_data[15:8];
    end else if (hold_first) begin
      queue_first_unit <= 1'b1;
      queue_low <= low_byte;
      queue_high <= high_byte;
    end
    if (load) begin
      ram_a_din <= load_word;
    end
  end

`ifndef SYNTHESIS
  // Skipped staging entries
  // The last, unpaired even column leaves staging alone, because no read can return a write there. We
  // mark the entries it passes until they are written again, and no read may meet a mark. The marks
  // serve only this check, so synthesis leaves them out.
  logic [7:0] staging_skipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_skipped <= '0;
    end else begin
      if (stage_write)
        staging_skipped[start ? 3'd0 : row[3:1]] <= 1'b0;
      if (pair_taken && !row_odd && !at_last_row && !column_odd && at_last_column)
        staging_skipped[row[3:1]] <= 1'b1;
      // skipped entries never read
      if (!queue_valid && first_unit && !hold_first && column_odd)
        assert (!staging_skipped[row[3:1]]);
      if (queue_valid && queue_first_unit)
        assert (!staging_skipped[0]);
    end
  end
`endif

  // The next stride stays put until unit Dh of the following block, long after blk_done. A queued
  // last unit belongs to the block already handed over, so it does not count as writing.
  assign blk_tag = dtu_tag;
  assign blk_stride = next_stride;
  assign blk_wm1 = last_unit;
  assign wr_active = dtu_open;
  assign wr_index = unit_index;

  // The tail after a disable keeps the gated clock running until the stride chain has restarted.
  assign busy = dtu_open || queue_valid || ram_a_wen || (!cfg_enable && line_live);

endmodule
