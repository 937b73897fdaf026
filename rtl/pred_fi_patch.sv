module pred_fi_patch
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [2:0] fi_mode,
  input  logic bd10,
  input  logic issue,
  input  logic [2:0][SAMPLE_W-1:0] side,
  input  logic [3:0][SAMPLE_W-1:0] near,
  output logic result_valid,
  output logic [7:0][SAMPLE_W-1:0] result_next,
  output logic [7:0][SAMPLE_W-1:0] result
);

  // Filter_Intra_Taps, eight rows of seven taps per mode
  localparam int TAPS [280] = '{
    -6, 10, 0, 0, 0, 12, 0,
    -5, 2, 10, 0, 0, 9, 0,
    -3, 1, 1, 10, 0, 7, 0,
    -3, 1, 1, 2, 10, 5, 0,
    -4, 6, 0, 0, 0, 2, 12,
    -3, 2, 6, 0, 0, 2, 9,
    -3, 2, 2, 6, 0, 2, 7,
    -3, 1, 2, 2, 6, 3, 5,
    -10, 16, 0, 0, 0, 10, 0,
    -6, 0, 16, 0, 0, 6, 0,
    -4, 0, 0, 16, 0, 4, 0,
    -2, 0, 0, 0, 16, 2, 0,
    -10, 16, 0, 0, 0, 0, 10,
    -6, 0, 16, 0, 0, 0, 6,
    -4, 0, 0, 16, 0, 0, 4,
    -2, 0, 0, 0, 16, 0, 2,
    -8, 8, 0, 0, 0, 16, 0,
    -8, 0, 8, 0, 0, 16, 0,
    -8, 0, 0, 8, 0, 16, 0,
    -8, 0, 0, 0, 8, 16, 0,
    -4, 4, 0, 0, 0, 0, 16,
    -4, 0, 4, 0, 0, 0, 16,
    -4, 0, 0, 4, 0, 0, 16,
    -4, 0, 0, 0, 4, 0, 16,
    -2, 8, 0, 0, 0, 10, 0,
    -1, 3, 8, 0, 0, 6, 0,
    -1, 2, 3, 8, 0, 4, 0,
    0, 1, 2, 3, 8, 2, 0,
    -1, 4, 0, 0, 0, 3, 10,
    -1, 3, 4, 0, 0, 4, 6,
    -1, 2, 3, 4, 0, 4, 4,
    -1, 2, 2, 3, 4, 3, 3,
    -12, 14, 0, 0, 0, 14, 0,
    -10, 0, 14, 0, 0, 12, 0,
    -9, 0, 0, 14, 0, 11, 0,
    -8, 0, 0, 0, 14, 10, 0,
    -10, 12, 0, 0, 0, 0, 14,
    -9, 1, 12, 0, 0, 0, 12,
    -8, 0, 0, 12, 0, 1, 11,
    -7, 0, 0, 1, 12, 1, 9
  };

  // Each tap is split into at most three signed powers of two, so that no
  // carry chain precedes the carry-save trees. A negative term enters as its
  // complement, and its +1 goes into the constant with the rounding offset.
  function automatic int part_shift(input int value, input int slot);
    int magnitude;

    magnitude = (value < 0) ? -value : value;
    case (magnitude)
      1: return (slot == 0) ? 0 : -1;
      2: return (slot == 0) ? 1 : -1;
      3: return (slot == 0) ? 1 : ((slot == 1) ? 0 : -1);
      4: return (slot == 0) ? 2 : -1;
      5: return (slot == 0) ? 2 : ((slot == 1) ? 0 : -1);
      6: return (slot == 0) ? 2 : ((slot == 1) ? 1 : -1);
      7: return (slot == 0) ? 3 : ((slot == 1) ? 0 : -1);
      8: return (slot == 0) ? 3 : -1;
      9: return (slot == 0) ? 3 : ((slot == 1) ? 0 : -1);
      10: return (slot == 0) ? 3 : ((slot == 1) ? 1 : -1);
      11: return (slot == 0) ? 3 : ((slot == 1) ? 1 : 0);
      12: return (slot == 0) ? 3 : ((slot == 1) ? 2 : -1);
      14: return (slot == 0) ? 4 : ((slot == 1) ? 1 : -1);
      16: return (slot == 0) ? 4 : -1;
      default: return -1;
    endcase
  endfunction

  // 7 and 14 are formed as 8 - 1 and 16 - 2
  function automatic bit part_negative(input int value, input int slot);
    int magnitude;
    bit subtract;

    magnitude = (value < 0) ? -value : value;
    subtract = (slot == 1) && (magnitude == 7 || magnitude == 14);
    return (value < 0) ^ subtract;
  endfunction

  function automatic int negative_parts(input int base);
    int count;

    count = 0;
    for (int j = 0; j < 7; j++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (part_shift(TAPS[base + j], slot) >= 0 && part_negative(TAPS[base + j], slot)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // a term exists only where some mode has a part
  function automatic bit part_used(input int k, input int j, input int slot);
    bit used;

    used = 1'b0;
    for (int mode = 0; mode < 5; mode++) begin
      if (part_shift(TAPS[56 * mode + 7 * k + j], slot) >= 0) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  // neighbors p0, p5 and p6 form the side tree, p1 to p4 the near tree
  function automatic int neighbor_of(input int tree, input int n);
    if (tree == 1) begin
      return n + 1;
    end
    return (n == 0) ? 0 : n + 4;
  endfunction

  function automatic int term_index(input int tree, input int k, input int n, input int slot);
    int index;

    index = (tree == 1) ? 2 : 1;
    for (int m = 0; m < ((tree == 1) ? 4 : 3); m++) begin
      for (int s = 0; s < 3; s++) begin
        if ((m < n || (m == n && s < slot)) && part_used(k, neighbor_of(tree, m), s)) begin
          index++;
        end
      end
    end
    return index;
  endfunction

  // bit m of a pattern is the table bit under mode m, fi_mode 4 to 7 reading as 4
  function automatic int pick_pattern(input int k, input int j, input int slot, input int shift);
    int pattern;

    pattern = 0;
    for (int mode = 0; mode < 5; mode++) begin
      if (part_shift(TAPS[56 * mode + 7 * k + j], slot) == shift) begin
        pattern = pattern | (1 << mode);
      end
    end
    return pattern;
  endfunction

  function automatic int negate_pattern(input int k, input int j, input int slot);
    int pattern;

    pattern = 0;
    for (int mode = 0; mode < 5; mode++) begin
      if (part_shift(TAPS[56 * mode + 7 * k + j], slot) >= 0 && part_negative(TAPS[56 * mode + 7 * k + j], slot)) begin
        pattern = pattern | (1 << mode);
      end
    end
    return pattern;
  endfunction

  function automatic int constant_pattern(input int k, input int position);
    int pattern;

    pattern = 0;
    for (int mode = 0; mode < 5; mode++) begin
      if (((8 + negative_parts(56 * mode + 7 * k)) >> position) & 1) begin
        pattern = pattern | (1 << mode);
      end
    end
    return pattern;
  endfunction

  function automatic bit pattern_used(input int pattern);
    bit used;

    used = 1'b0;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 7; j++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (part_used(k, j, slot)) begin
            for (int shift = 0; shift < 5; shift++) begin
              if (pick_pattern(k, j, slot, shift) == pattern) begin
                used = 1'b1;
              end
            end
            if (negate_pattern(k, j, slot) == pattern) begin
              used = 1'b1;
            end
          end
        end
      end
      for (int position = 0; position < 5; position++) begin
        if (constant_pattern(k, position) == pattern) begin
          used = 1'b1;
        end
      end
    end
    return used;
  endfunction

  // Table bits are registered once per pattern of modes. Bits that no mode
  // changes are tied off, and bits that follow the same modes share a register.
  logic [4:0] mode_select;
  logic [31:0] in_pattern;

  always_comb begin
    case (fi_mode)
      3'd0: mode_select = 5'b00001;
      3'd1: mode_select = 5'b00010;
      3'd2: mode_select = 5'b00100;
      3'd3: mode_select = 5'b01000;
      default: mode_select = 5'b10000;
    endcase
  end

  assign in_pattern[0] = 1'b0;
  assign in_pattern[31] = 1'b1;

  for (genvar pattern = 1; pattern < 31; pattern++) begin : g_pattern
    if (pattern_used(pattern)) begin : g_register
      always_ff @(posedge clk) begin
        if (start) begin
          in_pattern[pattern] <= |(mode_select & 5'(pattern));
        end
      end
    end else begin : g_absent
      assign in_pattern[pattern] = 1'b0;
    end
  end

  logic [7:0][6:0][2:0][4:0] shift_pick;
  logic [7:0][6:0][2:0] negate;
  logic [7:0][4:0] constant;

  for (genvar k = 0; k < 8; k++) begin : g_table
    for (genvar j = 0; j < 7; j++) begin : g_tap
      for (genvar slot = 0; slot < 3; slot++) begin : g_slot
        for (genvar shift = 0; shift < 5; shift++) begin : g_shift
          assign shift_pick[k][j][slot][shift] = in_pattern[pick_pattern(k, j, slot, shift)];
        end
        assign negate[k][j][slot] = in_pattern[negate_pattern(k, j, slot)];
      end
    end
    for (genvar position = 0; position < 5; position++) begin : g_constant
      assign constant[k][position] = in_pattern[constant_pattern(k, position)];
    end
  end

  // The sum of every row lies between -12276 and 28652, so sixteen bits
  // hold it, complements included.
  localparam int W = 16;
  localparam int TREE_TERMS = 8;
  localparam int LEVELS = 4;
  localparam int SIDE_COUNT [LEVELS + 1] = '{7, 5, 4, 3, 2};
  localparam int NEAR_COUNT [LEVELS + 1] = '{8, 6, 4, 3, 2};

  logic [W-1:0] neighbor [7];

  assign neighbor[0] = W'(side[0]);
  assign neighbor[5] = W'(side[1]);
  assign neighbor[6] = W'(side[2]);

  for (genvar n = 0; n < 4; n++) begin : g_near
    assign neighbor[n + 1] = W'(near[n]);
  end

  function automatic logic [1:0][W-1:0] carry_save(input logic [W-1:0] a, input logic [W-1:0] b,
                                                   input logic [W-1:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // terms of one tree, unused slots left at zero
  logic [7:0][TREE_TERMS-1:0][W-1:0] side_term;
  logic [7:0][TREE_TERMS-1:0][W-1:0] near_term;
  logic [7:0][W-1:0] side_sum_q;
  logic [7:0][W-1:0] side_carry_q;

  for (genvar k = 0; k < 8; k++) begin : g_output
    for (genvar tree = 0; tree < 2; tree++) begin : g_tree
      logic [TREE_TERMS-1:0][W-1:0] term;

      for (genvar n = 0; n < 4; n++) begin : g_neighbor
        for (genvar slot = 0; slot < 3; slot++) begin : g_slot
          localparam int J = neighbor_of(tree, n);
          localparam int INDEX = term_index(tree, k, n, slot);

          if (tree == 1 || n < 3) begin : g_present
            if (part_used(k, J, slot)) begin : g_part
              logic [W-1:0] part;

              always_comb begin
                part = '0;
                for (int shift = 0; shift < 5; shift++) begin
                  part = part | (shift_pick[k][J][slot][shift] ? (neighbor[J] << shift) : '0);
                end
              end

              assign term[INDEX] = negate[k][J][slot] ? ~part : part;
            end
          end
        end
      end

      for (genvar i = 0; i < TREE_TERMS; i++) begin : g_unused
        localparam int FIRST_PART = (tree == 1) ? 2 : 1;
        localparam int PARTS = term_index(tree, k, 4, 0) - FIRST_PART;

        if (i >= FIRST_PART + PARTS) begin : g_zero
          assign term[i] = '0;
        end
      end

      if (tree == 0) begin : g_side_inputs
        assign term[0] = W'(constant[k]);
        assign side_term[k] = term;
      end else begin : g_near_inputs
        assign term[0] = side_sum_q[k];
        assign term[1] = side_carry_q[k];
        assign near_term[k] = term;
      end
    end
  end

  // With reach set, the vectors are masks of the bits that can ever be one, the sum taken as
  // the union of its inputs.
  function automatic logic [1:0][W-1:0] reduce(input logic [TREE_TERMS-1:0][W-1:0] terms, input bit near_tree,
                                               input bit reach);
    logic [TREE_TERMS-1:0][W-1:0] level;
    logic [TREE_TERMS-1:0][W-1:0] next;
    int count;
    int count_next;

    level = terms;
    for (int l = 0; l < LEVELS; l++) begin
      count = near_tree ? NEAR_COUNT[l] : SIDE_COUNT[l];
      count_next = near_tree ? NEAR_COUNT[l + 1] : SIDE_COUNT[l + 1];
      next = '0;
      for (int g = 0; g < TREE_TERMS / 3; g++) begin
        if (3 * g + 2 < count) begin
          next[2 * g +: 2] = carry_save(level[3 * g], level[3 * g + 1], level[3 * g + 2]);
          if (reach) begin
            next[2 * g] = level[3 * g] | level[3 * g + 1] | level[3 * g + 2];
          end
        end
      end
      for (int i = 0; i < TREE_TERMS; i++) begin
        if (i >= 3 * (count / 3) && i < count) begin
          next[2 * (count / 3) + i - 3 * (count / 3)] = level[i];
        end
      end
      level = next;
    end
    return level[1:0];
  endfunction

  // bits of a term that some mode can set, every bit once a mode complements it
  function automatic logic [W-1:0] term_reach(input int k, input int j, input int slot);
    logic [W-1:0] reach;
    int tap;

    reach = '0;
    for (int mode = 0; mode < 5; mode++) begin
      tap = TAPS[56 * mode + 7 * k + j];
      if (part_shift(tap, slot) >= 0) begin
        reach = reach | (W'((1 << SAMPLE_W) - 1) << part_shift(tap, slot));
        if (part_negative(tap, slot)) begin
          reach = '1;
        end
      end
    end
    return reach;
  endfunction

  function automatic logic [1:0][W-1:0] tree_reach(input int k, input int tree, input logic [1:0][W-1:0] side_reach);
    logic [TREE_TERMS-1:0][W-1:0] terms;

    terms = '0;
    for (int n = 0; n < 4; n++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if ((tree == 1 || n < 3) && part_used(k, neighbor_of(tree, n), slot)) begin
          terms[term_index(tree, k, n, slot)] = term_reach(k, neighbor_of(tree, n), slot);
        end
      end
    end
    if (tree == 0) begin
      terms[0] = W'(5'h1f);
    end else begin
      terms[1:0] = side_reach;
    end
    return reduce(terms, tree == 1, 1'b1);
  endfunction

  function automatic int low_zeros(input logic [W-1:0] reach);
    for (int b = 0; b < W; b++) begin
      if (reach[b]) begin
        return b;
      end
    end
    return W;
  endfunction

  // Low carry bits that no mode can set are not registered. Below them the sum vector adds to
  // zeros and cannot carry, and the rounding drops its four low bits, so up to four of those
  // sum bits go as well.
  logic [7:0][W-1:0] sum_q;
  logic [7:0][W-1:0] carry_q;

  for (genvar k = 0; k < 8; k++) begin : g_vector
    localparam logic [1:0][W-1:0] SIDE_REACH = tree_reach(k, 0, '0);
    localparam int SIDE_ZEROS = low_zeros(SIDE_REACH[1]);
    localparam int CARRY_ZEROS = low_zeros(tree_reach(k, 1, SIDE_REACH)[1]);
    localparam int NEAR_ZEROS = CARRY_ZEROS < 4 ? CARRY_ZEROS : 4;

    logic [1:0][W-1:0] side_vectors;
    logic [1:0][W-1:0] near_vectors;
    logic [W-1:0] side_sum;
    logic [W-1:SIDE_ZEROS] side_carry;
    logic [W-1:NEAR_ZEROS] near_sum;
    logic [W-1:NEAR_ZEROS] near_carry;

    assign side_vectors = reduce(side_term[k], 1'b0, 1'b0);
    assign near_vectors = reduce(near_term[k], 1'b1, 1'b0);

    // side tree: p0, p5, p6 and the constant, which are steady from the cycle
    // before the issue, so their two vectors are registered ahead of it
    always_ff @(posedge clk) begin
      side_sum <= side_vectors[0];
      side_carry <= side_vectors[1][W-1:SIDE_ZEROS];
    end

    // first cycle: near tree with the side vectors, down to two vectors, loaded
    // every cycle and only used behind partial_valid
    always_ff @(posedge clk) begin
      near_sum <= near_vectors[0][W-1:NEAR_ZEROS];
      near_carry <= near_vectors[1][W-1:NEAR_ZEROS];
    end

    assign side_sum_q[k] = side_sum;
    assign side_carry_q[k] = W'(side_carry) << SIDE_ZEROS;
    assign sum_q[k] = W'(near_sum) << NEAR_ZEROS;
    assign carry_q[k] = W'(near_carry) << NEAR_ZEROS;
  end

  logic partial_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      partial_valid <= issue;
      result_valid <= partial_valid;
    end
  end

  // second cycle: add, round and clip, the upper byte added for both carries
  // out of the lower one so that the clip tests do not wait for the whole
  // carry chain
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [8:0] low;
      logic [7:0] high;
      logic [7:0] high_carry;
      logic [7:0] top;
      logic underflow;
      logic overflow;

      low = {1'b0, sum_q[k][7:0]} + {1'b0, carry_q[k][7:0]};
      high = sum_q[k][15:8] + carry_q[k][15:8];
      high_carry = sum_q[k][15:8] + carry_q[k][15:8] + 8'd1;
      top = low[8] ? high_carry : high;
      if (low[8]) begin
        underflow = high_carry[7];
        overflow = bd10 ? high_carry[6] : (high_carry[6:4] != 3'd0);
      end else begin
        underflow = high[7];
        overflow = bd10 ? high[6] : (high[6:4] != 3'd0);
      end
      if (underflow) begin
        result_next[k] = '0;
      end else if (overflow) begin
        result_next[k] = bd10 ? 10'd1023 : 10'd255;
      end else begin
        result_next[k] = {top[5:0], low[7:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      result <= result_next;
    end
  end

endmodule
