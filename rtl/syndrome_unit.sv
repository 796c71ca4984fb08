// Partial syndromes of every line's codeword in progress, one byte per cycle.
// Each line keeps its own context of 16 syndromes, so words of different lines
// may alternate. Bytes are registered on entry together with one-hot line
// selects, and the Horner step runs in the next cycle from those flops. A
// finished context is held, in completion order, until the solver copies it.
module syndrome_unit
  import fec_pkg::*;
#(
  parameter int DESCRIPTOR_BITS = 11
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
  // and for the hand-off to the solver. The copies carry keep, or synthesis
  // would merge them.
  localparam int COPIES = 4;
  localparam int SHARE = CHECK_MAX / COPIES;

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

  // completion order
  logic [LINES-1:0]           held;
  logic [1:0]                 order_line [LINES];
  logic [1:0]                 order_head;
  logic [1:0]                 order_tail;
  logic [2:0]                 order_count;
  logic                       push;
  logic                       pop;
  logic                       take_due;

  // head of the order, and release of held lines
  logic [1:0]                 head_next;
  logic [1:0]                 head_line_next;
  logic [LINES*COPIES-1:0]    head_select;
  logic                       release_valid;
  logic [1:0]                 release_line;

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

  // completion order
  assign push = entry_valid && entry_last;
  assign pop = syndrome_take;

  // A line is held from the entry of its last byte, one cycle before its
  // context is complete, so no first byte can slip in behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      take_due <= 1'b0;
      syndrome_line <= '0;
      for (int l = 0; l < LINES; l++)
        order_line[l] <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (byte_valid && byte_last && byte_line == 2'(l))
          held[l] <= 1'b1;
        else if (pop && syndrome_line == 2'(l))
          held[l] <= 1'b0;
      end
      if (byte_valid && byte_first)
        assert (line_free[byte_line]);
      if (push)
        order_tail <= order_tail + 2'd1;
      if (pop)
        order_head <= order_head + 2'd1;
      order_count <= order_count + {2'b00, push} - {2'b00, pop};
      if (push)
        order_line[order_tail] <= entry_line;
      syndrome_line <= head_line_next;
      take_due <= release_valid && order_count == 3'd0;
      if (take_due)
        assert (pop);
    end
  end

  // The head line is kept in flops, encoded and as one-hot selects. A push
  // fills the head slot itself when the order is empty, or when it holds one
  // line that is taken in the same cycle.
  assign head_next = pop ? order_head + 2'd1 : order_head;
  assign head_line_next = push && order_tail == head_next ? entry_line : order_line[head_next];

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

  // hand-off
  assign syndrome_valid = order_count != 3'd0;

  always_comb begin
    syndrome = '0;
    syndrome_header = '0;
    syndrome_descriptor = '0;
    for (int l = 0; l < LINES; l++) begin
      for (int k = 0; k < CHECK_MAX; k++)
        if (head_select[l*COPIES + k/SHARE])
          syndrome[k] = syndrome[k] | context_syndrome[l][k];
      if (head_select[l*COPIES])
        syndrome_header = syndrome_header | context_header[l];
      if (head_select[l*COPIES+1])
        syndrome_descriptor = syndrome_descriptor | context_descriptor[l];
    end
  end

  // A held line is released to the byte engine in the cycle its context is
  // copied, or one cycle ahead when the idle solver will copy it next. Its
  // first byte reaches the context a cycle after entry, behind the copy.
  assign release_valid = solver_idle && (order_count != 3'd0 || push);
  assign release_line = order_count != 3'd0 ? syndrome_line : entry_line;

  always_comb begin
    for (int l = 0; l < LINES; l++)
      line_free[l] = !held[l] || (release_valid && release_line == 2'(l));
  end

endmodule
