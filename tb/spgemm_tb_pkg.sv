`timescale 1ns/1ps
package spgemm_tb_pkg;
  import spgemm_ref_pkg::*;

  // ADDRESS ALLOCATION
  // Every array gets a 256 MB region of its own at a random place in the
  // 40-bit space, at a random line within it, so every address bit takes
  // both values and nothing of an earlier job is reused.
  class layout;
    bit used[bit [11:0]];

    function addr_t allocate(longint unsigned bytes, rng random);
      bit [11:0] region;
      int lines = int'((64'd1 << 28) / 64) - int'((bytes + 63) / 64) - 1;
      if (lines < 0)
        $fatal(1, "array of %0d bytes does not fit a region", bytes);
      if (used.size() == 4096)
        $fatal(1, "address space used up");
      do
        region = 12'(random.range(0, 4095));
      while (used.exists(region));
      used[region] = 1'b1;
      return {region, 28'(64 * random.range(0, lines))};
    endfunction

    // Base of a sparse array whose used bytes, offset to offset+bytes-1, get
    // a region of their own, so that the offset may lie far beyond 256 MB.
    function addr_t allocate_sparse(longint unsigned offset, longint unsigned bytes, rng random);
      addr_t used_at;
      do
        used_at = allocate(bytes + 64, random);
      while (used_at < offset + 64);
      return used_at - addr_t'(offset & ~64'd63);
    endfunction
  endclass

  // ONE JOB WITH ITS MATRICES
  class test_case;
    job    j;
    matrix a;
    matrix m;
    matrix b;
    string name;
    bit    check_steps = 1'b0;   // lanes' STEPS against the decision table

    function new(string case_name, bit [1:0] semiring);
      name = case_name;
      j = new;
      a = new;
      m = new;
      b = new;
      j.semiring = semiring;
    endfunction

    // rows first to first+count-1 of A and M, all of B
    function void place(memory mem, layout lay, rng random, int first, int count);
      int unsigned mask_elements = m.elements();
      j.row_first = first;
      j.row_count = count;
      j.b_rows = b.rows.size();
      j.a_ptr = lay.allocate(4 * (a.rows.size() + 1), random);
      j.a_elem = lay.allocate(8 * a.elements() + 8, random);
      j.m_ptr = lay.allocate(4 * (m.rows.size() + 1), random);
      j.m_elem = lay.allocate(8 * mask_elements + 8, random);
      j.b_ptr = lay.allocate(4 * (b.rows.size() + 1), random);
      j.b_elem = lay.allocate(8 * b.elements() + 128, random);
      j.c_elem = lay.allocate(8 * mask_elements + 8, random);
      j.c_len = lay.allocate(4 * m.rows.size() + 4, random);
      a.place(mem, j.a_ptr, j.a_elem);
      m.place(mem, j.m_ptr, j.m_elem);
      b.place(mem, j.b_ptr, j.b_elem);
    endfunction

    function void place_all(memory mem, layout lay, rng random);
      place(mem, lay, random, 0, m.rows.size());
    endfunction

    // all rows of A and M as job rows first and on, all of B
    function void place_from(memory mem, layout lay, rng random, bit [31:0] first);
      longint unsigned offset = 4 * longint'(first);
      int unsigned mask_elements = m.elements();
      j.row_first = first;
      j.row_count = m.rows.size();
      j.b_rows = b.rows.size();
      j.a_ptr = lay.allocate_sparse(offset, 4 * (a.rows.size() + 1), random);
      j.a_elem = lay.allocate(8 * a.elements() + 8, random);
      j.m_ptr = lay.allocate_sparse(offset, 4 * (m.rows.size() + 1), random);
      j.m_elem = lay.allocate(8 * mask_elements + 8, random);
      j.b_ptr = lay.allocate(4 * (b.rows.size() + 1), random);
      j.b_elem = lay.allocate(8 * b.elements() + 128, random);
      j.c_elem = lay.allocate(8 * mask_elements + 8, random);
      j.c_len = lay.allocate_sparse(offset, 4 * m.rows.size() + 4, random);
      a.place(mem, j.a_ptr + addr_t'(offset), j.a_elem);
      m.place(mem, j.m_ptr + addr_t'(offset), j.m_elem);
      b.place(mem, j.b_ptr, j.b_elem);
    endfunction

    // merge steps that a lane would need, counting every head of every pass
    function longint unsigned work(output longint unsigned longest_row);
      longint unsigned total = 0;
      longest_row = 0;
      for (int r = 0; r < int'(j.row_count); r++) begin
        longint i = longint'(j.row_first) + r;
        longint unsigned row_work = 0;
        if (i >= m.rows.size() || i >= a.rows.size())
          continue;
        for (int n = 0; n < a.rows[i].size(); n++) begin
          int k = int'(a.rows[i][n][31:0]);
          int b_len = (k < b.rows.size()) ? b.rows[k].size() : 0;
          row_work += 2 * m.rows[i].size() + b_len + 4;
        end
        total += row_work;
        if (row_work > longest_row)
          longest_row = row_work;
      end
      return total;
    endfunction
  endclass

  // RANDOM JOB SHAPE
  typedef struct {
    int rows;
    int b_rows;
    int columns;
    int mask_min;
    int mask_max;
    int a_min;
    int a_max;
    int b_min;
    int b_max;
    int empty_pct;      // rows with an empty mask or A fiber, and empty B rows
    int outside_pct;    // A columns at B_ROWS or above
    int repeat_pct;     // A columns repeated within the row
    int special_pct;    // special values
  } shape_t;

  // GENERATORS
  class generator;
    // COLUMNS AND VALUES
    // exactly count sorted distinct columns out of 0 to columns-1
    static function void pick_columns(rng random, int count, int columns, ref int picked[$]);
      int needed = (count > columns) ? columns : count;
      picked.delete();
      for (int c = 0; c < columns && needed > 0; c++) begin
        if (random.range(0, columns - c - 1) < needed) begin
          picked.push_back(c);
          needed--;
        end
      end
    endfunction

    static function bit [31:0] random_value(rng random, bit [1:0] semiring, int special_pct);
      bit [31:0] word = random.word();
      bit [31:0] specials[12] = '{32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000,
                                  32'h7FC0_0000, 32'h0040_0000, 32'h8001_0000, 32'h7F7F_0000,
                                  32'h0080_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h7F00_0000};
      case (semiring)
        2'd1: begin
          if (random.chance(special_pct))
            return random.chance(50) ? 32'hFFFF_FFFF : (32'hFFFF_FFFF - 32'(random.range(0, 1000)));
          return 32'(random.range(0, 100000));
        end
        2'd2: return word;
        default: begin
          if (random.chance(special_pct))
            return specials[random.range(0, 11)] | {16'd0, word[15:0]};
          // exponents near one keep most sums finite
          return {word[31], 8'(random.range(112, 140)), word[22:0]};
        end
      endcase
    endfunction

    static function elem_q random_row(rng random, int count, int columns, bit [1:0] semiring,
                                         int special_pct);
      int picked[$];
      elem_q row;
      pick_columns(random, count, columns, picked);
      foreach (picked[i])
        row.push_back(element(picked[i], random_value(random, semiring, special_pct)));
      return row;
    endfunction

    static function test_case random_case(string name, rng random, bit [1:0] semiring, shape_t s);
      test_case t = new(name, semiring);
      for (int k = 0; k < s.b_rows; k++) begin
        int count = random.chance(s.empty_pct) ? 0 : random.range(s.b_min, s.b_max);
        t.b.add_row(random_row(random, count, s.columns, semiring, s.special_pct));
      end
      for (int i = 0; i < s.rows; i++) begin
        int mask_count = random.range(s.mask_min, s.mask_max);
        int a_count = random.range(s.a_min, s.a_max);
        elem_q arow;
        if (random.chance(s.empty_pct))
          mask_count = 0;
        if (random.chance(s.empty_pct))
          a_count = 0;
        t.m.add_row(random_row(random, mask_count, s.columns, semiring, 0));
        for (int n = 0; n < a_count; n++) begin
          int k = random.range(0, s.b_rows - 1);
          if (random.chance(s.outside_pct))
            k = s.b_rows + random.range(0, 20);
          else if (n > 0 && random.chance(s.repeat_pct))
            k = int'(arow[random.range(0, n - 1)][31:0]);
          arow.push_back(element(k, random_value(random, semiring, s.special_pct)));
        end
        t.a.add_row(arow);
      end
      return t;
    endfunction
  endclass

endpackage
