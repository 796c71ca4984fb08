// Partial syndromes of every line's codeword in progress, one byte per cycle.
// Each line keeps its own context of 16 syndromes, so words of different lines
// may alternate. Bytes are registered on entry together with one-hot line
// selects, and the Horner step runs in the next cycle from those flops. A
// finished set goes straight into a two-entry queue for the solver, which frees
// its line's context at once. Only while the queue is full does a finished
// context stay held, in completion order, until it is copied into the queue.
module syndrome_unit
  import fec_pkg::*;
#(
  parameter int DESCRIPTOR_BITS = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // byte stream
  input  logic                         byte_valid,
  input  logic [1:0]                   byte_line,
  input  logic [7:0]                   byte_value,
  input  logic                         byte_first,
  input  logic                         byte_last,
  input  logic [15:0]                  byte_header,
  input  logic [DESCRIPTOR_BITS-1:0]   byte_descriptor,
  output logic [LINES-1:0]             line_free,

  // finished sets leaving their contexts
  output logic                         set_queued,
  output logic [1:0]                   set_queued_line,
  output logic                         queue_room,

  // finished syndromes
  output logic                         syndrome_valid,
  output logic [1:0]                   syndrome_line,
  output logic [CHECK_MAX-1:0][7:0]    syndrome,
  output logic [15:0]                  syndrome_header,
  output logic [DESCRIPTOR_BITS-1:0]   syndrome_descriptor,
  input  logic                         syndrome_take,
  input  logic                         solver_idle
);

  // Each line select is kept in COPIES flops, every one driving a quarter of
  // a context, so the select nets stay short. This holds for the entry stage
  // and for the copy of a held context. The copies carry keep, or synthesis
  // would merge them.
  localparam int COPIES = 4;
  localparam int SHARE = CHECK_MAX / COPIES;
  localparam int QUEUE_DEPTH = 2;

  logic [CHECK_MAX-1:0][7:0]  context_syndrome [LINES];
  logic [15:0]                context_header [LINES];
  logic [DESCRIPTOR_BITS-1:0] context_descriptor [LINES];
  logic [CHECK_MAX-1:0][7:0]  updated;
  logic [7:0]                 previous;

  // entry stage
  logic                       entry_valid;
  logic [1:0]                 entry_line;
  logic [7:0]                 entry_value;
  logic                       entry_first;
  logic                       entry_last;
  logic [15:0]                entry_header;
  logic [DESCRIPTOR_BITS-1:0] entry_descriptor;
  logic [LINES*COPIES-1:0]    entry_write;
  logic [LINES*COPIES-1:0]    entry_read;

  // held contexts in completion order
  logic [LINES-1:0]           held;
  logic [1:0]                 order_line [LINES];
  logic [1:0]                 order_head;
  logic [1:0]                 order_tail;
  logic [2:0]                 order_count;
  logic [1:0]                 head_next;
  logic [1:0]                 head_line_next;
  logic [1:0]                 head_line;
  logic [LINES*COPIES-1:0]    head_select;

  // queue of finished sets, entry 0 oldest
  logic [CHECK_MAX-1:0][7:0]  queue_syndrome [QUEUE_DEPTH];
  logic [15:0]                queue_header [QUEUE_DEPTH];
  logic [DESCRIPTOR_BITS-1:0] queue_descriptor [QUEUE_DEPTH];
  logic [1:0]                 queue_line [QUEUE_DEPTH];
  logic [1:0]                 queue_count;

  // queue control
  logic                       push;
  logic                       pop;
  logic                       room;
  logic                       copy;
  logic                       direct;
  logic                       hold;
  logic                       shift;
  logic                       load_first;
  logic                       load_second;

  // set entering the queue
  logic [CHECK_MAX-1:0][7:0]  held_syndrome;
  logic [15:0]                held_header;
  logic [DESCRIPTOR_BITS-1:0] held_descriptor;
  logic [15:0]                finished_header;
  logic [CHECK_MAX-1:0][7:0]  queued_syndrome;
  logic [15:0]                queued_header;
  logic [DESCRIPTOR_BITS-1:0] queued_descriptor;

  // entry registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= byte_valid;
  end

  for (genvar l = 0; l < LINES; l++) begin : g_select
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_write[l*COPIES+c] <= 1'b0;
          entry_read[l*COPIES+c] <= 1'b0;
        end else begin
          entry_write[l*COPIES+c] <= byte_valid && byte_line == 2'(l);
          entry_read[l*COPIES+c] <= byte_valid && byte_line == 2'(l) && !byte_first;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_line <= byte_line;
    entry_value <= byte_value;
    entry_first <= byte_first;
    entry_last <= byte_last;
    entry_header <= byte_header;
    entry_descriptor <= byte_descriptor;
  end

  // Horner step, S_k = S_k * alpha^k + byte
  always_comb begin
    for (int k = 0; k < CHECK_MAX; k++) begin
      previous = 8'h00;
      for (int l = 0; l < LINES; l++)
        if (entry_read[l*COPIES + k/SHARE])
          previous = previous | context_syndrome[l][k];
      updated[k] = gf_mul_const(previous, k) ^ entry_value;
    end
  end

  // contexts
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      for (int k = 0; k < CHECK_MAX; k++)
        if (entry_write[l*COPIES + k/SHARE])
          context_syndrome[l][k] <= updated[k];
      if (entry_valid && entry_first && entry_line == 2'(l))
        context_header[l] <= entry_header;
      if (entry_valid && entry_last && entry_line == 2'(l))
        context_descriptor[l] <= entry_descriptor;
    end
  end

  // Queue control
  // A set completes in the cycle its last byte is on entry, and goes into the
  // queue from the Horner result unless an older held context is copied first.
  // The solver takes entry 0 in the same cycle, which makes room.
  assign push = entry_valid && entry_last;
  assign pop = syndrome_take;
  assign room = queue_count != 2'(QUEUE_DEPTH) || pop;
  assign copy = order_count != 3'd0 && room;
  assign direct = push && order_count == 3'd0 && room;
  assign hold = push && !direct;
  assign shift = pop && queue_count == 2'd2;
  assign load_first = (copy || direct) && (queue_count == 2'd0 || (queue_count == 2'd1 && pop));
  assign load_second = (copy || direct) && ((queue_count == 2'd1 && !pop) || (queue_count == 2'd2 && pop));

  assign set_queued = copy || direct;
  assign set_queued_line = copy ? head_line : entry_line;
  assign queue_room = queue_count != 2'(QUEUE_DEPTH) || solver_idle;

  // A line is held from the entry of its last byte, one cycle before its set
  // is complete, so no first byte can slip in behind it. It is free again in
  // the cycle its set enters the queue, and its next first byte reaches the
  // context a cycle later, behind the copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      head_line <= '0;
      for (int l = 0; l < LINES; l++)
        order_line[l] <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (byte_valid && byte_last && byte_line == 2'(l))
          held[l] <= 1'b1;
        else if (set_queued && set_queued_line == 2'(l))
          held[l] <= 1'b0;
      end
      if (byte_valid && byte_first)
        assert (line_free[byte_line]);
      if (hold) begin
        assert (order_count != 3'd4);
        order_tail <= order_tail + 2'd1;
        order_line[order_tail] <= entry_line;
      end
      if (copy)
        order_head <= order_head + 2'd1;
      order_count <= order_count + {2'b00, hold} - {2'b00, copy};
      head_line <= head_line_next;
    end
  end

  always_comb begin
    for (int l = 0; l < LINES; l++)
      line_free[l] = !held[l] || (direct && entry_line == 2'(l)) || (copy && head_line == 2'(l));
  end

  // The oldest held line is kept in flops, encoded and as one-hot selects. A
  // held set becomes the oldest at once when none is older or the only older
  // one is copied in the same cycle.
  assign head_next = copy ? order_head + 2'd1 : order_head;
  assign head_line_next = hold && order_tail == head_next ? entry_line : order_line[head_next];

  for (genvar l = 0; l < LINES; l++) begin : g_head
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          head_select[l*COPIES+c] <= 1'b0;
        else
          head_select[l*COPIES+c] <= head_line_next == 2'(l);
      end
    end
  end

  // set entering the queue
  always_comb begin
    held_syndrome = '0;
    held_header = '0;
    held_descriptor = '0;
    finished_header = '0;
    for (int l = 0; l < LINES; l++) begin
      for (int k = 0; k < CHECK_MAX; k++)
        if (head_select[l*COPIES + k/SHARE])
          held_syndrome[k] = held_syndrome[k] | context_syndrome[l][k];
      if (head_select[l*COPIES])
        held_header = held_header | context_header[l];
      if (head_select[l*COPIES+1])
        held_descriptor = held_descriptor | context_descriptor[l];
      if (entry_write[l*COPIES+2])
        finished_header = finished_header | context_header[l];
    end
  end

  assign queued_syndrome = copy ? held_syndrome : updated;
  assign queued_header = copy ? held_header : finished_header;
  assign queued_descriptor = copy ? held_descriptor : entry_descriptor;

  // queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count + {1'b0, set_queued} - {1'b0, pop};
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      queue_syndrome[0] <= queue_syndrome[1];
      queue_header[0] <= queue_header[1];
      queue_descriptor[0] <= queue_descriptor[1];
      queue_line[0] <= queue_line[1];
    end else if (load_first) begin
      queue_syndrome[0] <= queued_syndrome;
      queue_header[0] <= queued_header;
      queue_descriptor[0] <= queued_descriptor;
      queue_line[0] <= set_queued_line;
    end
    if (load_second) begin
      queue_syndrome[1] <= queued_syndrome;
      queue_header[1] <= queued_header;
      queue_descriptor[1] <= queued_descriptor;
      queue_line[1] <= set_queued_line;
    end
  end

  // hand-off
  assign syndrome_valid = queue_count != 2'd0;
  assign syndrome_line = queue_line[0];
  assign syndrome = queue_syndrome[0];
  assign syndrome_header = queue_header[0];
  assign syndrome_descriptor = queue_descriptor[0];

endmodule
