// Corrections and codeword results in solver order. The Chien stage allocates a
// result slot and reserves t correction entries when it starts a codeword, so the
// search never stalls. A codeword's corrections stay tentative until its last
// position decides it, and a failed codeword withdraws them. A result is reported
// once its corrections and payload writes were accepted and none is in flight.
module correction_queue
  import fec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LINES-1:0][7:0]   payload_length,

  // allocation
  input  logic                    allocate,
  input  logic [1:0]              allocate_line,
  input  logic [TAG_BITS-1:0]     allocate_tag,
  input  logic [3:0]              allocate_cw,
  input  logic                    allocate_last_cw,
  input  logic [3:0]              allocate_sequence,
  input  logic [15:0]             allocate_header,
  input  logic [3:0]              allocate_limit,
  output logic                    allocate_ready,
  output logic [1:0]              allocate_slot,

  // search results
  input  logic                    event_valid,
  input  logic                    event_root,
  input  logic                    event_payload,
  input  logic [7:0]              event_position,
  input  logic [7:0]              event_value,
  input  logic                    event_last,
  input  logic                    event_ok,
  input  logic                    event_fixed,
  input  logic [1:0]              event_slot,

  // payload write in flight
  input  logic                    payload_busy,
  input  logic [3:0]              payload_sequence,

  // corrections
  output logic                    cr_valid,
  output logic [1:0]              cr_line,
  output logic [TAG_BITS-1:0]     cr_tag,
  output logic [11:0]             cr_offset,
  output logic [7:0]              cr_value,
  input  logic                    cr_ready,
  input  logic                    cr_idle,

  // codeword done
  output logic                    cd_valid,
  output logic [1:0]              cd_line,
  output logic [TAG_BITS-1:0]     cd_tag,
  output logic [3:0]              cd_cw,
  output logic                    cd_last_cw,
  output logic                    cd_ok,
  output logic                    cd_fixed,
  output logic [11:0]             cd_sid
);

  localparam int SLOTS = 4;
  localparam int ENTRIES = 16;

  // result slots
  logic [1:0]  slot_line [SLOTS];
  logic [TAG_BITS-1:0] slot_tag [SLOTS];
  logic [3:0]  slot_cw [SLOTS];
  logic        slot_last_cw [SLOTS];
  logic [3:0]  slot_sequence [SLOTS];
  logic [15:0] slot_header [SLOTS];
  logic [3:0]  slot_limit [SLOTS];
  logic [3:0]  slot_count [SLOTS];
  logic        slot_ok [SLOTS];
  logic        slot_fixed [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [1:0]  slot_head;
  logic [1:0]  slot_tail;
  logic [2:0]  slot_used;
  logic [3:0]  sent;

  // correction entries
  logic [7:0]  entry_position [ENTRIES];
  logic [7:0]  entry_value [ENTRIES];
  logic [3:0]  entry_write;
  logic [3:0]  entry_commit;
  logic [3:0]  entry_read;
  logic [3:0]  pushed;
  logic [4:0]  reserved;

  logic        push;
  logic        finish;
  logic [3:0]  finish_count;
  logic [4:0]  release_count;
  logic        head_pending;
  logic        correction_load;
  logic        result_go;
  logic [1:0]  head_line;
  logic [7:0]  head_payload_length;

  assign push = event_valid && event_root && event_payload;
  assign finish = event_valid && event_last;
  assign finish_count = pushed + {3'b000, push};
  assign release_count = event_ok ? {1'b0, slot_limit[event_slot] - finish_count} : {1'b0, slot_limit[event_slot]};

  assign allocate_ready = slot_used != 3'd4 && reserved + {1'b0, allocate_limit} <= 5'd16;
  assign allocate_slot = slot_tail;

  assign head_pending = slot_used != 3'd0 && slot_done[slot_head] && sent != slot_count[slot_head];
  assign correction_load = head_pending && (!cr_valid || cr_ready);
  // We trust cr_idle only from the cycle after the last correction was accepted,
  // when the reorder buffer already counts it in flight. A result also waits while
  // the last payload write of its codeword is still offered.
  assign result_go = slot_used != 3'd0 && slot_done[slot_head] && sent == slot_count[slot_head]
                     && !cr_valid && cr_idle
                     && !(payload_busy && payload_sequence == slot_sequence[slot_head]);

  assign head_line = slot_line[slot_head];
  assign head_payload_length = payload_length[head_line];

  // slot bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_used <= '0;
      slot_done <= '0;
      sent <= '0;
    end else begin
      if (allocate) begin
        slot_tail <= slot_tail + 2'd1;
        slot_done[slot_tail] <= 1'b0;
      end
      if (finish)
        slot_done[event_slot] <= 1'b1;
      if (result_go) begin
        slot_head <= slot_head + 2'd1;
        sent <= '0;
      end else if (correction_load) begin
        sent <= sent + 4'd1;
      end
      slot_used <= slot_used + {2'b00, allocate} - {2'b00, result_go};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_line[slot_tail] <= allocate_line;
      slot_tag[slot_tail] <= allocate_tag;
      slot_cw[slot_tail] <= allocate_cw;
      slot_last_cw[slot_tail] <= allocate_last_cw;
      slot_sequence[slot_tail] <= allocate_sequence;
      slot_limit[slot_tail] <= allocate_limit;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate && slot_tail == 2'(s))
        slot_header[s] <= allocate_header;
      else if (event_valid && event_root && event_slot == 2'(s) && event_position == 8'd0)
        slot_header[s][7:0] <= slot_header[s][7:0] ^ event_value;
      else if (event_valid && event_root && event_slot == 2'(s) && event_position == 8'd1)
        slot_header[s][15:8] <= slot_header[s][15:8] ^ event_value;
    end
    if (finish) begin
      slot_ok[event_slot] <= event_ok;
      slot_fixed[event_slot] <= event_fixed;
      slot_count[event_slot] <= event_ok ? finish_count : 4'd0;
    end
  end

  // correction entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_commit <= '0;
      entry_read <= '0;
      pushed <= '0;
      reserved <= '0;
    end else begin
      if (finish) begin
        pushed <= '0;
        if (event_ok) begin
          entry_write <= entry_write + {3'b000, push};
          entry_commit <= entry_write + {3'b000, push};
        end else begin
          entry_write <= entry_commit;
        end
      end else if (push) begin
        pushed <= pushed + 4'd1;
        entry_write <= entry_write + 4'd1;
      end
      if (correction_load)
        entry_read <= entry_read + 4'd1;
      reserved <= reserved + (allocate ? {1'b0, allocate_limit} : 5'd0)
                  - (finish ? release_count : 5'd0) - {4'd0, correction_load};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_position[entry_write] <= event_position;
      entry_value[entry_write] <= event_value;
    end
  end

  // correction request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
      cr_line <= '0;
      cr_tag <= '0;
      cr_offset <= '0;
      cr_value <= '0;
    end else if (correction_load) begin
      cr_valid <= 1'b1;
      cr_line <= head_line;
      cr_tag <= slot_tag[slot_head];
      cr_offset <= slot_cw[slot_head] * head_payload_length + {4'd0, entry_position[entry_read]};
      cr_value <= entry_value[entry_read];
    end else if (cr_ready) begin
      cr_valid <= 1'b0;
    end
  end

  // codeword done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_valid <= 1'b0;
      cd_line <= '0;
      cd_tag <= '0;
      cd_cw <= '0;
      cd_last_cw <= 1'b0;
      cd_ok <= 1'b0;
      cd_fixed <= 1'b0;
      cd_sid <= '0;
    end else begin
      cd_valid <= result_go;
      if (result_go) begin
        cd_line <= head_line;
        cd_tag <= slot_tag[slot_head];
        cd_cw <= slot_cw[slot_head];
        cd_last_cw <= slot_last_cw[slot_head];
        cd_ok <= slot_ok[slot_head];
        cd_fixed <= slot_fixed[slot_head];
        cd_sid <= {slot_header[slot_head][11:8], slot_header[slot_head][7:0]};
      end
    end
  end

endmodule
