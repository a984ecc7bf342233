// Top station registers, job start and completion, and job status.
module spgemm_job_control
  import spgemm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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
  input  logic [33:0] read_error_addr,
  input  logic        write_error,
  input  logic [33:0] write_error_addr
);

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
  logic [31:0] cycles;
  logic [31:0] rows_done;
  logic        config_write;
  logic        finish;

  assign config_write = reg_req & reg_write & ~busy;
  assign start = config_write & (reg_addr == REG_CONTROL) & reg_wdata[0];
  assign finish = busy & ~start & (rows_done == row_count) & writes_idle;

  // JOB REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      semiring <= 2'd0;
      row_first <= 32'd0;
      row_count <= 32'd0;
      b_rows <= 32'd0;
      a_ptr <= 40'd0;
      a_elem <= 40'd0;
      m_ptr <= 40'd0;
      m_elem <= 40'd0;
      b_ptr <= 40'd0;
      b_elem <= 40'd0;
      c_elem <= 40'd0;
      c_len <= 40'd0;
    end else if (config_write) begin
      case (reg_addr)
        REG_SEMIRING:  semiring <= reg_wdata[1:0];
        REG_ROW_FIRST: row_first <= reg_wdata;
        REG_ROW_COUNT: row_count <= reg_wdata;
        REG_B_ROWS:    b_rows <= reg_wdata;
        REG_A_PTR_LO:  a_ptr[31:0] <= reg_wdata;
        REG_A_PTR_HI:  a_ptr[39:32] <= reg_wdata[7:0];
        REG_A_ELEM_LO: a_elem[31:0] <= reg_wdata;
        REG_A_ELEM_HI: a_elem[39:32] <= reg_wdata[7:0];
        REG_M_PTR_LO:  m_ptr[31:0] <= reg_wdata;
        REG_M_PTR_HI:  m_ptr[39:32] <= reg_wdata[7:0];
        REG_M_ELEM_LO: m_elem[31:0] <= reg_wdata;
        REG_M_ELEM_HI: m_elem[39:32] <= reg_wdata[7:0];
        REG_B_PTR_LO:  b_ptr[31:0] <= reg_wdata;
        REG_B_PTR_HI:  b_ptr[39:32] <= reg_wdata[7:0];
        REG_B_ELEM_LO: b_elem[31:0] <= reg_wdata;
        REG_B_ELEM_HI: b_elem[39:32] <= reg_wdata[7:0];
        REG_C_ELEM_LO: c_elem[31:0] <= reg_wdata;
        REG_C_ELEM_HI: c_elem[39:32] <= reg_wdata[7:0];
        REG_C_LEN_LO:  c_len[31:0] <= reg_wdata;
        REG_C_LEN_HI:  c_len[39:32] <= reg_wdata[7:0];
        default: ;
      endcase
    end
  end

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
  // A read error wins over a write error reported in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= 32'd0;
      error <= 1'b0;
      error_addr <= 34'd0;
    end else if (start) begin
      rows_done <= 32'd0;
      error <= 1'b0;
      error_addr <= 34'd0;
    end else begin
      if (row_written) begin
        rows_done <= rows_done + 32'd1;
      end
      if (!error && read_error) begin
        error <= 1'b1;
        error_addr <= read_error_addr;
      end else if (!error && write_error) begin
        error <= 1'b1;
        error_addr <= write_error_addr;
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
