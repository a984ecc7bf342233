// Shared widths, codes and register addresses of the engine.
package spgemm_pkg;

  // SIZING
  // One lane a partition came nearest the planned 25,000 cells at the first
  // synthesis (20,100 against 40,700 with two).
  localparam int PART_LANES = 1;
  localparam int PARTITIONS = 8;

  // DATA FORMATS
  localparam int ELEM_W   = 64;
  localparam int COL_W    = 32;
  localparam int VAL_W    = 32;
  localparam int ADDR_W   = 40;
  localparam int BEAT_W   = 512;
  localparam int FLIT_W   = 128;
  localparam int SIDE_W   = 8;

  localparam logic [1:0] SEMI_PLUS_TIMES = 2'd0;
  localparam logic [1:0] SEMI_MIN_PLUS   = 2'd1;
  localparam logic [1:0] SEMI_OR_AND     = 2'd2;

  // DOWN LINK
  localparam logic [2:0] DN_MASK      = 3'd1;
  localparam logic [2:0] DN_MASK_LAST = 3'd2;  // last tile of the row
  localparam logic [2:0] DN_A         = 3'd3;
  localparam logic [2:0] DN_A_LAST    = 3'd4;  // last segment of the tile
  localparam logic [2:0] DN_B         = 3'd5;
  localparam logic [2:0] DN_CONFIG    = 3'd6;  // job semiring in data bits 1:0

  localparam int DN_SIDE_KIND  = 0;  // bits 2:0
  localparam int DN_SIDE_LANE  = 3;
  localparam int DN_SIDE_VALID = 4;  // bits 5:4
  localparam int DN_SIDE_LAST  = 6;

  localparam int CREDIT_RX   = 0;
  localparam int CREDIT_B    = 1;
  localparam int CREDIT_MASK = 2;
  localparam int CREDIT_A    = 3;

  localparam int RX_FLITS     = 4;
  localparam int BFIFO_DEPTH  = 128;
  localparam int LIST_ENTRIES = 256;
  localparam int LIST_BUFFERS = 2;

  // UP LINK
  localparam logic UP_REQUEST = 1'b0;
  localparam logic UP_RESULT  = 1'b1;

  localparam int UP_SIDE_CLASS    = 0;
  localparam int UP_SIDE_LANE     = 1;
  localparam int UP_SIDE_VALID    = 2;  // bits 3:2
  localparam int UP_SIDE_LAST_TILE = 4;
  localparam int UP_SIDE_LAST_ROW = 5;

  localparam int UP_REQUEST_CREDITS = 4;
  localparam int UP_RESULT_CREDITS  = 2;

  // RING
  localparam int RING_KIND_W = 2;
  localparam int RING_HOP_W  = 4;
  localparam int RING_ADDR_W = 8;
  localparam int RING_DATA_W = 32;

  localparam logic [1:0] RING_READ       = 2'd0;
  localparam logic [1:0] RING_WRITE      = 2'd1;
  localparam logic [1:0] RING_READ_RESP  = 2'd2;
  localparam logic [1:0] RING_WRITE_RESP = 2'd3;

  // TOP STATION REGISTERS
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CONTROL    = 8'h01;
  localparam logic [7:0] REG_STATUS     = 8'h02;
  localparam logic [7:0] REG_SEMIRING   = 8'h03;
  localparam logic [7:0] REG_ROW_FIRST  = 8'h04;
  localparam logic [7:0] REG_ROW_COUNT  = 8'h05;
  localparam logic [7:0] REG_B_ROWS     = 8'h06;
  localparam logic [7:0] REG_A_PTR_LO   = 8'h08;
  localparam logic [7:0] REG_A_PTR_HI   = 8'h09;
  localparam logic [7:0] REG_A_ELEM_LO  = 8'h0A;
  localparam logic [7:0] REG_A_ELEM_HI  = 8'h0B;
  localparam logic [7:0] REG_M_PTR_LO   = 8'h0C;
  localparam logic [7:0] REG_M_PTR_HI   = 8'h0D;
  localparam logic [7:0] REG_M_ELEM_LO  = 8'h0E;
  localparam logic [7:0] REG_M_ELEM_HI  = 8'h0F;
  localparam logic [7:0] REG_B_PTR_LO   = 8'h10;
  localparam logic [7:0] REG_B_PTR_HI   = 8'h11;
  localparam logic [7:0] REG_B_ELEM_LO  = 8'h12;
  localparam logic [7:0] REG_B_ELEM_HI  = 8'h13;
  localparam logic [7:0] REG_C_ELEM_LO  = 8'h14;
  localparam logic [7:0] REG_C_ELEM_HI  = 8'h15;
  localparam logic [7:0] REG_C_LEN_LO   = 8'h16;
  localparam logic [7:0] REG_C_LEN_HI   = 8'h17;
  localparam logic [7:0] REG_ERR_LO     = 8'h18;
  localparam logic [7:0] REG_ERR_HI     = 8'h19;
  localparam logic [7:0] REG_CYCLES     = 8'h1A;
  localparam logic [7:0] REG_ROWS_DONE  = 8'h1B;

  localparam logic [31:0] TOP_ID  = 32'h5350_4731;

  // PARTITION STATION REGISTERS
  localparam logic [7:0] PREG_ID     = 8'h00;
  localparam logic [7:0] PREG_STEPS0 = 8'h01;
  localparam logic [7:0] PREG_STEPS1 = 8'h02;
  localparam logic [7:0] PREG_LANES  = 8'h03;
  localparam logic [7:0] PREG_ROWS0  = 8'h04;
  localparam logic [7:0] PREG_ROWS1  = 8'h05;

  localparam logic [31:0] PART_ID = 32'h5350_4750;

endpackage
