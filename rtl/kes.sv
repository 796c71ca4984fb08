// Inverse-free Berlekamp-Massey over all R syndromes at one iteration per cycle,
// followed by t cycles that store the evaluator Omega. Each iteration updates the
// locator from a registered discrepancy and then forms the next discrepancy from
// the updated locator, so the wide discrepancy fanout starts at flops. The same sum
// of products gives Omega_0 in the last iteration and each further term while the
// one before is stored, and the terms pass through the discrepancy flops too. The
// locator keeps T_MAX+1 coefficients, which is exact whenever the final degree L is
// at most t, because truncation only starts once L exceeds t and the codeword fails
// anyway. The result is held until the Chien stage takes it.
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
  output logic                        idle,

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

  // Gamma and the discrepancy are kept in COPIES flops each, every copy driving
  // a quarter of the locator and correction update, so their fanout stays short.
  // The copies carry keep, or synthesis would merge them.
  localparam int COPIES = 4;
  localparam int SHARE = T_MAX / COPIES;

  logic [1:0]                 state;
  logic [4:0]                 step;
  logic [3:0]                 feed;
  logic [4:0]                 final_iteration;
  logic [4:0]                 penultimate_iteration;
  logic [4:0]                 final_evaluation;
  logic [CHECK_MAX-1:0][7:0]  store;
  logic [COPIES-1:0][7:0]     gamma;
  logic [COPIES-1:0][7:0]     discrepancy;
  logic [T_MAX-1:0][7:0]      correction;

  // During iteration r, window[j] holds S(r+1-j), except in the last one, and
  // while storing Omega_i it holds S(i+1-j).
  logic [T_MAX:0][7:0]        window;

  logic [7:0]                 next_discrepancy;
  logic                       growth_allowed;
  logic [COPIES-1:0]          grow;
  logic                       last_iteration;
  logic                       penultimate;
  logic                       last_evaluation;
  logic [T_MAX:0][7:0]        next_locator;

  assign growth_allowed = {degree, 1'b0} <= {1'b0, step};

  always_comb begin
    for (int c = 0; c < COPIES; c++)
      grow[c] = discrepancy[c] != 8'h00 && growth_allowed;
  end

  assign last_iteration = step == final_iteration;
  assign penultimate = step == penultimate_iteration;
  assign last_evaluation = step == final_evaluation;

  // Lambda <- gamma * Lambda + delta * x * B
  always_comb begin
    next_locator[0] = gf_mul(gamma[0], locator[0]);
    for (int j = 1; j <= T_MAX; j++)
      next_locator[j] = gf_mul(gamma[(j-1) / SHARE], locator[j])
                        ^ gf_mul(discrepancy[(j-1) / SHARE], correction[j-1]);
  end

  // After the last iteration gamma stays one and B zero, which keeps the locator.
  always_comb begin
    next_discrepancy = 8'h00;
    for (int j = 0; j <= T_MAX; j++)
      next_discrepancy = next_discrepancy ^ gf_mul(next_locator[j], window[j]);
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
            feed <= 4'd2;
          end
        end
        ITERATE: begin
          if (last_iteration) begin
            state <= EVALUATE;
            step <= '0;
          end else begin
            step <= step + 5'd1;
          end
          feed <= penultimate ? 4'd1 : feed + 4'd1;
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

  // The datapath loads in every idle cycle, whether or not a syndrome set is
  // offered, so the load does not wait for syndrome_valid.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      discrepancy[c] <= state == IDLE ? syndrome[0] : next_discrepancy;
      if (state == IDLE || (state == ITERATE && last_iteration))
        gamma[c] <= 8'h01;
      else if (state == ITERATE && grow[c])
        gamma[c] <= discrepancy[c];
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        store <= syndrome;
        window <= '0;
        window[0] <= syndrome[1];
        window[1] <= syndrome[0];
        locator <= '0;
        locator[0] <= 8'h01;
        correction <= '0;
        correction[0] <= 8'h01;
        degree <= '0;
        evaluator <= '0;
        result_check_count <= check_count;
        final_iteration <= check_count - 5'd1;
        penultimate_iteration <= check_count - 5'd2;
        final_evaluation <= {1'b0, check_count[4:1]} - 5'd1;
        descriptor_out <= descriptor_in;
      end
      ITERATE: begin
        locator <= next_locator;
        if (last_iteration) begin
          correction <= '0;
        end else begin
          correction[0] <= grow[0] ? locator[0] : 8'h00;
          for (int i = 1; i < T_MAX; i++)
            correction[i] <= grow[i / SHARE] ? locator[i] : correction[i-1];
        end
        if (grow[0])
          degree <= step + 5'd1 - degree;
        if (penultimate) begin
          window <= '0;
          window[0] <= store[0];
        end else begin
          window <= {window[T_MAX-1:0], store[feed]};
        end
      end
      EVALUATE: begin
        for (int e = 0; e < T_MAX; e++)
          if (step == 5'(e))
            evaluator[e] <= discrepancy[e / SHARE];
        window <= {window[T_MAX-1:0], store[feed]};
      end
      default: begin
      end
    endcase
  end

  assign syndrome_take = state == IDLE && syndrome_valid;
  assign idle = state == IDLE;
  assign result_valid = state == DONE;

endmodule
