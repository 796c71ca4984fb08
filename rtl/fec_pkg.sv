// GF(256) arithmetic of the Reed-Solomon code, field x^8+x^4+x^3+x^2+1 and alpha = 0x02
package fec_pkg;

  localparam int LINES = 4;
  localparam int CHECK_MAX = 16;
  localparam int T_MAX = 8;

  // DTU tags per line, so at most eight DTUs of a line await acknowledgment
  localparam int TAG_BITS = 3;
  localparam int TAGS = 1 << TAG_BITS;

  // multiply by alpha
  function automatic logic [7:0] gf_xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  // Pass the later-arriving operand as a. It reaches the product through one AND
  // and a three-level XOR tree, while b also passes through the alpha multiples.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] multiple;
    product = 8'h00;
    multiple = b;
    for (int i = 0; i < 8; i++) begin
      if (a[i])
        product = product ^ multiple;
      multiple = gf_xtime(multiple);
    end
    return product;
  endfunction

  // alpha^power, meant for constant powers
  function automatic logic [7:0] gf_alpha_pow(input int power);
    logic [7:0] value;
    logic [7:0] square;
    int exponent;
    value = 8'h01;
    square = 8'h02;
    exponent = power % 255;
    for (int i = 0; i < 8; i++) begin
      if (exponent[i])
        value = gf_mul(square, value);
      square = gf_mul(square, square);
    end
    return value;
  endfunction

  // multiply by the constant alpha^power
  function automatic logic [7:0] gf_mul_const(input logic [7:0] value, input int power);
    return gf_mul(gf_alpha_pow(power), value);
  endfunction

  // inverse table, entry a at bits 8a+7..8a, with inverse(0) = 0
  function automatic logic [2047:0] gf_inverse_table();
    logic [2047:0] entries;
    logic [7:0] power;
    logic [7:0] inverse;
    entries = '0;
    power = 8'h01;
    inverse = 8'h01;
    for (int k = 0; k < 255; k++) begin
      entries[{power, 3'b000} +: 8] = inverse;
      power = gf_xtime(power);
      inverse = gf_mul(inverse, 8'h8E);
    end
    return entries;
  endfunction

  localparam logic [2047:0] INVERSE_TABLE = gf_inverse_table();

  function automatic logic [7:0] gf_inv(input logic [7:0] value);
    return INVERSE_TABLE[{value, 3'b000} +: 8];
  endfunction

endpackage
