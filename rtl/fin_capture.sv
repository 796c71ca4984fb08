// West-edge input registers
module fin_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fin_data,
  input  logic [1:0]  fin_valid,
  input  logic [1:0]  fin_line,
  input  logic        fin_start,
  output logic [1:0]  cap_valid,
  output logic [15:0] cap_data,
  output logic [1:0]  cap_line,
  output logic        cap_start
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 2'b00;
      cap_line <= 2'd0;
      cap_start <= 1'b0;
    end else begin
      cap_valid <= fin_valid;
      cap_line <= fin_line;
      cap_start <= fin_start;
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= fin_data;
  end

endmodule
