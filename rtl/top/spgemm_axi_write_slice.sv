// AXI write slice: address, strobe and response registers, with the W data held in the writer's beats.
module spgemm_axi_write_slice
  import spgemm_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITES FROM THE RESULT WRITER
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [33:0]  write_addr,       // beat address
  input  logic [15:0]  write_words,      // strobe of each 32-bit word
  input  logic [WRITE_BEATS-1:0] write_beat,   // writer's beat that holds the data, one-hot
  input  logic [WRITE_BEATS-1:0][511:0] beat_data,
  output logic         write_done,       // head write has gone out on AW and W
  output logic [WRITE_BEATS-1:0] write_done_beat,

  // RESPONSES TO THE RESULT WRITER
  output logic         response_valid,
  output logic [1:0]   response_status,

  // AXI WRITE
  output logic         axi_awvalid,
  output logic [33:0]  axi_awaddr,
  input  logic         axi_awready,
  output logic         axi_wvalid,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  input  logic [5:0]   axi_bid,
  output logic         axi_bready
);

  localparam int DEPTH = 2;

  logic                    aw_pending;    // head write still to go out on AW
  logic                    w_pending;     // head write still to go out on W
  logic [1:0]              count;
  logic                    write_ptr;
  logic                    read_ptr;
  logic                    push;
  logic                    complete;
  logic [1:0]              count_next;
  logic [DEPTH-1:0][33:0]  entry_addr;
  logic [DEPTH-1:0][WRITE_BEATS-1:0] entry_beat;
  logic [WRITE_BEATS-1:0]  head_beat;
  logic [DEPTH-1:0][15:0]  entry_words;

  // AW AND W
  // The head write rises on AW and W together and each drops on its own
  // handshake. The next write follows once both have gone, so AW and W
  // always start a write in the same cycle. Besides these flags, the count
  // and the read pointer, the readies reach the writer through complete,
  // which frees the head write's beat.
  assign write_ready = (count != 2'(DEPTH));
  assign push = write_valid & write_ready;
  assign complete = (count != 2'd0) & (~aw_pending | axi_awready) & (~w_pending | axi_wready);
  assign count_next = count + {1'b0, push} - {1'b0, complete};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (complete) begin
        read_ptr <= ~read_ptr;
      end
      if (complete || count == 2'd0) begin
        aw_pending <= (count_next != 2'd0);
        w_pending <= (count_next != 2'd0);
      end else begin
        aw_pending <= aw_pending & ~axi_awready;
        w_pending <= w_pending & ~axi_wready;
      end
    end
  end

  // ENTRIES
  // Entries hold no reset; the count qualifies them. The head stays on the
  // bus while the valids are low. The data stays in the writer's beat until
  // the head completes.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [33:0]  addr_q;
    logic [WRITE_BEATS-1:0] beat_q;
    logic [15:0]  words_q;

    spgemm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= write_addr;
      beat_q <= write_beat;
      words_q <= write_words;
    end

    assign entry_addr[i] = addr_q;
    assign entry_beat[i] = beat_q;
    assign entry_words[i] = words_q;
  end

  assign axi_awvalid = aw_pending;
  assign axi_wvalid = w_pending;
  assign axi_awaddr = entry_addr[read_ptr];
  assign head_beat = entry_beat[read_ptr];

  always_comb begin
    axi_wdata = '0;
    for (int k = 0; k < WRITE_BEATS; k++) begin
      axi_wdata = axi_wdata | (beat_data[k] & {512{head_beat[k]}});
    end
  end

  assign write_done = complete;
  assign write_done_beat = head_beat;
  for (genvar i = 0; i < 16; i++) begin : g_strobe
    assign axi_wstrb[4*i +: 4] = {4{entry_words[read_ptr][i]}};
  end

  // B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_valid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_status <= axi_bresp;
  end

  // CHECKS
  // From power-up, the synchronizers of both levels may read as released
  // for their first cycles, before the reset at the pins reaches them. The
  // checks start once this level's reset has been seen asserted for three
  // cycles in a row, by which time every register behind it is reset.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed;
  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= rst_n ? 2'd0 : reset_cycles + 2'd1;
    end
  end
  assign checks_armed = reset_cycles == 2'd3;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(axi_bvalid && axi_bready && axi_bid != 6'd0));
      assert (!(axi_bvalid && axi_bready && axi_bresp == 2'b01));
      assert ((aw_pending | w_pending) == (count != 2'd0));
    end
  end

endmodule
