// Top station registers, job start and completion, and job status.
module spgemm_job_control
  import spgemm_pkg::*;
  import spgemm_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RING STATION
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // JOB
  output logic        start,
  output logic [1:0]  semiring,
  output logic [31:0] row_first,
  output logic [31:0] row_count,
  output logic [31:0] b_rows,
  output logic [33:0] a_ptr_base,   // 64-byte beat addresses
  output logic [33:0] a_elem_base,
  output logic [33:0] m_ptr_base,
  output logic [33:0] m_elem_base,
  output logic [33:0] b_ptr_base,
  output logic [33:0] b_elem_base,
  output logic [33:0] c_elem_base,
  output logic [33:0] c_len_base,

  // PROGRESS
  input  logic        row_written,  // a row length write has left
  input  logic        writes_idle,
  input  logic        read_error,
  input  logic [2:0]  read_error_base,
  input  logic [OFFSET_W-1:0] read_error_offset,
  input  logic        write_error,
  input  logic [2:0]  write_error_base,
  input  logic [OFFSET_W-1:0] write_error_offset
);

  logic [31:0] write_data;
  logic [2:0]  word_write;        // write of a word in the last cycle
  logic [15:0] base_write;        // write of a base half, low and high by turns
  logic [2:0][31:0] words;       // ROW_FIRST, ROW_COUNT, B_ROWS
  logic [7:0][39:0] base_words;
  logic [39:0] a_ptr;
  logic [39:0] a_elem;
  logic [39:0] m_ptr;
  logic [39:0] m_elem;
  logic [39:0] b_ptr;
  logic [39:0] b_elem;
  logic [39:0] c_elem;
  logic [39:0] c_len;
  logic        busy;
  logic        done;
  logic        error;
  logic [33:0] error_addr;
  logic [2:0]  first_base;     // errored transaction, kept as base code and offset
  logic [OFFSET_W-1:0] first_offset;
  logic        error_new;      // error recorded in the last cycle
  logic [31:0] cycles;
  logic [31:0] rows_done;
  logic        config_write;
  logic        finish;
  logic [7:0][33:0] bases;      // by base code
  logic [2:0]  error_base;
  logic [OFFSET_W-1:0] error_offset;

  assign config_write = reg_req & reg_write & ~busy;
  assign start = config_write & (reg_addr == REG_CONTROL) & reg_wdata[0];
  assign finish = busy & ~start & (rows_done == row_count) & writes_idle;

  // JOB REGISTERS
  // Each register word has its own clock gate. The write is decoded into a
  // core register first, so no gate enable comes from the ring domain, and
  // the word is written a cycle later, while the ring station still holds
  // the data. Reset opens every gate with zero data, so the words still
  // clear synchronously.
  assign write_data = rst_n ? reg_wdata : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write <= '0;
      base_write <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        word_write[i] <= config_write & (reg_addr == REG_ROW_FIRST + 8'(i));
      end
      for (int i = 0; i < 16; i++) begin
        base_write[i] <= config_write & (reg_addr == REG_A_PTR_LO + 8'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      semiring <= 2'd0;
    end else if (config_write && reg_addr == REG_SEMIRING) begin
      semiring <= reg_wdata[1:0];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word_q;

    spgemm_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | word_write[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_data;
    end

    assign words[i] = word_q;
  end

  assign row_first = words[0];
  assign row_count = words[1];
  assign b_rows = words[2];

  // Bases in register order: A_PTR, A_ELEM, M_PTR, M_ELEM, B_PTR, B_ELEM, C_ELEM, C_LEN.
  for (genvar i = 0; i < 8; i++) begin : g_base
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_q;
    logic [7:0]  high_q;

    spgemm_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (~rst_n | base_write[2 * i]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    spgemm_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (~rst_n | base_write[2 * i + 1]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= write_data;
    end

    always_ff @(posedge high_clk) begin
      high_q <= write_data[7:0];
    end

    assign base_words[i] = {high_q, low_q};
  end

  assign a_ptr = base_words[0];
  assign a_elem = base_words[1];
  assign m_ptr = base_words[2];
  assign m_elem = base_words[3];
  assign b_ptr = base_words[4];
  assign b_elem = base_words[5];
  assign c_elem = base_words[6];
  assign c_len = base_words[7];

  assign a_ptr_base = a_ptr[39:6];
  assign a_elem_base = a_elem[39:6];
  assign m_ptr_base = m_ptr[39:6];
  assign m_elem_base = m_elem[39:6];
  assign b_ptr_base = b_ptr[39:6];
  assign b_elem_base = b_elem[39:6];
  assign c_elem_base = c_elem[39:6];
  assign c_len_base = c_len[39:6];

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= 32'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      cycles <= 32'd0;
    end else if (busy) begin
      cycles <= cycles + 32'd1;
      if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // ROWS AND ERRORS
  // A read error wins over a write error reported in the same cycle. The
  // errored transaction comes as a base code and a beat offset.
  assign bases[BASE_A_PTR] = a_ptr_base;
  assign bases[BASE_M_PTR] = m_ptr_base;
  assign bases[BASE_B_PTR] = b_ptr_base;
  assign bases[BASE_A_ELEM] = a_elem_base;
  assign bases[BASE_M_ELEM] = m_elem_base;
  assign bases[BASE_B_ELEM] = b_elem_base;
  assign bases[BASE_C_ELEM] = c_elem_base;
  assign bases[BASE_C_LEN] = c_len_base;
  assign error_base = read_error ? read_error_base : write_error_base;
  assign error_offset = read_error ? read_error_offset : write_error_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= 32'd0;
      error <= 1'b0;
      first_base <= 3'd0;
      first_offset <= '0;
    end else if (start) begin
      rows_done <= 32'd0;
      error <= 1'b0;
      first_base <= 3'd0;
      first_offset <= '0;
    end else begin
      if (row_written) begin
        rows_done <= rows_done + 32'd1;
      end
      if (!error && (read_error || write_error)) begin
        error <= 1'b1;
        first_base <= error_base;
        first_offset <= error_offset;
      end
    end
  end

  // The address follows a cycle after the error, long before a ring read
  // can see either, and is formed once, so later writes to the bases leave it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_new <= 1'b0;
      error_addr <= 34'd0;
    end else begin
      error_new <= ~start & ~error & (read_error | write_error);
      if (start) begin
        error_addr <= 34'd0;
      end else if (error_new) begin
        error_addr <= bases[first_base] + {5'd0, first_offset};
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (reg_addr)
      REG_ID:        reg_rdata = TOP_ID;
      REG_STATUS:    reg_rdata = {29'd0, error, done, busy};
      REG_SEMIRING:  reg_rdata = {30'd0, semiring};
      REG_ROW_FIRST: reg_rdata = row_first;
      REG_ROW_COUNT: reg_rdata = row_count;
      REG_B_ROWS:    reg_rdata = b_rows;
      REG_A_PTR_LO:  reg_rdata = a_ptr[31:0];
      REG_A_PTR_HI:  reg_rdata = {24'd0, a_ptr[39:32]};
      REG_A_ELEM_LO: reg_rdata = a_elem[31:0];
      REG_A_ELEM_HI: reg_rdata = {24'd0, a_elem[39:32]};
      REG_M_PTR_LO:  reg_rdata = m_ptr[31:0];
      REG_M_PTR_HI:  reg_rdata = {24'd0, m_ptr[39:32]};
      REG_M_ELEM_LO: reg_rdata = m_elem[31:0];
      REG_M_ELEM_HI: reg_rdata = {24'd0, m_elem[39:32]};
      REG_B_PTR_LO:  reg_rdata = b_ptr[31:0];
      REG_B_PTR_HI:  reg_rdata = {24'd0, b_ptr[39:32]};
      REG_B_ELEM_LO: reg_rdata = b_elem[31:0];
      REG_B_ELEM_HI: reg_rdata = {24'd0, b_elem[39:32]};
      REG_C_ELEM_LO: reg_rdata = c_elem[31:0];
      REG_C_ELEM_HI: reg_rdata = {24'd0, c_elem[39:32]};
      REG_C_LEN_LO:  reg_rdata = c_len[31:0];
      REG_C_LEN_HI:  reg_rdata = {24'd0, c_len[39:32]};
      REG_ERR_LO:    reg_rdata = {error_addr[25:0], 6'd0};
      REG_ERR_HI:    reg_rdata = {24'd0, error_addr[33:26]};
      REG_CYCLES:    reg_rdata = cycles;
      REG_ROWS_DONE: reg_rdata = rows_done;
      default:       reg_rdata = 32'd0;
    endcase
  end

endmodule
