module itx_engine
  import itx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [2:0] log2n,
  input  logic [1:0] kernel,
  input  logic wide_range,

  input  logic load_valid,
  input  logic [5:0] load_transform,
  input  logic [5:0] load_element,
  input  logic [3:0][VALUE_W-1:0] load_value,

  input  logic run_start,
  input  logic run_scale,
  input  logic [5:0] run_transforms,
  output logic run_busy,

  input  logic [5:0] read_transform,
  input  logic [5:0] read_element,
  input  logic read_reverse,
  output logic [3:0][VALUE_W-1:0] read_value,
  output logic [3:0] read_negate,

  output logic quad_issued,
  output logic [3:0][VALUE_W-1:0] quad_operand,
  input  logic [3:0][VALUE_W-1:0] quad_result
);

  localparam logic [1:0] MODE_STORE = 2'd0;
  localparam logic [1:0] MODE_SCALE = 2'd1;
  localparam logic [1:0] MODE_QUAD = 2'd2;

  localparam int START_DCT [5] = '{START_DCT4, START_DCT8, START_DCT16, START_DCT32, START_DCT64};
  localparam int LENGTH_DCT [5] = '{LENGTH_DCT4, LENGTH_DCT8, LENGTH_DCT16, LENGTH_DCT32, LENGTH_DCT64};

  function automatic logic signed [15:0] cosine(logic [6:0] angle);
    if (angle <= 7'd64) begin
      return 16'(COS128[angle]);
    end
    return -16'(COS128[7'(8'd128 - {1'b0, angle})]);
  endfunction

  function automatic logic signed [15:0] sine(logic [6:0] angle);
    if (angle < 7'd64) begin
      return 16'(COS128[7'd64 - angle]);
    end
    return 16'(COS128[angle - 7'd64]);
  endfunction

  function automatic logic signed [15:0] scale_factor(logic [2:0] select);
    case (select)
      SCALE_IDENTITY4: return 16'sd5793;
      SCALE_IDENTITY8: return 16'sd8192;
      SCALE_IDENTITY16: return 16'sd11586;
      SCALE_IDENTITY32: return 16'sd16384;
      default: return 16'sd2896;
    endcase
  endfunction

  // entry of each input element after the kernel's input permutation
  function automatic logic [5:0] input_entry(logic [1:0] kind, logic [2:0] bits, logic [5:0] element);
    logic [5:0] reversed;
    logic [5:0] last;
    for (int i = 0; i < 6; i++) begin
      reversed[i] = element[5 - i];
    end
    last = 6'((7'd1 << bits) - 7'd1);
    if (kind == KERNEL_DCT) begin
      return reversed >> (3'd6 - bits);
    end
    if (kind == KERNEL_ADST && bits >= 3'd3) begin
      return element[0] ? last - element : element + 6'd1;
    end
    return element;
  endfunction

  // entry of each output element before the output permutation, and its sign
  function automatic logic [6:0] output_entry(logic [1:0] kind, logic [2:0] bits, logic [5:0] element);
    logic [3:0] index;
    if (kind == KERNEL_ADST && bits >= 3'd3) begin
      index[0] = element[3];
      index[1] = element[2] ^ element[3];
      index[2] = element[1] ^ element[2];
      index[3] = element[0] ^ element[1];
      if (bits == 3'd3) begin
        return {element[0], 3'd0, index[3:1]};
      end
      return {element[0], 2'd0, index};
    end
    return {1'b0, element};
  endfunction

  // booth digit of a factor: the row takes the multiplicand once or twice, complemented when negative
  typedef struct packed {
    logic negative;
    logic twice;
    logic once;
  } digit_t;

  typedef digit_t [7:0] digits_t;

  function automatic digits_t booth(logic signed [15:0] factor);
    digits_t digits;
    logic [16:0] bits;
    bits = {factor, 1'b0};
    for (int k = 0; k < 8; k++) begin
      logic [2:0] group;
      group = bits[2 * k +: 3];
      digits[k].negative = group[2] & ~(group[1] & group[0]);
      digits[k].once = group[1] ^ group[0];
      digits[k].twice = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    end
    return digits;
  endfunction

  // write kinds, applied between the write registers and the register file
  localparam logic [1:0] WRITE_PLAIN = 2'd0;
  localparam logic [1:0] WRITE_CLAMP = 2'd1;
  localparam logic [1:0] WRITE_SATURATE = 2'd2;

  localparam int HIGH_W = ACC_W - 12;

  // register file
  logic [ENTRIES-1:0][VALUE_W-1:0] values;
  logic [ENTRIES-1:0] pending;

  // issue state
  logic active;
  logic [1:0] mode;
  logic [9:0] word_index;
  logic [9:0] last_word;
  logic [5:0] transform;
  logic [5:0] final_transform;
  logic [2:0] scale_select;
  logic [9:0] fetch_address;
  logic [3:0] fetch_select;
  logic [9:0] next_fetch_address;

  itx_word_t stored;
  itx_word_t current;
  itx_word_t following;
  logic current_ready;
  logic [5:0] base;
  logic [5:0] base_step;
  logic [3:0][5:0] entry;
  logic entry_second;
  logic entry_hazard;
  logic issue;
  logic last_transform;

  itx_microcode u_microcode (
    .address(fetch_address),
    .select(fetch_select),
    .word(stored)
  );

  // program of a run
  logic [1:0] start_mode;
  logic [9:0] start_address;
  logic [9:0] start_words;
  logic [2:0] start_scale;

  always_comb begin
    start_mode = MODE_STORE;
    start_address = '0;
    start_words = '0;
    start_scale = SCALE_RECT;
    if (run_scale || kernel == KERNEL_IDENTITY) begin
      start_mode = MODE_SCALE;
      start_words = 10'd1 << (log2n - 3'd1);
      if (!run_scale) begin
        start_scale = 3'(log2n - 3'd1);
      end
    end else if (log2n == 3'd2 && kernel == KERNEL_ADST) begin
      start_mode = MODE_QUAD;
      start_words = 10'd1;
    end else if (kernel == KERNEL_ADST) begin
      start_words = log2n == 3'd3 ? 10'(LENGTH_ADST8) : 10'(LENGTH_ADST16);
    end else begin
      start_words = 10'(LENGTH_DCT[log2n - 3'd2]);
    end
    // the address follows the pass alone, because the store reads it before the run starts
    if (kernel == KERNEL_ADST) begin
      start_address = log2n == 3'd3 ? 10'(START_ADST8) : 10'(START_ADST16);
    end else begin
      start_address = 10'(START_DCT[log2n - 3'd2]);
    end
  end

  // Buffer writes and store reads depend on registers only, so the late issue decision gates no clock.
  // While the engine is idle the store reads the first word of the pass's program.
  itx_word_t fetched;
  logic fetched_valid;
  itx_word_t [2:0] prefetched;
  logic [1:0] prefetch_count;
  logic [1:0] prefetch_head;
  logic [1:0] prefetch_tail;
  logic prefetch_read;
  logic prefetch_pop;

  function automatic logic [1:0] next_slot(logic [1:0] slot);
    return slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

  assign prefetch_read = active && mode == MODE_STORE && 3'(prefetch_count) + 3'(fetched_valid) < 3'd3;
  assign prefetch_pop = issue && last_transform && mode == MODE_STORE;

  always_comb begin
    next_fetch_address = active ? fetch_address + 10'(prefetch_read) : start_address;
    if (run_start) begin
      next_fetch_address = start_address + 10'd1;
    end
  end

  function automatic itx_word_t scale_word(logic [9:0] index, logic [2:0] select);
    itx_word_t word;
    word = '0;
    word.first.kind = OP_SCALE;
    word.first.angle = {4'd0, select};
    word.first.a = {index[4:0], 1'b0};
    word.first.b = {index[4:0], 1'b1};
    return word;
  endfunction

  function automatic itx_word_t quad_word();
    itx_word_t word;
    word = '0;
    word.first.kind = OP_ADST4;
    word.first.a = 6'd0;
    word.first.b = 6'd1;
    word.second_valid = 1'b1;
    word.second_a = 6'd2;
    word.second_b = 6'd3;
    return word;
  endfunction

  function automatic logic [3:0][5:0] word_entries(itx_word_t word, logic [5:0] offset);
    return {offset | word.second_b, offset | word.second_a, offset | word.first.b, offset | word.first.a};
  endfunction

  // current word and the one after it; an empty buffer is being written from fetched this cycle
  always_comb begin
    current_ready = 1'b1;
    case (mode)
      MODE_SCALE: begin
        current = scale_word(word_index, scale_select);
        following = scale_word(word_index + 10'd1, scale_select);
      end
      MODE_QUAD: begin
        current = quad_word();
        following = quad_word();
      end
      default: begin
        current = prefetch_count == 2'd0 ? fetched : prefetched[prefetch_head];
        following = prefetch_count >= 2'd2 ? prefetched[next_slot(prefetch_head)] : fetched;
        current_ready = prefetch_count != 2'd0;
      end
    endcase
  end

  // The next operation is the current one, the next transform, or the following word's first transform.
  // Entries and hazards of all three are found a cycle ahead, so the issue decision is a register and a gate.
  logic [ENTRIES-1:0] claim_mask;
  logic [ENTRIES-1:0] held;
  logic [2:0][3:0][5:0] candidate;
  logic [2:0] candidate_second;
  logic [2:0] candidate_hazard;

  always_comb begin
    candidate[0] = word_entries(current, base);
    candidate[1] = word_entries(current, base_step);
    candidate[2] = word_entries(following, 6'd0);
    candidate_second = {following.second_valid, current.second_valid, current.second_valid};
    for (int c = 0; c < 3; c++) begin
      candidate_hazard[c] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic busy;
        busy = c == 0 ? held[candidate[c][k]] : held[candidate[c][k]] | claim_mask[candidate[c][k]];
        if (k < 2 || candidate_second[c]) begin
          candidate_hazard[c] = candidate_hazard[c] | busy;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      entry <= start_mode == MODE_QUAD ? word_entries(quad_word(), 6'd0) : word_entries(scale_word('0, '0), 6'd0);
      entry_second <= start_mode == MODE_QUAD;
      entry_hazard <= 1'b0;
    end else if (issue && last_transform) begin
      entry <= candidate[2];
      entry_second <= candidate_second[2];
      entry_hazard <= candidate_hazard[2];
    end else if (issue) begin
      entry <= candidate[1];
      entry_second <= candidate_second[1];
      entry_hazard <= candidate_hazard[1];
    end else begin
      entry <= candidate[0];
      entry_second <= candidate_second[0];
      entry_hazard <= candidate_hazard[0];
    end
  end

  assign issue = active & current_ready & ~entry_hazard;
  assign last_transform = transform == final_transform;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode <= MODE_STORE;
      fetched_valid <= 1'b0;
      prefetch_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
    end else if (run_start) begin
      active <= 1'b1;
      mode <= start_mode;
      fetched_valid <= start_mode == MODE_STORE;
      prefetch_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
    end else begin
      if (issue && last_transform && word_index == last_word) begin
        active <= 1'b0;
      end
      fetched_valid <= prefetch_read;
      prefetch_count <= prefetch_count + 2'(fetched_valid) - 2'(prefetch_pop);
      if (prefetch_pop) begin
        prefetch_head <= next_slot(prefetch_head);
      end
      if (fetched_valid) begin
        prefetch_tail <= next_slot(prefetch_tail);
      end
    end
  end

  // the counters advance by arithmetic rather than by enable, for the same reason as the buffer
  always_ff @(posedge clk) begin
    if (run_start) begin
      word_index <= '0;
      last_word <= start_words - 10'd1;
      transform <= '0;
      final_transform <= run_transforms - 6'd1;
      base <= '0;
      base_step <= 6'd1 << log2n;
      scale_select <= start_scale;
    end else begin
      transform <= issue && last_transform ? '0 : transform + 6'(issue);
      base <= issue && last_transform ? '0 : issue ? base_step : base;
      base_step <= issue && last_transform ? 6'd1 << log2n : base_step + (issue ? 6'd1 << log2n : 6'd0);
      word_index <= word_index + 10'(issue && last_transform);
    end
    fetch_address <= next_fetch_address;
    fetch_select <= 4'd1 << next_fetch_address[1:0];
    fetched <= stored;
    if (fetched_valid) begin
      prefetched[prefetch_tail] <= fetched;
    end
  end

  // issue stage
  logic issue_valid;
  logic issue_quad;
  logic [2:0] issue_kind;
  logic issue_flip;
  logic [6:0] issue_angle;
  logic issue_second;
  logic [3:0][5:0] issue_entry;
  logic [3:0][5:0] next_issue_entry;
  logic [3:0][3:0][5:0] read_select;
  logic [3:0] issue_negate;
  logic [3:0] next_negate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_quad <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_quad <= issue && mode == MODE_QUAD;
    end
  end

  // The read selects of the register file reach over a thousand loads, so each port's entry is kept
  // in four copies, one for each 5-bit slice of the value, stored with different inversions so that
  // synthesis keeps them apart.
  localparam logic [3:0][5:0] SLICE_INVERT = {6'h2a, 6'h15, 6'h3f, 6'h00};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [6:0] mapped;
      mapped = output_entry(kernel, log2n, read_element + 6'(read_reverse ? 3 - j : j));
      next_issue_entry[j] = issue ? entry[j] : (read_transform << log2n) | mapped[5:0];
      next_negate[j] = ~issue & mapped[6];
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= issue ? current.first.kind : OP_NONE;
    issue_flip <= current.first.flip;
    issue_angle <= current.first.angle;
    issue_second <= issue & entry_second;
    issue_entry <= next_issue_entry;
    issue_negate <= next_negate;
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 4; c++) begin
        read_select[j][c] <= next_issue_entry[j] ^ SLICE_INVERT[c];
      end
    end
  end

  // read stage: the register file read, complemented for a negated output, and the booth digits
  // of the factors, which are (cos, -sin, sin, cos), (s, 0, 0, s) or (4096, 4096, 4096, -4096)
  logic read_stage_valid;
  logic read_quad;
  logic [2:0] read_kind;
  logic read_flip;
  logic read_second;
  logic [3:0][5:0] read_entry;
  logic [3:0][VALUE_W-1:0] operand;
  digits_t [3:0] digits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_quad <= 1'b0;
    end else begin
      read_stage_valid <= issue_valid;
      read_quad <= issue_quad;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [3:0][15:0] factor;
    read_kind <= issue_kind;
    read_flip <= issue_flip;
    read_second <= issue_second;
    read_entry <= issue_entry;
    read_negate <= issue_negate;
    for (int j = 0; j < 4; j++) begin
      operand[j] <= quad_operand[j] ^ {VALUE_W{issue_negate[j]}};
    end
    case (issue_kind)
      OP_ROTATE: factor = {cosine(issue_angle), sine(issue_angle), -sine(issue_angle), cosine(issue_angle)};
      OP_SCALE: factor = {scale_factor(issue_angle[2:0]), 16'sd0, 16'sd0, scale_factor(issue_angle[2:0])};
      default: factor = {-16'sd4096, 16'sd4096, 16'sd4096, 16'sd4096};
    endcase
    for (int j = 0; j < 4; j++) begin
      digits[j] <= booth(factor[j]);
    end
  end

  // register file read ports, also the operands of an ADST4 word for the four-point pipeline
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 4; c++) begin
        quad_operand[j][5 * c +: 5] = values[read_select[j][c] ^ SLICE_INVERT[c]][5 * c +: 5];
      end
    end
  end

  assign quad_issued = issue_quad;
  assign read_value = operand;

  // product stage: booth rows of a * f0 + b * f1 and a * f2 + b * f3, reduced to four rows
  // The one that completes a complemented row sits in the free low bits of the next row.
  logic product_valid;
  logic [2:0] product_kind;
  logic product_flip;
  logic product_second;
  logic [3:0][5:0] product_entry;
  acc_t product [2][4];
  logic signed [VALUE_W-1:0] pass_a;
  logic signed [VALUE_W-1:0] pass_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_stage_valid && !read_quad;
    end
  end

  // the product and sum stages compute only for a valid operation, so they are clock gated when idle
  always_ff @(posedge clk) begin
    product_kind <= read_kind;
    product_flip <= read_flip;
    product_second <= read_second;
    product_entry <= read_entry;
    pass_a <= operand[2];
    pass_b <= operand[3];
    if (read_stage_valid && !read_quad) begin
      for (int o = 0; o < 2; o++) begin
        rows_t rows;
        for (int r = 0; r < ROWS_MAX; r++) begin
          rows[r] = '0;
        end
        for (int p = 0; p < 2; p++) begin
          acc_t multiplicand;
          multiplicand = acc_t'($signed(operand[p][17:0]));
          for (int k = 0; k < 8; k++) begin
            digit_t digit;
            acc_t partial;
            digit = digits[2 * o + p][k];
            partial = digit.once ? multiplicand : digit.twice ? multiplicand << 1 : '0;
            partial = digit.negative ? ~partial : partial;
            rows[8 * p + k] = partial << (2 * k);
            if (k > 0) begin
              rows[8 * p + k][2 * k - 2] = digits[2 * o + p][k - 1].negative;
            end
          end
        end
        rows[16][11] = 1'b1;
        rows[16][14] = digits[2 * o][7].negative ^ digits[2 * o + 1][7].negative;
        rows[16][15] = digits[2 * o][7].negative & digits[2 * o + 1][7].negative;
        rows = reduce(rows, 17, 4);
        for (int r = 0; r < 4; r++) begin
          product[o][r] <= rows[r];
        end
      end
    end
  end

  // sum stage: two rows for each output and the carry out of their 12 fraction bits, which selects
  // the sum of the low 7 bits of the integer part; the second sum and difference
  logic sum_valid;
  logic [2:0] sum_kind;
  logic sum_flip;
  logic sum_second;
  logic [3:0][5:0] sum_entry;
  logic [1:0][1:0][HIGH_W-8:0] sum_whole;
  logic [1:0][6:0] sum_low;
  logic [1:0] sum_carry;
  logic signed [VALUE_W:0] second_sum;
  logic signed [VALUE_W:0] second_difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_kind <= product_kind;
    sum_flip <= product_flip;
    sum_second <= product_second;
    sum_entry <= product_entry;
    if (product_valid) begin
      for (int o = 0; o < 2; o++) begin
        rows_t rows;
        logic [12:0] fraction;
        logic [7:0] low_plain;
        logic [7:0] low_plus_one;
        for (int r = 0; r < ROWS_MAX; r++) begin
          rows[r] = r < 4 ? product[o][r] : '0;
        end
        rows = reduce(rows, 4, 2);
        fraction = {1'b0, rows[0][11:0]} + {1'b0, rows[1][11:0]};
        low_plain = {1'b0, rows[0][18:12]} + {1'b0, rows[1][18:12]};
        low_plus_one = {1'b0, rows[0][18:12]} + {1'b0, rows[1][18:12]} + 8'd1;
        {sum_carry[o], sum_low[o]} <= fraction[12] ? low_plus_one : low_plain;
        sum_whole[o][0] <= rows[0][ACC_W-1:19];
        sum_whole[o][1] <= rows[1][ACC_W-1:19];
      end
      second_sum <= HIGH_W'(add_select(acc_t'(pass_a), acc_t'(pass_b), 1'b0));
      second_difference <= HIGH_W'(add_select(acc_t'(pass_a), ~acc_t'(pass_b), 1'b1));
    end
  end

  // ADST4 runs through the four-point pipeline, whose rounded results arrive three cycles after the
  // read stage; the entries of a quad word are the four of its transform
  logic [2:0] quad_pending;
  logic [2:0][3:0] quad_transform;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_pending <= '0;
    end else begin
      quad_pending <= {quad_pending[1:0], read_quad};
    end
  end

  always_ff @(posedge clk) begin
    quad_transform <= {quad_transform[1:0], read_entry[0][5:2]};
  end

  // write back: Round2 by 12 of each output, merged with loads and quad results; the clamps follow
  // the write registers
  logic [1:0][HIGH_W-1:0] rounded;
  logic [3:0] next_enable;
  logic [3:0][5:0] next_entry;
  logic [3:0][HIGH_W-1:0] next_value;
  logic [3:0][1:0] next_kind;
  logic [3:0] write_enable;
  logic [3:0][5:0] write_entry;
  logic [3:0][HIGH_W-1:0] write_value;
  logic [3:0][1:0] write_kind;
  logic [1:0] pair_enable;
  logic [1:0] low_pair_kind;
  logic high_pair_clamp;
  logic [3:0][VALUE_W-1:0] limited;
  logic [ENTRIES-1:0] set_mask;
  logic [ENTRIES-1:0] clear_mask;

  // the values of the write registers are chosen by one-hot selects in a single level after the adders
  logic select_load;
  logic select_quad;
  logic select_sum;

  assign select_load = load_valid;
  assign select_quad = quad_pending[2] & ~load_valid;
  assign select_sum = ~quad_pending[2] & ~load_valid;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      rounded[o] = {(HIGH_W-7)'(add_select(acc_t'(sum_whole[o][0]), acc_t'(sum_whole[o][1]), sum_carry[o])), sum_low[o]};
    end
  end

  always_comb begin
    next_enable = '0;
    next_entry = sum_entry;
    next_value = {HIGH_W'(second_difference), HIGH_W'(second_sum), rounded[1], rounded[0]};
    for (int j = 0; j < 4; j++) begin
      next_value[j] = {HIGH_W{select_sum}} & next_value[j] | {HIGH_W{select_quad}} & HIGH_W'($signed(quad_result[j]))
        | {HIGH_W{select_load}} & HIGH_W'($signed(load_value[j]));
    end
    next_kind = {WRITE_CLAMP, WRITE_CLAMP, sum_kind == OP_SCALE ? WRITE_SATURATE : WRITE_CLAMP,
      sum_kind == OP_SCALE ? WRITE_SATURATE : WRITE_CLAMP};
    if (sum_valid) begin
      next_enable = {sum_second, sum_second, 2'b11};
      if (sum_kind == OP_ROTATE && sum_flip) begin
        next_entry[0] = sum_entry[1];
        next_entry[1] = sum_entry[0];
      end
    end
    if (quad_pending[2]) begin
      next_enable = 4'b1111;
      for (int j = 0; j < 4; j++) begin
        next_entry[j] = {quad_transform[2], 2'(j)};
        next_kind[j] = WRITE_PLAIN;
      end
    end
    if (load_valid) begin
      next_enable = 4'b1111;
      for (int j = 0; j < 4; j++) begin
        next_entry[j] = (load_transform << log2n) | input_entry(kernel, log2n, load_element + 6'(j));
        next_kind[j] = WRITE_PLAIN;
      end
    end
  end

  // Lanes 0 and 1, and lanes 2 and 3, always write together with the same kind, and lanes 2
  // and 3 never saturate, so one register serves each pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_enable <= '0;
    end else begin
      pair_enable <= {next_enable[2], next_enable[0]};
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= next_entry;
    write_value <= next_value;
    low_pair_kind <= next_kind[0];
    high_pair_clamp <= next_kind[2] == WRITE_CLAMP;
  end

  assign write_enable = {{2{pair_enable[1]}}, {2{pair_enable[0]}}};
  assign write_kind = {{2{high_pair_clamp ? WRITE_CLAMP : WRITE_PLAIN}}, {2{low_pair_kind}}};

  // range of the written values: the kernel range, or 20 bits after a scale
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic signed [HIGH_W-1:0] value;
      logic signed [HIGH_W-1:0] high;
      logic signed [HIGH_W-1:0] low;
      value = $signed(write_value[p]);
      high = wide_range ? HIGH_W'(131071) : HIGH_W'(32767);
      low = wide_range ? -HIGH_W'(131072) : -HIGH_W'(32768);
      if (write_kind[p] == WRITE_SATURATE) begin
        high = HIGH_W'(524287);
        low = -HIGH_W'(524288);
      end
      limited[p] = value[VALUE_W-1:0];
      if (write_kind[p] != WRITE_PLAIN && value > high) begin
        limited[p] = high[VALUE_W-1:0];
      end
      if (write_kind[p] != WRITE_PLAIN && value < low) begin
        limited[p] = low[VALUE_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < 4; p++) begin
        if (write_enable[p] && write_entry[p] == 6'(e)) begin
          values[e] <= limited[p];
        end
      end
    end
  end

  // scoreboard of entries with a write in flight; an entry is released one cycle before its write,
  // because a dependent operation issued then reads the register file only after the write
  always_comb begin
    claim_mask = '0;
    claim_mask[entry[0]] = 1'b1;
    claim_mask[entry[1]] = 1'b1;
    if (entry_second) begin
      claim_mask[entry[2]] = 1'b1;
      claim_mask[entry[3]] = 1'b1;
    end
  end

  // the release mask is decoded a stage early, from the product stage and the quad pipeline
  always_ff @(posedge clk) begin
    clear_mask <= '0;
    if (product_valid) begin
      clear_mask[product_entry[0]] <= 1'b1;
      clear_mask[product_entry[1]] <= 1'b1;
      if (product_second) begin
        clear_mask[product_entry[2]] <= 1'b1;
        clear_mask[product_entry[3]] <= 1'b1;
      end
    end
    if (quad_pending[1]) begin
      for (int j = 0; j < 4; j++) begin
        clear_mask[{quad_transform[1], 2'(j)}] <= 1'b1;
      end
    end
  end

  assign set_mask = issue ? claim_mask : '0;
  assign held = pending & ~clear_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= held | set_mask;
    end
  end

  assign run_busy = active | (|pending);

endmodule
