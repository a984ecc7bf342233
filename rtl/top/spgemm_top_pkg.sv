// Lane counts and the read queue entry layout of the top.
package spgemm_top_pkg;

  // LANES
  localparam int LANES      = spgemm_pkg::PART_LANES;           // per partition
  localparam int LANE_COUNT = spgemm_pkg::PARTITIONS * LANES;   // engine lanes, lane p*LANES+l
  localparam int LANE_W     = (LANE_COUNT > 8) ? 4 : 3;         // lane index
  localparam int B_CREDITS  = 2 * spgemm_pkg::BFIFO_DEPTH / LANES;
  localparam int B_REQUESTS = 8;                                  // B rows a lane has outstanding
  localparam int FETCHES    = 8;                                  // B-row fetch table
  localparam int FETCH_W    = 3;

  // READ TYPES
  localparam logic [2:0] READ_PTR_A  = 3'd0;  // A row pointers for the sequencer
  localparam logic [2:0] READ_PTR_M  = 3'd1;  // mask row pointers for the sequencer
  localparam logic [2:0] READ_PTR_B  = 3'd2;  // B row pointers for a fetch
  localparam logic [2:0] READ_LIST   = 3'd3;  // mask or A elements for one lane
  localparam logic [2:0] READ_BROW   = 3'd4;  // B elements for a set of lanes
  localparam logic [2:0] READ_EMPTY  = 3'd5;  // empty B row, no AXI read
  localparam logic [2:0] READ_CONFIG = 3'd6;  // job configuration flit, no AXI read

  // ENTRY FIELDS
  localparam int ENTRY_ADDR  = 0;                    // bits 33:0, beat address
  localparam int ENTRY_TYPE  = 34;                   // 3 bits
  localparam int ENTRY_LANES = 37;                   // LANE_COUNT bits, destination lanes
  localparam int ENTRY_KIND  = ENTRY_LANES + LANE_COUNT;  // 3 bits, down link kind
  localparam int ENTRY_FIRST = ENTRY_KIND + 3;       // 3 bits, first element slot
  localparam int ENTRY_LAST  = ENTRY_FIRST + 3;      // 3 bits, last element slot
  localparam int ENTRY_CHUNK = ENTRY_LAST + 3;       // beat ends its chunk
  localparam int ENTRY_W     = ENTRY_CHUNK + 1;

  // A B pointer read carries its fetch and pointer words in the lane field.
  localparam int ENTRY_FETCH  = ENTRY_LANES;         // FETCH_W bits
  localparam int ENTRY_HAS_LO = ENTRY_LANES + FETCH_W;      // holds B.ptr[k]
  localparam int ENTRY_HAS_HI = ENTRY_LANES + FETCH_W + 1;  // holds B.ptr[k+1]

endpackage
