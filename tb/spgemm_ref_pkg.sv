`timescale 1ns/1ps
package spgemm_ref_pkg;

  typedef bit [63:0] elem_q[$];
  typedef bit [39:0] addr_t;
  typedef bit [33:0] line_t;

  localparam bit [31:0] FP_NAN = 32'h7FC0_0000;

  // BENCH ERROR COUNT
  int unsigned errors = '0;
  int unsigned reported = '0;

  function automatic void fail(string message);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  // ARITHMETIC OF THE SEMIRINGS
  class arith;
    // FP32 ROUNDING
    // The value is magnitude * 2^scale, with magnitude nonzero.
    static function bit [31:0] fp_round(bit sign, longint unsigned magnitude, int scale);
      int msb;
      int shift;
      int biased;
      longint unsigned quotient;
      longint unsigned remainder;
      longint unsigned half;

      msb = 63;
      while (magnitude[msb] == 1'b0)
        msb--;

      if (msb > 23) begin
        shift = msb - 23;
        quotient = magnitude >> shift;
        remainder = magnitude & ((64'd1 << shift) - 64'd1);
        half = 64'd1 << (shift - 1);
        if (remainder > half || (remainder == half && quotient[0]))
          quotient++;
        if (quotient == (64'd1 << 24)) begin
          quotient = quotient >> 1;
          shift++;
        end
      end else begin
        shift = msb - 23;
        quotient = magnitude << (23 - msb);
      end

      biased = scale + shift + 150;
      if (biased < 1)
        return {sign, 31'd0};
      if (biased > 254)
        return {sign, 8'hFF, 23'd0};
      return {sign, biased[7:0], quotient[22:0]};
    endfunction

    // FP32 OPERAND CLASSES
    static function bit fp_is_nan(bit [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    static function bit fp_is_inf(bit [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] == 0;
    endfunction

    static function bit fp_is_zero(bit [31:0] x);
      return x[30:23] == 8'h00;
    endfunction

    // BF16 MULTIPLY
    static function bit [31:0] bf16_mul(bit [31:0] a, bit [31:0] b);
      bit [31:0] x;
      bit [31:0] y;
      bit sign;
      longint unsigned product;
      int scale;

      x = {a[31:16], 16'd0};
      y = {b[31:16], 16'd0};
      sign = x[31] ^ y[31];

      if (fp_is_nan(x) || fp_is_nan(y))
        return FP_NAN;
      if ((fp_is_inf(x) && fp_is_zero(y)) || (fp_is_zero(x) && fp_is_inf(y)))
        return FP_NAN;
      if (fp_is_inf(x) || fp_is_inf(y))
        return {sign, 8'hFF, 23'd0};
      if (fp_is_zero(x) || fp_is_zero(y))
        return {sign, 31'd0};

      product = longint'({1'b1, x[22:16]}) * longint'({1'b1, y[22:16]});
      scale = (int'(x[30:23]) - 134) + (int'(y[30:23]) - 134);
      return fp_round(sign, product, scale);
    endfunction

    // FP32 ADD
    static function bit [31:0] fp32_add(bit [31:0] a, bit [31:0] b);
      bit [31:0] larger;
      bit [31:0] smaller;
      int distance;
      longint unsigned larger_m;
      longint unsigned smaller_m;
      longint unsigned sum;
      bit sign;

      if (fp_is_nan(a) || fp_is_nan(b))
        return FP_NAN;
      if (fp_is_inf(a) && fp_is_inf(b))
        return (a[31] == b[31]) ? a : FP_NAN;
      if (fp_is_inf(a))
        return a;
      if (fp_is_inf(b))
        return b;
      if (fp_is_zero(a) && fp_is_zero(b))
        return (a[31] && b[31]) ? 32'h8000_0000 : 32'h0000_0000;
      if (fp_is_zero(a))
        return b;
      if (fp_is_zero(b))
        return a;

      if (a[30:23] >= b[30:23]) begin
        larger = a;
        smaller = b;
      end else begin
        larger = b;
        smaller = a;
      end
      distance = int'(larger[30:23]) - int'(smaller[30:23]);

      // The smaller operand is below a quarter of the larger one's unit in the
      // last place here, so round to nearest always returns the larger one.
      if (distance > 36)
        return larger;

      larger_m = longint'({1'b1, larger[22:0]}) << distance;
      smaller_m = longint'({1'b1, smaller[22:0]});
      if (larger[31] == smaller[31]) begin
        sum = larger_m + smaller_m;
        sign = larger[31];
      end else if (larger_m > smaller_m) begin
        sum = larger_m - smaller_m;
        sign = larger[31];
      end else if (larger_m < smaller_m) begin
        sum = smaller_m - larger_m;
        sign = smaller[31];
      end else begin
        return 32'h0000_0000;
      end
      return fp_round(sign, sum, int'(smaller[30:23]) - 150);
    endfunction

    // SEMIRINGS
    static function bit [31:0] semiring_mul(bit [1:0] semiring, bit [31:0] a, bit [31:0] b);
      bit [32:0] sum;
      case (semiring)
        2'd1: begin
          sum = {1'b0, a} + {1'b0, b};
          return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
        2'd2: return a & b;
        default: return bf16_mul(a, b);
      endcase
    endfunction

    static function bit [31:0] semiring_add(bit [1:0] semiring, bit [31:0] a, bit [31:0] b);
      case (semiring)
        2'd1: return (a < b) ? a : b;
        2'd2: return a | b;
        default: return fp32_add(a, b);
      endcase
    endfunction
  endclass

  // RANDOM NUMBERS
  // Own generator, so both simulators draw the same jobs from a seed.
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in lo to hi inclusive
    function int range(int lo, int hi);
      bit [63:0] value;
      if (hi <= lo)
        return lo;
      value = next();
      return lo + int'(value[62:0] % 64'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction
  endclass

  // SPARSE MEMORY
  class memory;
    bit [511:0] lines[line_t];
    bit [511:0] error_data[line_t];   // read data returned with SLVERR

    function bit [511:0] read_line(addr_t address);
      line_t index = address[39:6];
      if (error_data.exists(index))
        return error_data[index];
      if (lines.exists(index))
        return lines[index];
      return '0;
    endfunction

    function bit is_error(addr_t address);
      return error_data.exists(address[39:6]);
    endfunction

    function bit [31:0] read32(addr_t address);
      bit [511:0] data;
      data = read_line(address);
      return data[32*address[5:2] +: 32];
    endfunction

    function bit [63:0] read64(addr_t address);
      bit [511:0] data;
      data = read_line(address);
      return data[64*address[5:3] +: 64];
    endfunction

    function void write32(addr_t address, bit [31:0] value);
      line_t index = address[39:6];
      bit [511:0] data;
      data = lines.exists(index) ? lines[index] : '0;
      data[32*address[5:2] +: 32] = value;
      lines[index] = data;
    endfunction

    function void write64(addr_t address, bit [63:0] value);
      line_t index = address[39:6];
      bit [511:0] data;
      data = lines.exists(index) ? lines[index] : '0;
      data[64*address[5:3] +: 64] = value;
      lines[index] = data;
    endfunction

    function void write_strobe(addr_t address, bit [511:0] data, bit [63:0] strobe);
      line_t index = address[39:6];
      bit [511:0] old;
      old = lines.exists(index) ? lines[index] : '0;
      for (int i = 0; i < 64; i++)
        if (strobe[i])
          old[8*i +: 8] = data[8*i +: 8];
      lines[index] = old;
    endfunction

    function void inject_error(addr_t address, bit [511:0] data);
      error_data[address[39:6]] = data;
    endfunction

    function void clear_errors();
      error_data.delete();
    endfunction
  endclass

  // MATRIX IN CSR FORM
  class matrix;
    elem_q rows[$];

    function void add_row(elem_q row);
      rows.push_back(row);
    endfunction

    function int unsigned elements();
      int unsigned total = 0;
      foreach (rows[i])
        total += rows[i].size();
      return total;
    endfunction

    // column of the n-th element over the whole array becomes first + n * step
    function void renumber(int step, int first);
      int n = 0;
      foreach (rows[i])
        for (int j = 0; j < rows[i].size(); j++) begin
          rows[i][j][31:0] = 32'(first + n * step);
          n++;
        end
    endfunction

    // pointers at ptr_base, packed elements at elem_base
    function void place(memory mem, addr_t ptr_base, addr_t elem_base);
      int unsigned offset = 0;
      foreach (rows[i]) begin
        mem.write32(ptr_base + 40'(4 * i), offset);
        for (int j = 0; j < rows[i].size(); j++)
          mem.write64(elem_base + 40'(8 * (offset + j)), rows[i][j]);
        offset += rows[i].size();
      end
      mem.write32(ptr_base + 40'(4 * rows.size()), offset);
    endfunction
  endclass

  function automatic bit [63:0] element(bit [31:0] column, bit [31:0] value);
    return {value, column};
  endfunction

  // JOB
  class job;
    bit [1:0]  semiring;
    bit [31:0] row_first;
    bit [31:0] row_count;
    bit [31:0] b_rows;
    addr_t a_ptr;
    addr_t a_elem;
    addr_t m_ptr;
    addr_t m_elem;
    addr_t b_ptr;
    addr_t b_elem;
    addr_t c_elem;
    addr_t c_len;
  endclass

  // EXPECTED RESULT
  class result;
    bit          row_valid[int];     // pointers usable, so C_ELEM offset known
    bit [31:0]   row_offset[int];    // M.ptr[i]
    elem_q       row_elems[int];
    bit          read_allowed[line_t];
    int unsigned products = 0;
  endclass

  // REFERENCE MODEL
  // Follows the rules of the interface specification: errored beats are
  // never pointers, lengths or elements, rows with bad pointers are empty.
  class model;

    static function void allow_range(result res, addr_t base, longint unsigned bytes);
      addr_t last;
      if (bytes == 0)
        return;
      last = base + addr_t'(bytes - 1);
      for (line_t index = base[39:6]; index <= last[39:6]; index++)
        res.read_allowed[index] = 1'b1;
    endfunction

    static function bit pointer_pair(memory mem, addr_t ptr_base, bit [31:0] row,
                                     output bit [31:0] first, output bit [31:0] last);
      addr_t at0 = ptr_base + addr_t'({row, 2'b00});
      addr_t at1 = at0 + addr_t'(4);
      first = mem.read32(at0);
      last = mem.read32(at1);
      if (mem.is_error(at0) || mem.is_error(at1))
        return 1'b0;
      return first <= last;
    endfunction

    static function void fiber(memory mem, addr_t elem_base, bit [31:0] first, bit [31:0] last,
                               ref elem_q out);
      out.delete();
      for (bit [31:0] n = first; n < last; n++) begin
        addr_t at = elem_base + addr_t'({n, 3'b000});
        if (!mem.is_error(at))
          out.push_back(mem.read64(at));
      end
    endfunction

    static function result run(memory mem, job j);
      result res = new;
      elem_q mask;
      elem_q arow;
      elem_q brow;
      bit [31:0] m0, m1, a0, a1, b0, b1;
      bit m_ok, a_ok, b_ok;
      bit [31:0] acc[bit [31:0]];
      bit [31:0] b_first[bit [31:0]];
      bit [31:0] b_last[bit [31:0]];
      bit        b_good[bit [31:0]];

      // pointer arrays the job may read
      allow_range(res, j.m_ptr + addr_t'({j.row_first, 2'b00}), 4 * (longint'(j.row_count) + 1));
      allow_range(res, j.a_ptr + addr_t'({j.row_first, 2'b00}), 4 * (longint'(j.row_count) + 1));
      allow_range(res, j.b_ptr, 4 * (longint'(j.b_rows) + 1));

      // B rows with usable pointers
      for (bit [31:0] k = 0; k < j.b_rows; k++) begin
        b_ok = pointer_pair(mem, j.b_ptr, k, b0, b1);
        b_good[k] = b_ok;
        b_first[k] = b0;
        b_last[k] = b1;
        if (b_ok)
          allow_range(res, j.b_elem + addr_t'({b0, 3'b000}), 8 * longint'(b1 - b0));
      end

      for (bit [31:0] r = 0; r < j.row_count; r++) begin
        bit [31:0] row = j.row_first + r;
        int i = int'(row);
        m_ok = pointer_pair(mem, j.m_ptr, row, m0, m1);
        a_ok = pointer_pair(mem, j.a_ptr, row, a0, a1);
        res.row_valid[i] = m_ok && a_ok;
        res.row_offset[i] = m0;
        res.row_elems[i] = {};
        if (!(m_ok && a_ok))
          continue;

        allow_range(res, j.m_elem + addr_t'({m0, 3'b000}), 8 * longint'(m1 - m0));
        allow_range(res, j.a_elem + addr_t'({a0, 3'b000}), 8 * longint'(a1 - a0));
        fiber(mem, j.m_elem, m0, m1, mask);
        fiber(mem, j.a_elem, a0, a1, arow);
        acc.delete();

        foreach (arow[n]) begin
          bit [31:0] k = arow[n][31:0];
          bit [31:0] a_value = arow[n][63:32];
          if (k >= j.b_rows || !b_good[k])
            continue;
          fiber(mem, j.b_elem, b_first[k], b_last[k], brow);
          foreach (brow[e]) begin
            bit [31:0] column = brow[e][31:0];
            bit [31:0] p;
            bit hit = 1'b0;
            foreach (mask[q])
              if (mask[q][31:0] == column)
                hit = 1'b1;
            if (!hit)
              continue;
            p = arith::semiring_mul(j.semiring, a_value, brow[e][63:32]);
            res.products++;
            if (acc.exists(column))
              acc[column] = arith::semiring_add(j.semiring, acc[column], p);
            else
              acc[column] = p;
          end
        end

        foreach (mask[q]) begin
          bit [31:0] column = mask[q][31:0];
          if (acc.exists(column))
            res.row_elems[i].push_back(element(column, acc[column]));
        end
      end
      return res;
    endfunction

    // MERGE STEPS
    // One pass of the merge over a mask tile, a product stream and the
    // accumulator list, by the decision table. Returns the decisions taken
    // and leaves the new list's columns in list.
    static function int unsigned pass_steps(ref bit [31:0] tile[$], ref bit [31:0] products[$],
                                            ref bit [31:0] list[$]);
      bit [31:0] merged[$];
      int unsigned decisions = 0;
      int m = 0;
      int p = 0;
      int c = 0;
      while (p < products.size() || c < list.size()) begin
        bit p_left = p < products.size();
        bit c_left = c < list.size();
        bit m_left = m < tile.size();
        decisions++;
        if (c_left && (!p_left || list[c] < products[p])) begin
          merged.push_back(list[c]);
          c++;
        end else if (!m_left || products[p] < tile[m]) begin
          p++;
        end else if (products[p] > tile[m]) begin
          m++;
        end else begin
          merged.push_back(products[p]);
          if (c_left && list[c] == products[p])
            c++;
          p++;
          m++;
        end
      end
      list = merged;
      return decisions;
    endfunction

    // Merge steps of a whole job, summed over its rows. known is 0 where the
    // specification leaves the work open: a row with an empty mask but a
    // nonempty A row, or an empty A row with a nonempty mask.
    static function longint unsigned job_steps(memory mem, job j, output bit known);
      longint unsigned total = 0;
      bit [31:0] m0, m1, a0, a1, b0, b1;
      elem_q mask;
      elem_q arow;
      elem_q brow;
      known = 1'b1;
      for (bit [31:0] r = 0; r < j.row_count; r++) begin
        bit [31:0] row = j.row_first + r;
        if (!pointer_pair(mem, j.m_ptr, row, m0, m1) || !pointer_pair(mem, j.a_ptr, row, a0, a1))
          continue;
        fiber(mem, j.m_elem, m0, m1, mask);
        fiber(mem, j.a_elem, a0, a1, arow);
        if ((mask.size() == 0) != (arow.size() == 0))
          known = 1'b0;
        if (mask.size() == 0 || arow.size() == 0)
          continue;
        for (int first = 0; first < mask.size(); first += 256) begin
          bit [31:0] tile[$];
          bit [31:0] list[$];
          for (int q = first; q < mask.size() && q < first + 256; q++)
            tile.push_back(mask[q][31:0]);
          foreach (arow[n]) begin
            bit [31:0] k = arow[n][31:0];
            bit [31:0] products[$];
            if (k < j.b_rows && pointer_pair(mem, j.b_ptr, k, b0, b1)) begin
              fiber(mem, j.b_elem, b0, b1, brow);
              foreach (brow[e])
                products.push_back(brow[e][31:0]);
            end
            total += pass_steps(tile, products, list);
          end
        end
      end
      return total;
    endfunction
  endclass

  // MODEL SELF-TEST
  class selftest;
    static function int check_word(string name, bit [31:0] got, bit [31:0] want);
      if (got !== want) begin
        fail($sformatf("reference self-test %s: got %08h, expected %08h", name, got, want));
        return 1;
      end
      return 0;
    endfunction

    static function int run();
      int bad = 0;

      // products
      bad += check_word("mul 1*1", arith::bf16_mul(32'h3F80_0000, 32'h3F80_0000), 32'h3F80_0000);
      bad += check_word("mul 1.5*1.5", arith::bf16_mul(32'h3FC0_0000, 32'h3FC0_0000), 32'h4010_0000);
      bad += check_word("mul -2*3", arith::bf16_mul(32'hC000_0000, 32'h4040_0000), 32'hC0C0_0000);
      bad += check_word("mul low bits ignored", arith::bf16_mul(32'h3F80_FFFF, 32'h4000_ABCD), 32'h4000_0000);
      bad += check_word("mul overflow", arith::bf16_mul(32'h7F00_0000, 32'h4000_0000), 32'h7F80_0000);
      bad += check_word("mul overflow neg", arith::bf16_mul(32'hFF00_0000, 32'h4000_0000), 32'hFF80_0000);
      bad += check_word("mul max", arith::bf16_mul(32'h7F7F_0000, 32'h3F80_0000), 32'h7F7F_0000);
      bad += check_word("mul underflow", arith::bf16_mul(32'h0080_0000, 32'h3F00_0000), 32'h0000_0000);
      bad += check_word("mul underflow neg", arith::bf16_mul(32'h8080_0000, 32'h3F00_0000), 32'h8000_0000);
      bad += check_word("mul smallest normal", arith::bf16_mul(32'h0080_0000, 32'h3F80_0000), 32'h0080_0000);
      bad += check_word("mul subnormal in", arith::bf16_mul(32'h0040_0000, 32'h3F80_0000), 32'h0000_0000);
      bad += check_word("mul subnormal in neg", arith::bf16_mul(32'h8040_0000, 32'h3F80_0000), 32'h8000_0000);
      bad += check_word("mul inf*0", arith::bf16_mul(32'h7F80_0000, 32'h0000_0000), FP_NAN);
      bad += check_word("mul inf*subnormal", arith::bf16_mul(32'h7F80_0000, 32'h0001_0000), FP_NAN);
      bad += check_word("mul -0*inf", arith::bf16_mul(32'h8000_0000, 32'hFF80_0000), FP_NAN);
      bad += check_word("mul nan", arith::bf16_mul(32'h7FC1_0000, 32'h3F80_0000), FP_NAN);
      bad += check_word("mul neg nan", arith::bf16_mul(32'h3F80_0000, 32'hFF81_0000), FP_NAN);
      bad += check_word("mul inf in low half", arith::bf16_mul(32'h7F80_0001, 32'h3F80_0000), 32'h7F80_0000);
      bad += check_word("mul inf*-2", arith::bf16_mul(32'h7F80_0000, 32'hC000_0000), 32'hFF80_0000);
      bad += check_word("mul -0*5", arith::bf16_mul(32'h8000_0000, 32'h40A0_0000), 32'h8000_0000);
      bad += check_word("mul 0*-5", arith::bf16_mul(32'h0000_0000, 32'hC0A0_0000), 32'h8000_0000);

      // sums
      bad += check_word("add 1+1", arith::fp32_add(32'h3F80_0000, 32'h3F80_0000), 32'h4000_0000);
      bad += check_word("add 1.5+2.25", arith::fp32_add(32'h3FC0_0000, 32'h4010_0000), 32'h4070_0000);
      bad += check_word("add tie to even down", arith::fp32_add(32'h3F80_0000, 32'h3380_0000), 32'h3F80_0000);
      bad += check_word("add tie to even up", arith::fp32_add(32'h3F80_0001, 32'h3380_0000), 32'h3F80_0002);
      bad += check_word("add above half", arith::fp32_add(32'h3F80_0000, 32'h33C0_0000), 32'h3F80_0001);
      bad += check_word("add 1-1", arith::fp32_add(32'h3F80_0000, 32'hBF80_0000), 32'h0000_0000);
      bad += check_word("add -1+1", arith::fp32_add(32'hBF80_0000, 32'h3F80_0000), 32'h0000_0000);
      bad += check_word("add -0+-0", arith::fp32_add(32'h8000_0000, 32'h8000_0000), 32'h8000_0000);
      bad += check_word("add -0+0", arith::fp32_add(32'h8000_0000, 32'h0000_0000), 32'h0000_0000);
      bad += check_word("add -0+x", arith::fp32_add(32'h8000_0000, 32'hC040_0000), 32'hC040_0000);
      bad += check_word("add overflow", arith::fp32_add(32'h7F7F_FFFF, 32'h7F7F_FFFF), 32'h7F80_0000);
      bad += check_word("add overflow tie", arith::fp32_add(32'h7F7F_FFFF, 32'h7300_0000), 32'h7F80_0000);
      bad += check_word("add below tie at max", arith::fp32_add(32'h7F7F_FFFF, 32'h72FF_FFFF), 32'h7F7F_FFFF);
      bad += check_word("add neg overflow", arith::fp32_add(32'hFF7F_FFFF, 32'hFF00_0000), 32'hFF80_0000);
      bad += check_word("add tiny difference", arith::fp32_add(32'h0080_0001, 32'h8080_0000), 32'h0000_0000);
      bad += check_word("add tiny difference neg", arith::fp32_add(32'h0080_0000, 32'h8080_0001), 32'h8000_0000);
      bad += check_word("add smallest normal", arith::fp32_add(32'h0100_0000, 32'h8080_0000), 32'h0080_0000);
      bad += check_word("add subnormal in", arith::fp32_add(32'h0000_0001, 32'h3F80_0000), 32'h3F80_0000);
      bad += check_word("add subnormals neg", arith::fp32_add(32'h8000_0001, 32'h8000_0000), 32'h8000_0000);
      bad += check_word("add subnormal signs", arith::fp32_add(32'h0000_0001, 32'h8000_0000), 32'h0000_0000);
      bad += check_word("add inf-inf", arith::fp32_add(32'h7F80_0000, 32'hFF80_0000), FP_NAN);
      bad += check_word("add inf+inf", arith::fp32_add(32'hFF80_0000, 32'hFF80_0000), 32'hFF80_0000);
      bad += check_word("add inf+1", arith::fp32_add(32'h7F80_0000, 32'h3F80_0000), 32'h7F80_0000);
      bad += check_word("add 5-inf", arith::fp32_add(32'h40A0_0000, 32'hFF80_0000), 32'hFF80_0000);
      bad += check_word("add nan", arith::fp32_add(32'h7F80_0001, 32'h3F80_0000), FP_NAN);
      bad += check_word("add nan+inf", arith::fp32_add(32'h7F80_0000, 32'hFFC0_0000), FP_NAN);
      bad += check_word("add cancel", arith::fp32_add(32'h3F80_0001, 32'hBF80_0000), 32'h3400_0000);
      bad += check_word("add far", arith::fp32_add(32'h3F80_0000, 32'h0D80_0000), 32'h3F80_0000);
      bad += check_word("add far below one", arith::fp32_add(32'h3F80_0000, 32'hB080_0000), 32'h3F80_0000);
      bad += check_word("add tie below one", arith::fp32_add(32'h3F80_0000, 32'hB300_0000), 32'h3F80_0000);
      bad += check_word("add under one", arith::fp32_add(32'h3F80_0000, 32'hB340_0000), 32'h3F7F_FFFF);
      bad += check_word("add borrow", arith::fp32_add(32'h4000_0000, 32'hBF7F_FFFF), 32'h3F80_0000);

      // other semirings
      bad += check_word("min-plus mul", arith::semiring_mul(2'd1, 32'd5, 32'd7), 32'd12);
      bad += check_word("min-plus inf", arith::semiring_mul(2'd1, 32'hFFFF_FFFF, 32'd1), 32'hFFFF_FFFF);
      bad += check_word("min-plus saturate", arith::semiring_mul(2'd1, 32'h8000_0000, 32'h8000_0000), 32'hFFFF_FFFF);
      bad += check_word("min-plus edge", arith::semiring_mul(2'd1, 32'hFFFF_FFFE, 32'd1), 32'hFFFF_FFFF);
      bad += check_word("min-plus add", arith::semiring_add(2'd1, 32'd9, 32'd3), 32'd3);
      bad += check_word("or-and mul", arith::semiring_mul(2'd2, 32'hF0F0_1234, 32'h0FF0_FF00), 32'h00F0_1200);
      bad += check_word("or-and add", arith::semiring_add(2'd2, 32'hF000_0001, 32'h0000_0F00), 32'hF000_0F01);
      bad += check_word("reserved as plus-times", arith::semiring_mul(2'd3, 32'h4000_0000, 32'h4040_0000), 32'h40C0_0000);

      bad += rows();
      bad += steps();
      return bad;
    endfunction

    // Hand-worked job: A row {3: 2.0, 7: 0.5}, B row 3 {2: 1.0, 9: 3.0},
    // B row 7 {2: 4.0, 11: 4.0}, mask {2, 9, 11}, and an errored mask beat.
    static function int rows();
      memory mem = new;
      job j = new;
      matrix a = new;
      matrix m = new;
      matrix b = new;
      result res;
      elem_q row;
      int bad = 0;

      for (int k = 0; k < 8; k++) begin
        row = {};
        if (k == 3)
          row = {element(2, 32'h3F80_0000), element(9, 32'h4040_0000)};
        if (k == 7)
          row = {element(2, 32'h4080_0000), element(11, 32'h4080_0000)};
        b.add_row(row);
      end
      a.add_row({element(3, 32'h4000_0000), element(7, 32'h3F00_0000)});
      a.add_row({element(3, 32'h4000_0000), element(7, 32'h3F00_0000), element(3, 32'hBF80_0000)});
      a.add_row({element(9, 32'h4000_0000)});
      m.add_row({element(2, 0), element(9, 0), element(11, 0)});
      m.add_row({element(2, 0), element(11, 0)});
      m.add_row({element(2, 0)});

      j.semiring = 2'd0;
      j.row_first = 0;
      j.row_count = 3;
      j.b_rows = 8;
      j.a_ptr = 40'h10_0000_0000;
      j.a_elem = 40'h10_0001_0000;
      j.m_ptr = 40'h10_0002_0000;
      j.m_elem = 40'h10_0003_0000;
      j.b_ptr = 40'h10_0004_0000;
      j.b_elem = 40'h10_0005_0000;
      a.place(mem, j.a_ptr, j.a_elem);
      m.place(mem, j.m_ptr, j.m_elem);
      b.place(mem, j.b_ptr, j.b_elem);

      res = model::run(mem, j);
      bad += check_word("finding 3 length", res.row_elems[0].size(), 3);
      if (res.row_elems[0].size() == 3) begin
        bad += check_word("finding 3 col 2", res.row_elems[0][0][63:32], 32'h4080_0000);
        bad += check_word("finding 3 col 9", res.row_elems[0][1][63:32], 32'h40C0_0000);
        bad += check_word("finding 3 col 11", res.row_elems[0][2][63:32], 32'h4000_0000);
        bad += check_word("finding 3 order", res.row_elems[0][2][31:0], 32'd11);
      end
      // repeated A column folds in A order: (2 + 2) + -1 = 3
      bad += check_word("repeat length", res.row_elems[1].size(), 2);
      if (res.row_elems[1].size() == 2) begin
        bad += check_word("repeat col 2", res.row_elems[1][0][63:32], 32'h4040_0000);
        bad += check_word("repeat col 11", res.row_elems[1][1][63:32], 32'h4000_0000);
      end
      // column 9 is B_ROWS or above here
      j.b_rows = 8;
      bad += check_word("empty B row length", res.row_elems[2].size(), 0);

      // errored mask beat empties every mask
      mem.inject_error(j.m_elem, '0);
      res = model::run(mem, j);
      bad += check_word("errored mask length", res.row_elems[0].size(), 0);
      mem.clear_errors();

      // errored pointer beat empties every row
      mem.inject_error(j.a_ptr, '0);
      res = model::run(mem, j);
      bad += check_word("errored pointer valid", res.row_valid[0], 0);
      mem.clear_errors();
      return bad;
    endfunction

    // Passes of the decision table: inserts and a drop, then a copy, a skip,
    // a fold and an insert, then copies alone, then nothing at all.
    static function int steps();
      bit [31:0] tile[$] = '{2, 9, 11};
      bit [31:0] products[$] = '{2, 5, 9};
      bit [31:0] list[$];
      int bad = 0;
      bad += check_word("pass of inserts", model::pass_steps(tile, products, list), 3);
      bad += check_word("pass of inserts list", list.size(), 2);
      products = '{9, 11};
      bad += check_word("pass of folds", model::pass_steps(tile, products, list), 4);
      bad += check_word("pass of folds list", list.size(), 3);
      products = {};
      bad += check_word("pass of copies", model::pass_steps(tile, products, list), 3);
      list = {};
      bad += check_word("empty pass", model::pass_steps(tile, products, list), 0);
      return bad;
    endfunction
  endclass

endpackage
