// Single-port 1024x64 RAM with byte write enables and a registered read port.
module sram_1p_1024x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;
  logic [63:0] macro_dout;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{byte_enable[i]}};
    end
  end

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro's clock-to-out is 7.27 ns at slow, so its output goes straight into a flop.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
