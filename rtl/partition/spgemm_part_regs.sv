// Partition station registers and the per-lane counters.
module spgemm_part_regs #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  input  logic [LANES-1:0] step,
  input  logic [LANES-1:0] row_done
);

  import spgemm_pkg::*;

  logic [1:0][31:0] steps;
  logic [1:0][31:0] rows;
  logic             write;

  assign write = reg_req && reg_write;

  // COUNTERS
  // A ring write wins over a step in the same cycle.
  for (genvar l = 0; l < 2; l++) begin : g_count
    if (l < LANES) begin : g_used
      logic [7:0] steps_addr;
      logic [7:0] rows_addr;

      assign steps_addr = (l == 0) ? PREG_STEPS0 : PREG_STEPS1;
      assign rows_addr = (l == 0) ? PREG_ROWS0 : PREG_ROWS1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          steps[l] <= '0;
          rows[l] <= '0;
        end else begin
          if (write && reg_addr == steps_addr) begin
            steps[l] <= reg_wdata;
          end else if (step[l]) begin
            steps[l] <= steps[l] + 32'd1;
          end
          if (write && reg_addr == rows_addr) begin
            rows[l] <= reg_wdata;
          end else if (row_done[l]) begin
            rows[l] <= rows[l] + 32'd1;
          end
        end
      end
    end else begin : g_absent
      assign steps[l] = '0;
      assign rows[l] = '0;
    end
  end

  // READ
  always_comb begin
    case (reg_addr)
      PREG_ID:     reg_rdata = PART_ID;
      PREG_STEPS0: reg_rdata = steps[0];
      PREG_STEPS1: reg_rdata = steps[1];
      PREG_LANES:  reg_rdata = 32'(LANES);
      PREG_ROWS0:  reg_rdata = rows[0];
      PREG_ROWS1:  reg_rdata = rows[1];
      default:     reg_rdata = '0;
    endcase
  end

endmodule
