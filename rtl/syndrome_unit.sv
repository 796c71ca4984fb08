// Partial syndromes of every line's codeword in progress, one byte per cycle.
// Each line keeps its own context of 16 syndromes, so words of different lines
// may alternate. A finished context is held, in completion order, until the
// solver copies it, and the line's next codeword may start in that same cycle.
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
  input  logic                         syndrome_take
);

  logic [CHECK_MAX-1:0][7:0]  context_syndrome [LINES];
  logic [15:0]                context_header [LINES];
  logic [DESCRIPTOR_BITS-1:0] context_descriptor [LINES];
  logic [CHECK_MAX-1:0][7:0]  updated;
  logic [7:0]                 previous;

  logic [LINES-1:0] held;
  logic [1:0]       order_line [LINES];
  logic [1:0]       order_head;
  logic [1:0]       order_tail;
  logic [2:0]       order_count;
  logic             push;
  logic             pop;

  // Horner step, S_k = S_k * alpha^k + byte
  always_comb begin
    for (int k = 0; k < CHECK_MAX; k++) begin
      previous = byte_first ? 8'h00 : context_syndrome[byte_line][k];
      updated[k] = gf_mul_const(previous, k) ^ byte_value;
    end
  end

  // contexts
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (byte_valid && byte_line == 2'(l))
        context_syndrome[l] <= updated;
      if (byte_valid && byte_first && byte_line == 2'(l))
        context_header[l] <= byte_header;
      if (byte_valid && byte_last && byte_line == 2'(l))
        context_descriptor[l] <= byte_descriptor;
    end
  end

  // completion order
  assign push = byte_valid && byte_last;
  assign pop = syndrome_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      for (int l = 0; l < LINES; l++)
        order_line[l] <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (push && byte_line == 2'(l))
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
        order_line[order_tail] <= byte_line;
    end
  end

  // hand-off
  assign syndrome_valid = order_count != 3'd0;
  assign syndrome_line = order_line[order_head];
  assign syndrome = context_syndrome[syndrome_line];
  assign syndrome_header = context_header[syndrome_line];
  assign syndrome_descriptor = context_descriptor[syndrome_line];

  always_comb begin
    for (int l = 0; l < LINES; l++)
      line_free[l] = !held[l] || (pop && syndrome_line == 2'(l));
  end

endmodule
