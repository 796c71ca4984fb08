// Chien search and Forney error values, one byte position per cycle. Position
// e = 0..N-1 evaluates the locator at alpha^-e, which is byte p = N-1-e, so the
// check bytes come first. With roots from alpha^0 the factor X of the usual form
// cancels against x Lambda'(x) = Lambda_odd(x), so the error value is
// Omega(x) / Lambda_odd(x) at the root. A codeword of degree zero or above t skips
// the search and takes a single cycle.
module chien_forney
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic [T_MAX:0][7:0]    locator,
  input  logic [T_MAX-1:0][7:0]  evaluator,
  input  logic [4:0]             degree,
  input  logic [4:0]             check_count,
  input  logic [7:0]             length,
  input  logic [1:0]             slot,
  output logic                   ready,

  output logic                   event_valid,
  output logic                   event_root,
  output logic                   event_payload,
  output logic [7:0]             event_position,
  output logic [7:0]             event_value,
  output logic                   event_last,
  output logic                   event_ok,
  output logic                   event_fixed,
  output logic [1:0]             event_slot
);

  // search registers
  logic                   active;
  logic                   search;
  logic [T_MAX:0][7:0]    locator_term;
  logic [T_MAX-1:0][7:0]  evaluator_term;
  logic [7:0]             position;
  logic [7:0]             exponent;
  logic [4:0]             search_degree;
  logic [4:0]             search_check_count;
  logic [1:0]             search_slot;

  logic [7:0] locator_sum;
  logic [7:0] odd_sum;
  logic [7:0] evaluator_sum;
  logic       start_search;

  // after evaluation
  logic       evaluated_valid;
  logic       evaluated_root;
  logic       evaluated_search;
  logic [7:0] evaluated_odd;
  logic [7:0] evaluated_evaluator;
  logic [7:0] evaluated_position;
  logic       evaluated_payload;
  logic       evaluated_last;
  logic [4:0] evaluated_degree;
  logic [1:0] evaluated_slot;
  logic [3:0] root_count;
  logic [3:0] root_total;

  // after inversion
  logic       inverted_valid;
  logic       inverted_root;
  logic [7:0] inverted_divisor;
  logic [7:0] inverted_evaluator;
  logic [7:0] inverted_position;
  logic       inverted_payload;
  logic       inverted_last;
  logic       inverted_ok;
  logic       inverted_fixed;
  logic [1:0] inverted_slot;

  assign ready = !active || position == 8'd0;
  assign start_search = degree != 5'd0 && degree <= {1'b0, check_count[4:1]};

  always_comb begin
    locator_sum = 8'h00;
    odd_sum = 8'h00;
    for (int j = 0; j <= T_MAX; j++) begin
      locator_sum = locator_sum ^ locator_term[j];
      if (j % 2 == 1)
        odd_sum = odd_sum ^ locator_term[j];
    end
    evaluator_sum = 8'h00;
    for (int j = 0; j < T_MAX; j++)
      evaluator_sum = evaluator_sum ^ evaluator_term[j];
  end

  // search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (position == 8'd0)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      search <= start_search;
      locator_term <= locator;
      evaluator_term <= evaluator;
      position <= start_search ? length - 8'd1 : 8'd0;
      exponent <= 8'd0;
      search_degree <= degree;
      search_check_count <= check_count;
      search_slot <= slot;
    end else if (active) begin
      for (int j = 0; j <= T_MAX; j++)
        locator_term[j] <= gf_mul_const(locator_term[j], 255 - j);
      for (int j = 0; j < T_MAX; j++)
        evaluator_term[j] <= gf_mul_const(evaluator_term[j], 255 - j);
      position <= position - 8'd1;
      exponent <= exponent + 8'd1;
    end
  end

  // root test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      evaluated_valid <= 1'b0;
    else
      evaluated_valid <= active;
  end

  always_ff @(posedge clk) begin
    evaluated_root <= search && locator_sum == 8'h00;
    evaluated_search <= search;
    evaluated_odd <= odd_sum;
    evaluated_evaluator <= evaluator_sum;
    evaluated_position <= position;
    evaluated_payload <= exponent >= {3'b000, search_check_count};
    evaluated_last <= position == 8'd0;
    evaluated_degree <= search_degree;
    evaluated_slot <= search_slot;
  end

  // root count against the degree
  assign root_total = root_count + {3'b000, evaluated_root};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      root_count <= '0;
    else if (evaluated_valid)
      root_count <= evaluated_last ? 4'd0 : root_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inverted_valid <= 1'b0;
    else
      inverted_valid <= evaluated_valid;
  end

  always_ff @(posedge clk) begin
    inverted_root <= evaluated_root;
    inverted_divisor <= gf_inv(evaluated_odd);
    inverted_evaluator <= evaluated_evaluator;
    inverted_position <= evaluated_position;
    inverted_payload <= evaluated_payload;
    inverted_last <= evaluated_last;
    inverted_ok <= evaluated_search ? {1'b0, root_total} == evaluated_degree : evaluated_degree == 5'd0;
    inverted_fixed <= evaluated_search && {1'b0, root_total} == evaluated_degree;
    inverted_slot <= evaluated_slot;
  end

  // error value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= inverted_valid;
  end

  always_ff @(posedge clk) begin
    event_root <= inverted_root;
    event_payload <= inverted_payload;
    event_position <= inverted_position;
    event_value <= gf_mul(inverted_divisor, inverted_evaluator);
    event_last <= inverted_last;
    event_ok <= inverted_ok;
    event_fixed <= inverted_fixed;
    event_slot <= inverted_slot;
  end

endmodule
