// FP32 add in three stages: align, add, normalize and round.
module spgemm_fp32_add (
  input  logic        clk,
  input  logic        advance,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);

  // ALIGN
  // The shift comes from the exponents alone and both operands are shifted,
  // so the full magnitude compare only picks the results at the end.
  logic        x_zero;
  logic        y_zero;
  logic        x_inf;
  logic        y_inf;
  logic        x_nan;
  logic        y_nan;
  logic        x_big;
  logic [8:0]  x_minus_y;
  logic [7:0]  y_minus_x;
  logic        x_exp_ge;
  logic [7:0]  shift;
  logic [26:0] x_ext;
  logic [26:0] y_ext;
  logic [26:0] lost_mask;
  logic [26:0] x_shifted;
  logic [26:0] y_shifted;
  logic        x_sticky;
  logic        y_sticky;

  assign x_zero = (x[30:23] == 8'd0);
  assign y_zero = (y[30:23] == 8'd0);
  assign x_inf = (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
  assign y_inf = (y[30:23] == 8'hFF) && (y[22:0] == 23'd0);
  assign x_nan = (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  assign y_nan = (y[30:23] == 8'hFF) && (y[22:0] != 23'd0);
  // A flushed operand has a zero exponent, so the raw fields order the
  // magnitudes wherever it matters; two zeros are handled apart
  assign x_big = (x[30:0] >= y[30:0]);

  assign x_minus_y = {1'b0, x[30:23]} - {1'b0, y[30:23]};
  assign y_minus_x = y[30:23] - x[30:23];
  assign x_exp_ge = !x_minus_y[8];
  assign shift = x_exp_ge ? x_minus_y[7:0] : y_minus_x;
  assign x_ext = x_zero ? 27'd0 : {1'b1, x[22:0], 3'b000};
  assign y_ext = y_zero ? 27'd0 : {1'b1, y[22:0], 3'b000};

  always_comb begin
    if (shift >= 8'd27) begin
      x_shifted = 27'd0;
      y_shifted = 27'd0;
      lost_mask = {27{1'b1}};
    end else begin
      x_shifted = x_ext >> shift[4:0];
      y_shifted = y_ext >> shift[4:0];
      lost_mask = ~({27{1'b1}} << shift[4:0]);
    end
  end

  assign x_sticky = |(x_ext & lost_mask);
  assign y_sticky = |(y_ext & lost_mask);

  logic        a_sign;
  logic        a_sub;
  logic [7:0]  a_exp;
  logic [26:0] a_big;
  logic [26:0] a_small;
  logic        a_nan;
  logic        a_inf;
  logic        a_inf_sign;
  logic        a_both_zero;
  logic        a_zero_sign;

  always_ff @(posedge clk) begin
    if (advance) begin
      a_sign <= x_big ? x[31] : y[31];
      a_sub <= x[31] ^ y[31];
      a_exp <= x_exp_ge ? x[30:23] : y[30:23];
      a_big <= x_big ? x_ext : y_ext;
      a_small <= x_big ? {y_shifted[26:1], y_shifted[0] | y_sticky} :
                         {x_shifted[26:1], x_shifted[0] | x_sticky};
      a_nan <= x_nan || y_nan || (x_inf && y_inf && (x[31] != y[31]));
      a_inf <= x_inf || y_inf;
      a_inf_sign <= x_inf ? x[31] : y[31];
      a_both_zero <= x_zero && y_zero;
      a_zero_sign <= x[31] && y[31];
    end
  end

  // ADD
  logic [27:0] total;
  logic [4:0]  leading;

  assign total = a_sub ? ({1'b0, a_big} - {1'b0, a_small}) : ({1'b0, a_big} + {1'b0, a_small});

  always_comb begin
    leading = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  logic        b_sign;
  logic [7:0]  b_exp;
  logic [27:0] b_total;
  logic [4:0]  b_leading;
  logic        b_nan;
  logic        b_inf;
  logic        b_inf_sign;
  logic        b_both_zero;
  logic        b_zero_sign;

  always_ff @(posedge clk) begin
    if (advance) begin
      b_sign <= a_sign;
      b_exp <= a_exp;
      b_total <= total;
      b_leading <= leading;
      b_nan <= a_nan;
      b_inf <= a_inf;
      b_inf_sign <= a_inf_sign;
      b_both_zero <= a_both_zero;
      b_zero_sign <= a_zero_sign;
    end
  end

  // NORMALIZE AND ROUND
  logic [4:0]  left;
  logic [26:0] normal;
  logic [22:0] mantissa;       // hidden bit dropped
  logic        unused_hidden;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [22:0] fraction;
  logic        round_carry;
  logic signed [9:0] exponent;
  logic signed [9:0] result_exp;

  always_comb begin
    left = b_leading - 5'd1;
    if (b_total[27]) begin
      mantissa = b_total[26:4];
      guard = b_total[3];
      rest = |b_total[2:0];
      exponent = $signed({2'b00, b_exp}) + 10'sd1;
      normal = b_total[26:0];
    end else begin
      normal = b_total[26:0] << left;
      mantissa = normal[25:3];
      guard = normal[2];
      rest = |normal[1:0];
      exponent = $signed({2'b00, b_exp}) - $signed({5'd0, left});
    end
  end

  assign round_up = guard && (rest || mantissa[0]);
  // The hidden bit is always set here, so a carry out of the fraction means 2.0
  assign {round_carry, fraction} = {1'b0, mantissa} + 24'(round_up);
  assign unused_hidden = normal[26];
  assign result_exp = exponent + $signed({9'd0, round_carry});

  // A tiny result flushes to a zero of the exact result's sign, and an exact
  // zero sum is positive unless both operands are negative zeros
  always_comb begin
    if (b_nan) begin
      sum = 32'h7FC0_0000;
    end else if (b_inf) begin
      sum = {b_inf_sign, 8'hFF, 23'd0};
    end else if (b_both_zero) begin
      sum = {b_zero_sign, 31'd0};
    end else if (b_total == 28'd0) begin
      sum = 32'd0;
    end else if (result_exp >= 10'sd255) begin
      sum = {b_sign, 8'hFF, 23'd0};
    end else if (result_exp <= 10'sd0) begin
      sum = {b_sign, 31'd0};
    end else begin
      sum = {b_sign, result_exp[7:0], fraction};
    end
  end

endmodule
