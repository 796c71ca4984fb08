// Two-port 1024x32 RAM, port A writes and port B reads
module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        a_wen,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_dout
);

  logic        b_access;
  logic [31:0] macro_dout;

  // A read of the word being written in the same cycle is dropped, because the macro leaves its
  // data undefined. The writer has already flagged that case as an overrun.
  assign b_access = b_ren && !(a_wen && a_addr == b_addr);

  RM_IHPSG13_2P_1024x32_c2_bm_bist ram (
    .A_CLK       (clk),
    .A_MEN       (a_wen),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_access),
    .B_WEN       (1'b0),
    .B_REN       (b_access),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data straight from the macro pins, which arrive late in the cycle
  always_ff @(posedge clk) begin
    b_dout <= macro_dout;
  end

endmodule
