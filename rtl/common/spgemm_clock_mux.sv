// Clock multiplexer wrapper.
module spgemm_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no 2:1 multiplexer cell, so the selection is written as logic.
  // Select only changes while both clocks are low, and an AND-OR form has no
  // glitch on a clock edge while select is steady.
  assign clk_out = (clk1 & select) | (clk0 & ~select);

endmodule
