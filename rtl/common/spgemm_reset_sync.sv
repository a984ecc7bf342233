// Reset synchronizer with synchronous assertion and release.
module spgemm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // ASAP7 has no scan flop with an asynchronous reset, so assertion also waits for the clock
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
