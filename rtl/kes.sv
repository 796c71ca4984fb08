// Inverse-free Berlekamp-Massey over all R syndromes at one iteration per cycle,
// followed by t cycles that form the evaluator Omega on the same discrepancy
// datapath. The locator keeps T_MAX+1 coefficients, which is exact whenever the
// final degree L is at most t, because truncation only starts once L exceeds t and
// the codeword fails anyway. The result is held until the Chien stage takes it.
module kes
  import fec_pkg::*;
#(
  parameter int DESCRIPTOR_BITS = 29
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        syndrome_valid,
  input  logic [CHECK_MAX-1:0][7:0]   syndrome,
  input  logic [4:0]                  check_count,
  input  logic [DESCRIPTOR_BITS-1:0]  descriptor_in,
  output logic                        syndrome_take,

  output logic                        result_valid,
  output logic [T_MAX:0][7:0]         locator,
  output logic [T_MAX-1:0][7:0]       evaluator,
  output logic [4:0]                  degree,
  output logic [4:0]                  result_check_count,
  output logic [DESCRIPTOR_BITS-1:0]  descriptor_out,
  input  logic                        result_take
);

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] ITERATE  = 2'd1;
  localparam logic [1:0] EVALUATE = 2'd2;
  localparam logic [1:0] DONE     = 2'd3;

  logic [1:0]                 state;
  logic [4:0]                 step;
  logic [3:0]                 feed;
  logic [CHECK_MAX-1:0][7:0]  store;
  logic [T_MAX:0][7:0]        window;
  logic [7:0]                 gamma;

  // B is chosen at the start of the next iteration, so the discrepancy test only
  // reaches one flop in the cycle that computes it.
  logic [T_MAX-1:0][7:0]      previous;
  logic [T_MAX-1:0][7:0]      previous_shifted;
  logic [T_MAX-1:0][7:0]      previous_locator;
  logic                       grew;

  logic [7:0]                 discrepancy;
  logic                       grow;
  logic                       last_iteration;
  logic                       last_evaluation;
  logic [T_MAX:0][7:0]        next_locator;

  // discrepancy, or Omega_i while evaluating
  always_comb begin
    discrepancy = 8'h00;
    for (int j = 0; j <= T_MAX; j++)
      discrepancy = discrepancy ^ gf_mul(window[j], locator[j]);
  end

  assign grow = discrepancy != 8'h00 && {degree, 1'b0} <= {1'b0, step};
  assign last_iteration = step == result_check_count - 5'd1;
  assign last_evaluation = step == {1'b0, result_check_count[4:1]} - 5'd1;

  assign previous = grew ? previous_locator : previous_shifted;

  // Lambda <- gamma * Lambda + delta * x * B
  always_comb begin
    next_locator[0] = gf_mul(gamma, locator[0]);
    for (int j = 1; j <= T_MAX; j++)
      next_locator[j] = gf_mul(gamma, locator[j]) ^ gf_mul(discrepancy, previous[j-1]);
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      feed <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (syndrome_valid) begin
            state <= ITERATE;
            step <= '0;
            feed <= 4'd1;
          end
        end
        ITERATE: begin
          if (last_iteration) begin
            state <= EVALUATE;
            step <= '0;
            feed <= 4'd1;
          end else begin
            step <= step + 5'd1;
            feed <= feed + 4'd1;
          end
        end
        EVALUATE: begin
          if (last_evaluation)
            state <= DONE;
          step <= step + 5'd1;
          feed <= feed + 4'd1;
        end
        default: begin
          if (result_take)
            state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (syndrome_valid) begin
          store <= syndrome;
          window <= '0;
          window[0] <= syndrome[0];
          locator <= '0;
          locator[0] <= 8'h01;
          previous_shifted <= '0;
          previous_shifted[0] <= 8'h01;
          previous_locator <= '0;
          grew <= 1'b0;
          gamma <= 8'h01;
          degree <= '0;
          evaluator <= '0;
          result_check_count <= check_count;
          descriptor_out <= descriptor_in;
        end
      end
      ITERATE: begin
        locator <= next_locator;
        previous_locator <= locator[T_MAX-1:0];
        previous_shifted <= {previous[T_MAX-2:0], 8'h00};
        grew <= grow;
        if (grow) begin
          gamma <= discrepancy;
          degree <= step + 5'd1 - degree;
        end
        if (last_iteration) begin
          window <= '0;
          window[0] <= store[0];
        end else begin
          window <= {window[T_MAX-1:0], store[feed]};
        end
      end
      EVALUATE: begin
        evaluator[step[2:0]] <= discrepancy;
        window <= {window[T_MAX-1:0], store[feed]};
      end
      default: begin
      end
    endcase
  end

  assign syndrome_take = state == IDLE && syndrome_valid;
  assign result_valid = state == DONE;

endmodule
