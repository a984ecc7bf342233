// Fold pipeline: semiring multiply, then add into the accumulator entry.
module spgemm_fold (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic [1:0]      semiring,

  // MERGE DECISION
  input  logic            op_valid,
  input  logic [1:0]      op_kind,
  input  logic [31:0]     op_col,
  input  logic [31:0]     op_a,
  input  logic [31:0]     op_b,
  input  logic [31:0]     op_c,
  input  logic            op_c_cache,
  input  logic [3:0]      op_c_idx,
  input  logic [8:0]      op_out_idx,
  input  logic            op_out_par,
  input  logic            op_pass_end,
  input  logic            op_final,
  input  logic            op_row_last,

  // ENTRY CACHE VALUES
  output logic            rd1_par,
  output logic [3:0]      rd1_idx,
  input  logic [31:0]     rd1_val,
  output logic            rd4_par,
  output logic [3:0]      rd4_idx,
  input  logic [31:0]     rd4_val,

  // PRODUCERS STILL IN FLIGHT
  output logic [2:0]      young_out,
  output logic [2:0]      young_par,
  output logic [2:0][8:0] young_idx,

  // RESULT
  output logic            r5_valid,
  output logic            r5_out,
  output logic [31:0]     r5_col,
  output logic [31:0]     r5_value,
  output logic [8:0]      r5_idx,
  output logic            r5_par,
  output logic            r5_pass_end,
  output logic            r5_final,
  output logic            r5_row_last
);

  import spgemm_pkg::*;

  localparam logic [1:0] KIND_COPY   = 2'd1;
  localparam logic [1:0] KIND_FOLD   = 2'd2;
  localparam logic [1:0] KIND_INSERT = 2'd3;

  // Pass and list tags carried by every stage
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [8:0] out_idx;
    logic       out_par;
    logic       pass_end;
    logic       final_pass;
    logic       row_last;
    logic       c_cache;
    logic [3:0] c_idx;
  } tag_t;

  tag_t        t1;
  tag_t        t2;
  tag_t        t3;
  tag_t        t4;
  logic [31:0] col1;
  logic [31:0] col2;
  logic [31:0] col3;
  logic [31:0] col4;
  logic [31:0] a1;
  logic [31:0] b1;
  logic [31:0] c1;
  logic [31:0] product2;
  logic [31:0] x2;
  logic [31:0] value3;
  logic [31:0] value4;

  logic        plus_times;
  logic [31:0] bf16_product;
  logic [32:0] plus_sum;
  logic [31:0] product1;
  logic        forward1;
  logic [31:0] x1;
  logic [31:0] simple2;
  logic [31:0] value2;
  logic [31:0] sum4;
  logic        forward4;
  logic [31:0] copy4;
  logic [31:0] value_out;

  assign plus_times = (semiring != SEMI_MIN_PLUS) && (semiring != SEMI_OR_AND);

  // STAGE 1: MULTIPLY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1 <= '0;
    end else if (advance) begin
      t1.valid <= op_valid;
      t1.kind <= op_valid ? op_kind : 2'd0;
      t1.out_idx <= op_out_idx;
      t1.out_par <= op_out_par;
      t1.pass_end <= op_valid && op_pass_end;
      t1.final_pass <= op_final;
      t1.row_last <= op_row_last;
      t1.c_cache <= op_c_cache;
      t1.c_idx <= op_c_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      col1 <= op_col;
      a1 <= op_a;
      b1 <= op_b;
      c1 <= op_c;
    end
  end

  spgemm_bf16_mul u_mul (
    .a       (a1[31:16]),
    .b       (b1[31:16]),
    .product (bf16_product)
  );

  assign plus_sum = {1'b0, a1} + {1'b0, b1};

  always_comb begin
    case (semiring)
      SEMI_MIN_PLUS: product1 = (plus_sum[32] || &plus_sum[31:0]) ? 32'hFFFF_FFFF : plus_sum[31:0];
      SEMI_OR_AND:   product1 = a1 & b1;
      default:       product1 = bf16_product;
    endcase
  end

  // A fold reads its entry here, from the cache or from the stage ahead;
  // the merge holds back a fold whose entry is any younger
  assign rd1_par = !t1.out_par;
  assign rd1_idx = t1.c_idx;
  assign forward1 = r5_valid && r5_out && (r5_par == !t1.out_par) &&
                    (r5_idx == {5'd0, t1.c_idx});
  assign x1 = !t1.c_cache ? c1 : (forward1 ? r5_value : rd1_val);

  // STAGE 2: ALIGN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2 <= '0;
    end else if (advance) begin
      t2 <= t1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      col2 <= col1;
      product2 <= product1;
      x2 <= x1;
    end
  end

  assign simple2 = (semiring == SEMI_MIN_PLUS) ? ((x2 < product2) ? x2 : product2) : (x2 | product2);

  always_comb begin
    case (t2.kind)
      KIND_INSERT: value2 = product2;
      KIND_FOLD:   value2 = simple2;
      default:     value2 = x2;
    endcase
  end

  spgemm_fp32_add u_add (
    .clk     (clk),
    .advance (advance),
    .x       (x2),
    .y       (product2),
    .sum     (sum4)
  );

  // STAGE 3: ADD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3 <= '0;
      t4 <= '0;
    end else if (advance) begin
      t3 <= t2;
      t4 <= t3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      col3 <= col2;
      value3 <= value2;
      col4 <= col3;
      value4 <= value3;
    end
  end

  // STAGE 4: ROUND
  // A copy takes its value last, so it never waits for the entry it copies
  assign rd4_par = !t4.out_par;
  assign rd4_idx = t4.c_idx;
  assign forward4 = r5_valid && r5_out && (r5_par == !t4.out_par) &&
                    (r5_idx == {5'd0, t4.c_idx});
  assign copy4 = !t4.c_cache ? value4 : (forward4 ? r5_value : rd4_val);

  always_comb begin
    case (t4.kind)
      KIND_COPY:   value_out = copy4;
      KIND_FOLD:   value_out = plus_times ? sum4 : value4;
      default:     value_out = value4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
      r5_out <= 1'b0;
      r5_idx <= '0;
      r5_par <= 1'b0;
      r5_pass_end <= 1'b0;
      r5_final <= 1'b0;
      r5_row_last <= 1'b0;
    end else if (advance) begin
      r5_valid <= t4.valid;
      r5_out <= (t4.kind != 2'd0);
      r5_idx <= t4.out_idx;
      r5_par <= t4.out_par;
      r5_pass_end <= t4.pass_end;
      r5_final <= t4.final_pass;
      r5_row_last <= t4.row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r5_col <= col4;
      r5_value <= value_out;
    end
  end

  // YOUNG PRODUCERS
  assign young_out = {t3.kind != 2'd0, t2.kind != 2'd0, t1.kind != 2'd0};
  assign young_par = {t3.out_par, t2.out_par, t1.out_par};
  assign young_idx = {t3.out_idx, t2.out_idx, t1.out_idx};

endmodule
