package itx_pkg;

  localparam int VALUE_W = 20;
  localparam int ENTRIES = 64;

  // kernels of one pass
  localparam logic [1:0] KERNEL_DCT = 2'd0;
  localparam logic [1:0] KERNEL_ADST = 2'd1;
  localparam logic [1:0] KERNEL_IDENTITY = 2'd2;
  localparam logic [1:0] KERNEL_WHT = 2'd3;

  // operation kinds
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_ROTATE = 3'd1;
  localparam logic [2:0] OP_SUMDIFF = 3'd2;
  localparam logic [2:0] OP_SCALE = 3'd3;
  localparam logic [2:0] OP_ADST4 = 3'd4;

  // scale factors of the elementwise passes, in units of 1/4096
  localparam logic [2:0] SCALE_RECT = 3'd0;
  localparam logic [2:0] SCALE_IDENTITY4 = 3'd1;
  localparam logic [2:0] SCALE_IDENTITY8 = 3'd2;
  localparam logic [2:0] SCALE_IDENTITY16 = 3'd3;
  localparam logic [2:0] SCALE_IDENTITY32 = 3'd4;

  // a microcode word: one operation of any kind and a second sum/difference
  typedef struct packed {
    logic [2:0] kind;
    logic flip;
    logic [6:0] angle;
    logic [5:0] a;
    logic [5:0] b;
  } itx_op_t;

  typedef struct packed {
    itx_op_t first;
    logic second_valid;
    logic [5:0] second_a;
    logic [5:0] second_b;
  } itx_word_t;

  localparam int WORD_W = $bits(itx_word_t);

  // programs held in the microcode store
  localparam int PROGRAM_DCT4 = 0;
  localparam int PROGRAM_DCT8 = 1;
  localparam int PROGRAM_DCT16 = 2;
  localparam int PROGRAM_DCT32 = 3;
  localparam int PROGRAM_DCT64 = 4;
  localparam int PROGRAM_ADST8 = 5;
  localparam int PROGRAM_ADST16 = 6;
  localparam int PROGRAMS = 7;

  // The store is built one word at a time, so the builder state stays narrow; a wide state
  // returned from a function is not evaluated reliably by every simulator at elaboration.
  typedef struct packed {
    logic [9:0] target;
    logic [9:0] count;
    logic open;
    itx_word_t word;
  } build_t;

  function automatic int bit_reverse(int bits, int x);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++) begin
      result = result | (((x >> i) & 1) << (bits - 1 - i));
    end
    return result;
  endfunction

  function automatic build_t emit_rotate(build_t state, int a, int b, int angle, int flip);
    if (state.count == state.target) begin
      state.word = '0;
      state.word.first.kind = OP_ROTATE;
      state.word.first.flip = flip != 0;
      state.word.first.angle = angle[6:0];
      state.word.first.a = a[5:0];
      state.word.first.b = b[5:0];
    end
    state.count = state.count + 10'd1;
    state.open = 1'b0;
    return state;
  endfunction

  // A flipped sum/difference is stored with its operands swapped. Sums of one step are independent,
  // so two of them share a word. Each step closes the open word by clearing s.open inline, because
  // a helper function that changes only that field is elaborated wrongly by the Verilator release in use.
  function automatic build_t emit_sumdiff(build_t state, int a, int b, int flip);
    int first;
    int second;
    first = flip != 0 ? b : a;
    second = flip != 0 ? a : b;
    if (state.open) begin
      if (state.count - 10'd1 == state.target) begin
        state.word.second_valid = 1'b1;
        state.word.second_a = first[5:0];
        state.word.second_b = second[5:0];
      end
      state.open = 1'b0;
    end else begin
      if (state.count == state.target) begin
        state.word = '0;
        state.word.first.kind = OP_SUMDIFF;
        state.word.first.a = first[5:0];
        state.word.first.b = second[5:0];
      end
      state.count = state.count + 10'd1;
      state.open = 1'b1;
    end
    return state;
  endfunction

  // inverse DCT steps on the bit-reversed array (AV1 specification, section 7.13.2.3)
  function automatic build_t build_dct(build_t s, int n);
    if (n == 6) begin
      for (int i = 0; i < 16; i++) s = emit_rotate(s, 32 + i, 63 - i, 63 - 4 * bit_reverse(4, i), 0);
    end
    if (n >= 5) begin
      for (int i = 0; i < 8; i++) s = emit_rotate(s, 16 + i, 31 - i, 6 + (bit_reverse(3, 7 - i) << 3), 0);
    end
    if (n == 6) begin
      for (int i = 0; i < 16; i++) s = emit_sumdiff(s, 32 + i * 2, 33 + i * 2, i & 1);
      s.open = 1'b0;
    end
    if (n >= 4) begin
      for (int i = 0; i < 4; i++) s = emit_rotate(s, 8 + i, 15 - i, 12 + (bit_reverse(2, 3 - i) << 4), 0);
    end
    if (n >= 5) begin
      for (int i = 0; i < 8; i++) s = emit_sumdiff(s, 16 + 2 * i, 17 + 2 * i, i & 1);
      s.open = 1'b0;
    end
    if (n == 6) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 2; j++) s = emit_rotate(s, 62 - i * 4 - j, 33 + i * 4 + j, 60 - 16 * bit_reverse(2, i) + 64 * j, 1);
      end
    end

    if (n >= 3) begin
      for (int i = 0; i < 2; i++) s = emit_rotate(s, 4 + i, 7 - i, 56 - 32 * i, 0);
    end
    if (n >= 4) begin
      for (int i = 0; i < 4; i++) s = emit_sumdiff(s, 8 + 2 * i, 9 + 2 * i, i & 1);
      s.open = 1'b0;
    end
    if (n >= 5) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) s = emit_rotate(s, 30 - 4 * i - j, 17 + 4 * i + j, 24 + (j << 6) + ((1 - i) << 5), 1);
      end
    end
    if (n == 6) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 2; j++) s = emit_sumdiff(s, 32 + i * 4 + j, 35 + i * 4 - j, i & 1);
      end
      s.open = 1'b0;
    end

    for (int i = 0; i < 2; i++) s = emit_rotate(s, 2 * i, 2 * i + 1, 32 + 16 * i, (i == 0) ? 1 : 0);
    if (n >= 3) begin
      for (int i = 0; i < 2; i++) s = emit_sumdiff(s, 4 + 2 * i, 5 + 2 * i, i);
      s.open = 1'b0;
    end
    if (n >= 4) begin
      for (int i = 0; i < 2; i++) s = emit_rotate(s, 14 - i, 9 + i, 48 + 64 * i, 1);
    end
    if (n >= 5) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 2; j++) s = emit_sumdiff(s, 16 + 4 * i + j, 19 + 4 * i - j, i & 1);
      end
      s.open = 1'b0;
    end
    if (n == 6) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 4; j++) s = emit_rotate(s, 61 - i * 8 - j, 34 + i * 8 + j, 56 - i * 32 + (j >> 1) * 64, 1);
      end
    end

    for (int i = 0; i < 2; i++) s = emit_sumdiff(s, i, 3 - i, 0);
    s.open = 1'b0;
    if (n >= 3) begin
      s = emit_rotate(s, 6, 5, 32, 1);
    end
    if (n >= 4) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) s = emit_sumdiff(s, 8 + 4 * i + j, 11 + 4 * i - j, i);
      end
      s.open = 1'b0;
    end
    if (n >= 5) begin
      for (int i = 0; i < 4; i++) s = emit_rotate(s, 29 - i, 18 + i, 48 + (i >> 1) * 64, 1);
    end
    if (n == 6) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) s = emit_sumdiff(s, 32 + 8 * i + j, 39 + 8 * i - j, i & 1);
      end
      s.open = 1'b0;
    end

    if (n >= 3) begin
      for (int i = 0; i < 4; i++) s = emit_sumdiff(s, i, 7 - i, 0);
      s.open = 1'b0;
    end
    if (n >= 4) begin
      for (int i = 0; i < 2; i++) s = emit_rotate(s, 13 - i, 10 + i, 32, 1);
    end
    if (n >= 5) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 4; j++) s = emit_sumdiff(s, 16 + i * 8 + j, 23 + i * 8 - j, i);
      end
      s.open = 1'b0;
    end
    if (n == 6) begin
      for (int i = 0; i < 8; i++) s = emit_rotate(s, 59 - i, 36 + i, (i < 4) ? 48 : 112, 1);
    end

    if (n >= 4) begin
      for (int i = 0; i < 8; i++) s = emit_sumdiff(s, i, 15 - i, 0);
      s.open = 1'b0;
    end
    if (n >= 5) begin
      for (int i = 0; i < 4; i++) s = emit_rotate(s, 27 - i, 20 + i, 32, 1);
    end
    if (n == 6) begin
      for (int i = 0; i < 8; i++) begin
        s = emit_sumdiff(s, 32 + i, 47 - i, 0);
        s = emit_sumdiff(s, 48 + i, 63 - i, 1);
      end
      s.open = 1'b0;
    end
    if (n >= 5) begin
      for (int i = 0; i < 16; i++) s = emit_sumdiff(s, i, 31 - i, 0);
      s.open = 1'b0;
    end
    if (n == 6) begin
      for (int i = 0; i < 8; i++) s = emit_rotate(s, 55 - i, 40 + i, 32, 1);
      for (int i = 0; i < 32; i++) s = emit_sumdiff(s, i, 63 - i, 0);
      s.open = 1'b0;
    end
    return s;
  endfunction

  // inverse ADST8 and ADST16 steps between the input and output permutations (section 7.13.2.6 to 7.13.2.9)
  function automatic build_t build_adst8(build_t s);
    for (int i = 0; i < 4; i++) s = emit_rotate(s, 2 * i, 2 * i + 1, 60 - 16 * i, 1);
    for (int i = 0; i < 4; i++) s = emit_sumdiff(s, i, 4 + i, 0);
    s.open = 1'b0;
    for (int i = 0; i < 2; i++) s = emit_rotate(s, 4 + 3 * i, 5 + i, 48 - 32 * i, 1);
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) s = emit_sumdiff(s, 4 * j + i, 2 + 4 * j + i, 0);
    end
    s.open = 1'b0;
    for (int i = 0; i < 2; i++) s = emit_rotate(s, 2 + 4 * i, 3 + 4 * i, 32, 1);
    return s;
  endfunction

  function automatic build_t build_adst16(build_t s);
    for (int i = 0; i < 8; i++) s = emit_rotate(s, 2 * i, 2 * i + 1, 62 - 8 * i, 1);
    for (int i = 0; i < 8; i++) s = emit_sumdiff(s, i, 8 + i, 0);
    s.open = 1'b0;
    for (int i = 0; i < 2; i++) begin
      s = emit_rotate(s, 8 + 2 * i, 9 + 2 * i, 56 - 32 * i, 1);
      s = emit_rotate(s, 13 + 2 * i, 12 + 2 * i, 8 + 32 * i, 1);
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 2; j++) s = emit_sumdiff(s, 8 * j + i, 4 + 8 * j + i, 0);
    end
    s.open = 1'b0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) s = emit_rotate(s, 4 + 8 * j + 3 * i, 5 + 8 * j + i, 48 - 32 * i, 1);
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 4; j++) s = emit_sumdiff(s, 4 * j + i, 2 + 4 * j + i, 0);
    end
    s.open = 1'b0;
    for (int i = 0; i < 4; i++) s = emit_rotate(s, 2 + 4 * i, 3 + 4 * i, 32, 1);
    return s;
  endfunction

  function automatic build_t build_program(build_t s, int index);
    s.open = 1'b0;
    if (index <= PROGRAM_DCT64) begin
      s = build_dct(s, index - PROGRAM_DCT4 + 2);
    end else if (index == PROGRAM_ADST8) begin
      s = build_adst8(s);
    end else begin
      s = build_adst16(s);
    end
    s.open = 1'b0;
    return s;
  endfunction

  function automatic int program_length(int index);
    build_t s;
    s = '0;
    s.target = '1;
    s = build_program(s, index);
    return int'(s.count);
  endfunction

  // Lengths and starts are spelled out, because the elaboration of nested loops over programs
  // goes wrong in the Verilator release in use.
  localparam int LENGTH_DCT4 = program_length(PROGRAM_DCT4);
  localparam int LENGTH_DCT8 = program_length(PROGRAM_DCT8);
  localparam int LENGTH_DCT16 = program_length(PROGRAM_DCT16);
  localparam int LENGTH_DCT32 = program_length(PROGRAM_DCT32);
  localparam int LENGTH_DCT64 = program_length(PROGRAM_DCT64);
  localparam int LENGTH_ADST8 = program_length(PROGRAM_ADST8);
  localparam int LENGTH_ADST16 = program_length(PROGRAM_ADST16);
  localparam int START_DCT4 = 0;
  localparam int START_DCT8 = START_DCT4 + LENGTH_DCT4;
  localparam int START_DCT16 = START_DCT8 + LENGTH_DCT8;
  localparam int START_DCT32 = START_DCT16 + LENGTH_DCT16;
  localparam int START_DCT64 = START_DCT32 + LENGTH_DCT32;
  localparam int START_ADST8 = START_DCT64 + LENGTH_DCT64;
  localparam int START_ADST16 = START_ADST8 + LENGTH_ADST8;
  localparam int STORE_WORDS = START_ADST16 + LENGTH_ADST16;

  // word of one program, found by running the program's builder up to it
  function automatic itx_word_t program_word(int index, int offset);
    build_t s;
    s = '0;
    s.target = offset[9:0];
    s = build_program(s, index);
    return s.word;
  endfunction

  function automatic itx_word_t store_word(int address);
    if (address >= START_ADST16) begin
      return program_word(PROGRAM_ADST16, address - START_ADST16);
    end
    if (address >= START_ADST8) begin
      return program_word(PROGRAM_ADST8, address - START_ADST8);
    end
    if (address >= START_DCT64) begin
      return program_word(PROGRAM_DCT64, address - START_DCT64);
    end
    if (address >= START_DCT32) begin
      return program_word(PROGRAM_DCT32, address - START_DCT32);
    end
    if (address >= START_DCT16) begin
      return program_word(PROGRAM_DCT16, address - START_DCT16);
    end
    if (address >= START_DCT8) begin
      return program_word(PROGRAM_DCT8, address - START_DCT8);
    end
    return program_word(PROGRAM_DCT4, address);
  endfunction

  // carry-save arithmetic
  localparam int ACC_W = 33;
  localparam int ROWS_MAX = 20;

  typedef logic [ACC_W-1:0] acc_t;
  typedef acc_t rows_t [ROWS_MAX];

  // one level of 3:2 compressors over the first count rows, results packed from row 0
  function automatic rows_t compress(rows_t rows, int count);
    rows_t next;
    int groups;
    groups = count / 3;
    for (int r = 0; r < ROWS_MAX; r++) begin
      next[r] = '0;
    end
    for (int g = 0; g < ROWS_MAX / 3; g++) begin
      if (g < groups) begin
        next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
        next[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g + 2] & (rows[3 * g] | rows[3 * g + 1]))) << 1;
      end
    end
    for (int r = 0; r < ROWS_MAX; r++) begin
      if (r >= 3 * groups && r < count) begin
        next[r - groups] = rows[r];
      end
    end
    return next;
  endfunction

  function automatic rows_t reduce(rows_t rows, int count, int target);
    int left;
    left = count;
    for (int level = 0; level < 8; level++) begin
      if (left > target) begin
        rows = compress(rows, left);
        left = left - left / 3;
      end
    end
    return rows;
  endfunction

  function automatic acc_t term(logic signed [17:0] value, int shift, bit negative);
    acc_t wide;
    wide = acc_t'(value) << shift;
    return negative ? ~wide : wide;
  endfunction

  // Carry-select sum of 7-bit blocks. A plain adder is mapped as a ripple chain, which does not fit
  // in a stage beyond about 12 bits; callers keep the bits they need.
  function automatic acc_t add_select(acc_t a, acc_t b, logic carry_in);
    logic [34:0] wide_a;
    logic [34:0] wide_b;
    logic [34:0] sum;
    logic carry;
    wide_a = 35'(a);
    wide_b = 35'(b);
    carry = carry_in;
    for (int k = 0; k < 35; k += 7) begin
      logic [7:0] plain;
      logic [7:0] plus_one;
      plain = {1'b0, wide_a[k +: 7]} + {1'b0, wide_b[k +: 7]};
      plus_one = {1'b0, wide_a[k +: 7]} + {1'b0, wide_b[k +: 7]} + 8'd1;
      sum[k +: 7] = carry ? plus_one[6:0] : plain[6:0];
      carry = carry ? plus_one[7] : plain[7];
    end
    return sum[ACC_W-1:0];
  endfunction

  // Rows of the sum of coefficient[j] * value[j], one per nonzero digit in non-adjacent form.
  // A negative term is one short as a complement, so the constant collects a one for each.
  function automatic rows_t product_rows(logic [3:0][17:0] value, int c0, int c1, int c2, int c3, int rounding,
                                         output int count);
    rows_t rows;
    int coefficient [4];
    int constant;
    int host;
    int host_shift;
    coefficient = '{c0, c1, c2, c3};
    for (int r = 0; r < ROWS_MAX; r++) begin
      rows[r] = '0;
    end
    count = 0;
    constant = rounding;
    host = -1;
    host_shift = 0;
    for (int j = 0; j < 4; j++) begin
      int c;
      c = coefficient[j];
      for (int b = 0; b < 16; b++) begin
        if (c % 2 != 0) begin
          int digit;
          digit = 2 - (c % 4 + 4) % 4;
          rows[count] = term(value[j], b, digit < 0);
          if (digit < 0) begin
            constant++;
          end
          if (digit > 0 && b > host_shift) begin
            host = count;
            host_shift = b;
          end
          count++;
          c = c - digit;
        end
        c = c / 2;
      end
    end
    if (host >= 0 && constant < (1 << host_shift)) begin
      rows[host] = rows[host] | acc_t'(constant);
    end else begin
      rows[count] = acc_t'(constant);
      count++;
    end
    return rows;
  endfunction

  // 4096 * cos(angle * pi / 128) for angle 0 to 64
  localparam int COS128 [65] = '{
    4096, 4095, 4091, 4085, 4076, 4065, 4052, 4036,
    4017, 3996, 3973, 3948, 3920, 3889, 3857, 3822,
    3784, 3745, 3703, 3659, 3612, 3564, 3513, 3461,
    3406, 3349, 3290, 3229, 3166, 3102, 3035, 2967,
    2896, 2824, 2751, 2675, 2598, 2520, 2440, 2359,
    2276, 2191, 2106, 2019, 1931, 1842, 1751, 1660,
    1567, 1474, 1380, 1285, 1189, 1092, 995, 897,
    799, 700, 601, 501, 401, 301, 201, 101, 0
  };

endpackage
