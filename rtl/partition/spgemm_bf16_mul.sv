// BF16 by BF16 multiply with an FP32 result.
module spgemm_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic        sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [15:0] significand;
  logic        carry;
  logic signed [9:0] exponent;
  logic [22:0] fraction;

  assign sign = a[15] ^ b[15];
  assign a_exp = a[14:7];
  assign b_exp = b[14:7];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_inf = (a_exp == 8'hFF) && (a[6:0] == 7'd0);
  assign b_inf = (b_exp == 8'hFF) && (b[6:0] == 7'd0);
  assign a_nan = (a_exp == 8'hFF) && (a[6:0] != 7'd0);
  assign b_nan = (b_exp == 8'hFF) && (b[6:0] != 7'd0);

  // The 16-bit significand product fits FP32 exactly, so there is no rounding
  assign significand = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign carry = significand[15];
  assign exponent = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - 10'sd127 +
                    $signed({9'd0, carry});
  assign fraction = carry ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};

  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero)) begin
      product = 32'h7FC0_0000;
    end else if (a_inf || b_inf || exponent >= 10'sd255) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (a_zero || b_zero || exponent <= 10'sd0) begin
      product = {sign, 31'd0};
    end else begin
      product = {sign, exponent[7:0], fraction};
    end
  end

endmodule
