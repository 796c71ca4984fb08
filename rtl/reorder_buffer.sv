// Reorder buffer with two 1024x64 banks, where word address bit 0 selects the bank.
// Each lane request is held, gets its word address a cycle later and then goes to its banks when they are
// free, with a correction write-back first, then a correction read, the payload writes (lane 0 first) and
// the egress read. A correction reads its word, XORs its byte when the data arrives three cycles later and
// writes the byte back with a one-byte mask. Requests for a DTU without a slot are taken and dropped.
module reorder_buffer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // slot map from the tracker, [line][tag]
  input  logic [3:0][3:0]        slot_owned,
  input  logic [3:0][3:0]        slot_valid,
  input  logic [3:0][3:0][10:0]  slot_addr,

  // payload writes
  input  logic [LANES-1:0]       pw_valid,
  input  logic [LANES-1:0][1:0]  pw_line,
  input  logic [LANES-1:0][1:0]  pw_tag,
  input  logic [LANES-1:0][11:0] pw_offset,
  input  logic [LANES-1:0][31:0] pw_data,
  input  logic [LANES-1:0][3:0]  pw_mask,
  output logic [LANES-1:0]       pw_ready,

  // corrections
  input  logic [LANES-1:0]       cr_valid,
  input  logic [LANES-1:0][1:0]  cr_line,
  input  logic [LANES-1:0][1:0]  cr_tag,
  input  logic [LANES-1:0][11:0] cr_offset,
  input  logic [LANES-1:0][7:0]  cr_value,
  output logic [LANES-1:0]       cr_ready,
  output logic [LANES-1:0]       cr_idle,

  // egress reads: a request stays up until egress_taken, one cycle after it went to the bank
  input  logic                   egress_read,
  input  logic [10:0]            egress_address,
  output logic                   egress_taken,
  output logic                   egress_data_valid,
  output logic [63:0]            egress_data
);

  // held requests
  logic [LANES-1:0]        pw_held;
  logic [LANES-1:0][1:0]   pw_held_line;
  logic [LANES-1:0][1:0]   pw_held_tag;
  logic [LANES-1:0][11:0]  pw_held_offset;
  logic [LANES-1:0][31:0]  pw_held_data;
  logic [LANES-1:0][3:0]   pw_held_mask;
  logic [LANES-1:0]        cr_held;
  logic [LANES-1:0][1:0]   cr_held_line;
  logic [LANES-1:0][1:0]   cr_held_tag;
  logic [LANES-1:0][11:0]  cr_held_offset;
  logic [LANES-1:0][7:0]   cr_held_value;

  // placed requests: word address known
  logic [LANES-1:0]        pw_placed;
  logic [LANES-1:0][10:0]  pw_word;
  logic [LANES-1:0][10:0]  pw_place;
  logic [LANES-1:0][10:0]  pw_next_word;
  logic [LANES-1:0][31:0]  pw_rotated;
  logic [LANES-1:0][11:0]  pw_window_mask;
  logic [LANES-1:0][1:0]   pw_banks;
  logic [LANES-1:0]        pw_slot_ok;
  logic [LANES-1:0]        pw_slot_lost;
  logic [LANES-1:0]        cr_placed;
  logic [LANES-1:0][10:0]  cr_word;
  logic [LANES-1:0][10:0]  cr_place;
  logic [LANES-1:0]        cr_slot_ok;
  logic [LANES-1:0]        cr_slot_lost;

  // arbitration
  logic [1:0]              bank_wanted;
  logic                    correction_claimed;
  logic [LANES-1:0]        pw_grant;
  logic [LANES-1:0]        pw_drop;
  logic [LANES-1:0]        cr_grant;
  logic [LANES-1:0]        cr_drop;
  logic [1:0]              next_read;
  logic [1:0]              next_write;
  logic [1:0][9:0]         next_address;
  logic [1:0][31:0]        next_data;
  logic [1:0][7:0]         next_byte_enable;
  logic                    egress_grant;

  // bank commands and read data
  logic [1:0]              command_read;
  logic [1:0]              command_write;
  logic [1:0][9:0]         command_address;
  logic [1:0][31:0]        command_data;
  logic [1:0][7:0]         command_byte_enable;
  logic [1:0][63:0]        bank_data;

  // correction pipeline: stage 0 is the address cycle, stage 2 sees the read data
  logic [2:0]              rmw_valid;
  logic [2:0][1:0]         rmw_lane;
  logic [2:0]              rmw_bank;
  logic [2:0][9:0]         rmw_address;
  logic [2:0][2:0]         rmw_byte;
  logic [2:0][7:0]         rmw_value;
  logic [63:0]             rmw_word;
  logic [7:0]              corrected;
  logic                    rmw_start;
  logic [1:0]              rmw_start_lane;
  logic                    rmw_start_bank;
  logic [9:0]              rmw_start_address;
  logic [2:0]              rmw_start_byte;
  logic [7:0]              rmw_start_value;

  // egress read pipeline
  logic [2:0]              egress_stage;
  logic [2:0]              egress_bank;

  // ---------------------------------------------------------------------------------------------
  // Held requests

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_held <= '0;
      pw_placed <= '0;
      cr_held <= '0;
      cr_placed <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (pw_valid[k] && !pw_held[k])
          pw_held[k] <= 1'b1;
        else if (pw_grant[k] || pw_drop[k])
          pw_held[k] <= 1'b0;
        if (pw_grant[k] || pw_drop[k])
          pw_placed[k] <= 1'b0;
        else if (pw_held[k] && pw_slot_ok[k])
          pw_placed[k] <= 1'b1;
        if (cr_valid[k] && !cr_held[k])
          cr_held[k] <= 1'b1;
        else if (cr_grant[k] || cr_drop[k])
          cr_held[k] <= 1'b0;
        if (cr_grant[k] || cr_drop[k])
          cr_placed[k] <= 1'b0;
        else if (cr_held[k] && cr_slot_ok[k])
          cr_placed[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (pw_valid[k] && !pw_held[k]) begin
        pw_held_line[k] <= pw_line[k];
        pw_held_tag[k] <= pw_tag[k];
        pw_held_offset[k] <= pw_offset[k];
        pw_held_data[k] <= pw_data[k];
        pw_held_mask[k] <= pw_mask[k];
      end
      if (cr_valid[k] && !cr_held[k]) begin
        cr_held_line[k] <= cr_line[k];
        cr_held_tag[k] <= cr_tag[k];
        cr_held_offset[k] <= cr_offset[k];
        cr_held_value[k] <= cr_value[k];
      end
      if (!pw_placed[k])
        pw_word[k] <= pw_place[k];
      if (!cr_placed[k])
        cr_word[k] <= cr_place[k];
    end
  end

  assign pw_ready = ~pw_held;
  assign cr_ready = ~cr_held;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      cr_idle[k] = !pw_held[k] && !cr_held[k];
      for (int s = 0; s < 3; s++) begin
        if (rmw_valid[s] && rmw_lane[s] == 2'(k))
          cr_idle[k] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Addresses and byte lanes

  // Four payload bytes may straddle two words, which always lie in different banks. Every write goes
  // to the bank as the same 32 bits twice over, so that byte j of a request, rotated by the offset,
  // sits at byte (offset + j) mod 8 of either word and the byte enables pick it out.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pw_slot_ok[k] = slot_valid[pw_held_line[k]][pw_held_tag[k]];
      pw_slot_lost[k] = !slot_owned[pw_held_line[k]][pw_held_tag[k]];
      pw_place[k] = slot_addr[pw_held_line[k]][pw_held_tag[k]] + 11'(pw_held_offset[k][11:3]);
      pw_next_word[k] = pw_word[k] + 11'd1;
      case (pw_held_offset[k][1:0])
        2'd1: pw_rotated[k] = {pw_held_data[k][23:0], pw_held_data[k][31:24]};
        2'd2: pw_rotated[k] = {pw_held_data[k][15:0], pw_held_data[k][31:16]};
        2'd3: pw_rotated[k] = {pw_held_data[k][7:0], pw_held_data[k][31:8]};
        default: pw_rotated[k] = pw_held_data[k];
      endcase
      pw_window_mask[k] = {8'd0, pw_held_mask[k]} << pw_held_offset[k][2:0];
      pw_banks[k] = 2'b00;
      if (|pw_window_mask[k][7:0])
        pw_banks[k][pw_word[k][0]] = 1'b1;
      if (|pw_window_mask[k][11:8])
        pw_banks[k][pw_next_word[k][0]] = 1'b1;
      cr_slot_ok[k] = slot_valid[cr_held_line[k]][cr_held_tag[k]];
      cr_slot_lost[k] = !slot_owned[cr_held_line[k]][cr_held_tag[k]];
      cr_place[k] = slot_addr[cr_held_line[k]][cr_held_tag[k]] + 11'(cr_held_offset[k][11:3]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Arbitration

  // A request yields to every higher-priority request for its bank, granted or not, so that all grants
  // come from registers in parallel.
  always_comb begin
    bank_wanted = 2'b00;
    correction_claimed = 1'b0;
    pw_grant = '0;
    pw_drop = '0;
    cr_grant = '0;
    cr_drop = '0;
    rmw_start = 1'b0;
    rmw_start_lane = 2'd0;
    rmw_start_bank = 1'b0;
    rmw_start_address = 10'd0;
    rmw_start_byte = 3'd0;
    rmw_start_value = 8'd0;
    next_read = 2'b00;
    next_write = 2'b00;
    next_address = '0;
    next_data = '0;
    next_byte_enable = '0;

    // correction write-back
    if (rmw_valid[2]) begin
      bank_wanted[rmw_bank[2]] = 1'b1;
      next_write[rmw_bank[2]] = 1'b1;
      next_address[rmw_bank[2]] = rmw_address[2];
      next_data[rmw_bank[2]] = {4{corrected}};
      next_byte_enable[rmw_bank[2]] = 8'd1 << rmw_byte[2];
    end

    // Correction reads, one per cycle. A lane's correction waits behind its own held payload write,
    // which must reach the bank first.
    for (int k = 0; k < LANES; k++) begin
      if (cr_held[k] && !pw_held[k]) begin
        if (!cr_placed[k] && cr_slot_lost[k]) begin
          cr_drop[k] = 1'b1;
        end else if (cr_placed[k] && !correction_claimed && !bank_wanted[cr_word[k][0]]) begin
          correction_claimed = 1'b1;
          cr_grant[k] = 1'b1;
          next_read[cr_word[k][0]] = 1'b1;
          next_address[cr_word[k][0]] = cr_word[k][10:1];
          rmw_start = 1'b1;
          rmw_start_lane = 2'(k);
          rmw_start_bank = cr_word[k][0];
          rmw_start_address = cr_word[k][10:1];
          rmw_start_byte = cr_held_offset[k][2:0];
          rmw_start_value = cr_held_value[k];
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (cr_held[k] && !pw_held[k] && cr_placed[k])
        bank_wanted[cr_word[k][0]] = 1'b1;
    end

    // payload writes
    for (int k = 0; k < LANES; k++) begin
      if (pw_held[k]) begin
        if (!pw_placed[k] && (pw_slot_lost[k] || pw_held_mask[k] == 4'd0)) begin
          pw_drop[k] = 1'b1;
        end else if (pw_placed[k] && (pw_banks[k] & bank_wanted) == 2'b00) begin
          pw_grant[k] = 1'b1;
          if (|pw_window_mask[k][7:0]) begin
            next_write[pw_word[k][0]] = 1'b1;
            next_address[pw_word[k][0]] = pw_word[k][10:1];
            next_data[pw_word[k][0]] = pw_rotated[k];
            next_byte_enable[pw_word[k][0]] = pw_window_mask[k][7:0];
          end
          if (|pw_window_mask[k][11:8]) begin
            next_write[pw_next_word[k][0]] = 1'b1;
            next_address[pw_next_word[k][0]] = pw_next_word[k][10:1];
            next_data[pw_next_word[k][0]] = pw_rotated[k];
            next_byte_enable[pw_next_word[k][0]] = {4'd0, pw_window_mask[k][11:8]};
          end
        end
        if (pw_placed[k])
          bank_wanted = bank_wanted | pw_banks[k];
      end
    end

    // egress read; the request still stands in the cycle after its grant
    egress_grant = egress_read && !egress_taken && !bank_wanted[egress_address[0]];
    if (egress_grant) begin
      next_read[egress_address[0]] = 1'b1;
      next_address[egress_address[0]] = egress_address[10:1];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Bank commands, registered at the macro pins

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read <= 2'b00;
      command_write <= 2'b00;
    end else begin
      command_read <= next_read;
      command_write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    command_address <= next_address;
    command_data <= next_data;
    command_byte_enable <= next_byte_enable;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_1p_1024x64 u_bank (
      .clk          (clk),
      .read_enable  (command_read[b]),
      .write_enable (command_write[b]),
      .address      (command_address[b]),
      .write_data   ({2{command_data[b]}}),
      .byte_enable  (command_byte_enable[b]),
      .read_data    (bank_data[b])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // Read pipelines

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= 3'b000;
      egress_stage <= 3'b000;
    end else begin
      rmw_valid <= {rmw_valid[1:0], rmw_start};
      egress_stage <= {egress_stage[1:0], egress_grant};
    end
  end

  always_ff @(posedge clk) begin
    rmw_lane <= {rmw_lane[1:0], rmw_start_lane};
    rmw_bank <= {rmw_bank[1:0], rmw_start_bank};
    rmw_address <= {rmw_address[1:0], rmw_start_address};
    rmw_byte <= {rmw_byte[1:0], rmw_start_byte};
    rmw_value <= {rmw_value[1:0], rmw_start_value};
    egress_bank <= {egress_bank[1:0], egress_address[0]};
  end

  assign rmw_word = bank_data[rmw_bank[2]];
  assign corrected = rmw_word[8*rmw_byte[2] +: 8] ^ rmw_value[2];

  assign egress_taken = egress_stage[0];
  assign egress_data_valid = egress_stage[2];
  assign egress_data = bank_data[egress_bank[2]];

endmodule
