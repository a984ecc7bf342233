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
  localparam int WRITE_BEATS = 4;                                 // result writes collecting at once

  // READ TYPES
  // A list read carries its down link kind in the low bits, and a B row or
  // configuration entry carries its own, so the type gives the kind.
  localparam int TYPE_W = 4;
  localparam logic [3:0] READ_PTR_A  = 4'd0;  // A row pointers for the sequencer
  localparam logic [3:0] READ_PTR_M  = 4'd1;  // mask row pointers for the sequencer
  localparam logic [3:0] READ_PTR_B  = 4'd2;  // B row pointers for a fetch
  localparam logic [3:0] READ_BROW   = 4'd5;  // B elements for a set of lanes
  localparam logic [3:0] READ_CONFIG = 4'd6;  // job configuration flit, no AXI read
  localparam logic [3:0] READ_EMPTY  = 4'd7;  // empty B row, no AXI read
  localparam logic [3:0] READ_LIST   = 4'd8;  // mask or A elements for one lane, kind in bits 2:0

  // BASES
  // Codes of the job's base registers, by which an offset becomes an address.
  localparam logic [2:0] BASE_A_PTR  = 3'd0;
  localparam logic [2:0] BASE_M_PTR  = 3'd1;
  localparam logic [2:0] BASE_B_PTR  = 3'd2;
  localparam logic [2:0] BASE_A_ELEM = 3'd3;
  localparam logic [2:0] BASE_M_ELEM = 3'd4;
  localparam logic [2:0] BASE_B_ELEM = 3'd5;
  localparam logic [2:0] BASE_C_ELEM = 3'd6;
  localparam logic [2:0] BASE_C_LEN  = 3'd7;

  function automatic logic [2:0] read_base(input logic [TYPE_W-1:0] read_type);
    logic [2:0] base;
    case (read_type)
      READ_PTR_A: base = BASE_A_PTR;
      READ_PTR_M: base = BASE_M_PTR;
      READ_PTR_B: base = BASE_B_PTR;
      READ_BROW,
      READ_EMPTY: base = BASE_B_ELEM;
      default: begin
        if (read_type[2:0] == spgemm_pkg::DN_A || read_type[2:0] == spgemm_pkg::DN_A_LAST) begin
          base = BASE_A_ELEM;
        end else begin
          base = BASE_M_ELEM;
        end
      end
    endcase
    return base;
  endfunction

  // ENTRY FIELDS
  // The address is kept as a beat offset from the base that the type names.
  localparam int OFFSET_W    = 29;
  localparam int ENTRY_OFFSET = 0;                              // OFFSET_W bits
  localparam int ENTRY_TYPE  = ENTRY_OFFSET + OFFSET_W;         // TYPE_W bits
  localparam int ENTRY_LANES = ENTRY_TYPE + TYPE_W;             // LANE_COUNT bits, destination lanes
  localparam int ENTRY_FIRST = ENTRY_LANES + LANE_COUNT;        // 3 bits, first element slot
  localparam int ENTRY_LAST  = ENTRY_FIRST + 3;                 // 3 bits, last element slot
  localparam int ENTRY_CHUNK = ENTRY_LAST + 3;                  // beat ends its chunk
  localparam int ENTRY_W     = ENTRY_CHUNK + 1;

  // A B pointer read carries its fetch and pointer words in the lane field.
  localparam int ENTRY_FETCH  = ENTRY_LANES;                // FETCH_W bits
  localparam int ENTRY_HAS_LO = ENTRY_LANES + FETCH_W;      // holds B.ptr[k]
  localparam int ENTRY_HAS_HI = ENTRY_LANES + FETCH_W + 1;  // holds B.ptr[k+1]

endpackage
