module pred_nd_dc
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bd10,
  input  logic start,
  input  desc_t desc,
  input  logic [EDGE_LEN-1:0][SAMPLE_W-1:0] above,
  input  logic [EDGE_LEN-1:0][SAMPLE_W-1:0] left,
  output logic early,
  output logic [SAMPLE_W-1:0] average
);

  localparam logic [1:0] DIVIDE_1 = 2'd0;
  localparam logic [1:0] DIVIDE_3 = 2'd1;
  localparam logic [1:0] DIVIDE_5 = 2'd2;

  // block constants from the descriptor
  logic [2:0] start_log2w;
  logic [2:0] start_log2h;
  logic [2:0] start_log2_max;
  logic [2:0] start_log2_min;
  logic [1:0] start_chunk_last;
  logic [6:0] start_rounding;
  logic [2:0] start_shift;
  logic [1:0] start_divisor;

  assign start_log2w = desc.log2w_m2 + 3'd2;
  assign start_log2h = desc.log2h_m2 + 3'd2;
  assign start_log2_max = (start_log2w > start_log2h) ? start_log2w : start_log2h;
  assign start_log2_min = (start_log2w < start_log2h) ? start_log2w : start_log2h;

  always_comb begin
    case (start_log2_max)
      3'd5: start_chunk_last = 2'd1;
      3'd6: start_chunk_last = 2'd3;
      default: start_chunk_last = 2'd0;
    endcase
  end

  // rounding offset and power-of-two part of the divisor
  always_comb begin
    start_divisor = DIVIDE_1;
    if (desc.have_above && desc.have_left) begin
      start_rounding = 7'(((8'd1 << start_log2w) + (8'd1 << start_log2h)) >> 1);
      if (start_log2w == start_log2h) begin
        start_shift = start_log2w + 3'd1;
      end else begin
        start_shift = start_log2_min;
        if (start_log2_max - start_log2_min == 3'd1) begin
          start_divisor = DIVIDE_3;
        end else begin
          start_divisor = DIVIDE_5;
        end
      end
    end else if (desc.have_above) begin
      start_rounding = 7'((7'd1 << start_log2w) >> 1);
      start_shift = start_log2w;
    end else begin
      start_rounding = 7'((7'd1 << start_log2h) >> 1);
      start_shift = start_log2h;
    end
  end

  // Registered at start, so that after the start cycle nothing here reads
  // the descriptor.
  logic [2:0] log2w;
  logic [2:0] log2h;
  logic have_above;
  logic have_left;
  logic [1:0] chunk_last_q;
  logic [6:0] rounding;
  logic [2:0] shift;
  logic [1:0] divisor;
  logic constant;

  always_ff @(posedge clk) begin
    if (start) begin
      log2w <= start_log2w;
      log2h <= start_log2h;
      have_above <= desc.have_above;
      have_left <= desc.have_left;
      chunk_last_q <= start_chunk_last;
      rounding <= start_rounding;
      shift <= start_shift;
      divisor <= start_divisor;
      constant <= ~desc.have_above & ~desc.have_left;
    end
  end

  // chunk sequencing, sixteen samples of each edge per cycle
  logic running;
  logic [1:0] chunk_count;
  logic [1:0] chunk;
  logic [1:0] chunk_last;
  logic chunk_valid;
  logic chunk_final;

  assign chunk = running ? chunk_count : 2'd0;
  assign chunk_last = start ? start_chunk_last : chunk_last_q;
  assign chunk_valid = start | running;
  assign chunk_final = chunk_valid & (chunk == chunk_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      chunk_count <= 2'd0;
    end else if (chunk_valid) begin
      running <= ~chunk_final;
      chunk_count <= chunk + 2'd1;
    end
  end

  // masked lanes
  logic [2:0] mask_log2w;
  logic [2:0] mask_log2h;
  logic mask_above;
  logic mask_left;
  logic [15:0][SAMPLE_W-1:0] above_lane;
  logic [15:0][SAMPLE_W-1:0] left_lane;
  logic lane_valid;
  logic lane_first;
  logic lane_final;

  assign mask_log2w = start ? start_log2w : log2w;
  assign mask_log2h = start ? start_log2h : log2h;
  assign mask_above = start ? ~desc.have_above : ~have_above;
  assign mask_left = start ? ~desc.have_left : ~have_left;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      logic [6:0] position;

      position = 7'({chunk, 4'(i)});
      above_lane[i] <= above[EDGE_ORIGIN + position];
      left_lane[i] <= left[EDGE_ORIGIN + position];
      if (mask_above || (position >> mask_log2w) != 7'd0) begin
        above_lane[i] <= '0;
      end
      if (mask_left || (position >> mask_log2h) != 7'd0) begin
        left_lane[i] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_final <= 1'b0;
    end else begin
      lane_valid <= chunk_valid;
      lane_first <= start;
      lane_final <= chunk_final;
    end
  end

  // The chunk sums stay in carry-save form up to the rounded total, so that
  // the only carry chain is the one of the rounding.
  function automatic logic [1:0][16:0] carry_save(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][16:0] four_to_two(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c,
                                                   input logic [16:0] d);
    logic [1:0][16:0] first;

    first = carry_save(a, b, c);
    return carry_save(first[0], first[1], d);
  endfunction

  // quarters of each edge
  // Four ten-bit samples leave bit 11 of both vectors and bit 0 of the carry clear, and the
  // chunk totals leave bit 13 of both and bits 1 and 0 of the carry clear. Those bits are not kept.
  logic [3:0][10:0] above_part_sum;
  logic [3:0][10:1] above_part_carry;
  logic [3:0][10:0] left_part_sum;
  logic [3:0][10:1] left_part_carry;
  logic [3:0][1:0][11:0] above_part;
  logic [3:0][1:0][11:0] left_part;
  logic part_valid;
  logic part_first;
  logic part_final;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [1:0][16:0] above_pair;
      logic [1:0][16:0] left_pair;

      above_pair = four_to_two(17'(above_lane[4 * q]), 17'(above_lane[4 * q + 1]), 17'(above_lane[4 * q + 2]),
                               17'(above_lane[4 * q + 3]));
      left_pair = four_to_two(17'(left_lane[4 * q]), 17'(left_lane[4 * q + 1]), 17'(left_lane[4 * q + 2]),
                              17'(left_lane[4 * q + 3]));
      above_part_sum[q] <= above_pair[0][10:0];
      above_part_carry[q] <= above_pair[1][10:1];
      left_part_sum[q] <= left_pair[0][10:0];
      left_part_carry[q] <= left_pair[1][10:1];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_part
    assign above_part[q] = {{1'b0, above_part_carry[q], 1'b0}, {1'b0, above_part_sum[q]}};
    assign left_part[q] = {{1'b0, left_part_carry[q], 1'b0}, {1'b0, left_part_sum[q]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_final <= 1'b0;
    end else begin
      part_valid <= lane_valid;
      part_first <= lane_first;
      part_final <= lane_final;
    end
  end

  // chunk totals of each edge
  logic [12:0] above_sum_low;
  logic [12:2] above_carry_low;
  logic [12:0] left_sum_low;
  logic [12:2] left_carry_low;
  logic [1:0][13:0] above_sum;
  logic [1:0][13:0] left_sum;
  logic sum_valid;
  logic sum_first;
  logic sum_final;

  always_ff @(posedge clk) begin
    logic [1:0][16:0] above_low;
    logic [1:0][16:0] above_high;
    logic [1:0][16:0] above_pair;
    logic [1:0][16:0] left_low;
    logic [1:0][16:0] left_high;
    logic [1:0][16:0] left_pair;

    above_low = four_to_two(17'(above_part[0][0]), 17'(above_part[0][1]), 17'(above_part[1][0]), 17'(above_part[1][1]));
    above_high = four_to_two(17'(above_part[2][0]), 17'(above_part[2][1]), 17'(above_part[3][0]), 17'(above_part[3][1]));
    above_pair = four_to_two(above_low[0], above_low[1], above_high[0], above_high[1]);
    left_low = four_to_two(17'(left_part[0][0]), 17'(left_part[0][1]), 17'(left_part[1][0]), 17'(left_part[1][1]));
    left_high = four_to_two(17'(left_part[2][0]), 17'(left_part[2][1]), 17'(left_part[3][0]), 17'(left_part[3][1]));
    left_pair = four_to_two(left_low[0], left_low[1], left_high[0], left_high[1]);
    above_sum_low <= above_pair[0][12:0];
    above_carry_low <= above_pair[1][12:2];
    left_sum_low <= left_pair[0][12:0];
    left_carry_low <= left_pair[1][12:2];
  end

  assign above_sum = {{1'b0, above_carry_low, 2'b00}, {1'b0, above_sum_low}};
  assign left_sum = {{1'b0, left_carry_low, 2'b00}, {1'b0, left_sum_low}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_final <= 1'b0;
    end else begin
      sum_valid <= part_valid;
      sum_first <= part_first;
      sum_final <= part_final;
    end
  end

  // accumulate, the carry's two low bits clear as in the chunk totals
  logic [16:0] total_sum;
  logic [16:2] total_carry;
  logic [1:0][16:0] total;
  logic total_done;

  assign total = {{total_carry, 2'b00}, total_sum};

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      logic [1:0][16:0] edges;
      logic [1:0][16:0] next_total;

      edges = four_to_two(17'(above_sum[0]), 17'(above_sum[1]), 17'(left_sum[0]), 17'(left_sum[1]));
      next_total = sum_first ? edges : four_to_two(edges[0], edges[1], total[0], total[1]);
      total_sum <= next_total[0];
      total_carry <= next_total[1][16:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_done <= 1'b0;
    end else begin
      total_done <= sum_valid & sum_final;
    end
  end

  assign early = total_done;

  // Division by 3 or 5 as an exact reciprocal multiply, m * 5462 >> 14 and
  // m * 3277 >> 14, both exact for m below 5,200. The two constants differ
  // in their bits only by one place, so one tree serves both. The engines
  // read the average four cycles after early, so it takes four stages.
  logic [9:0] rounded_low;
  logic [1:0][7:0] rounded_high;
  logic [12:0] quotient;
  logic [1:0][24:0] product;
  logic [12:0] quotient_q;

  // the carry chain of the rounded total is split over the first two stages
  always_ff @(posedge clk) begin
    logic [1:0][16:0] with_rounding;

    with_rounding = carry_save(total[0], total[1], 17'(rounding));
    rounded_low <= {1'b0, with_rounding[0][8:0]} + {1'b0, with_rounding[1][8:0]};
    rounded_high[0] <= with_rounding[0][16:9];
    rounded_high[1] <= with_rounding[1][16:9];
  end

  always_ff @(posedge clk) begin
    logic [16:0] rounded;

    rounded = {rounded_high[0] + rounded_high[1] + 8'(rounded_low[9]), rounded_low[8:0]};
    quotient <= 13'(rounded >> shift);
  end

  function automatic logic [1:0][24:0] wide_carry_save(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    wide_carry_save[0] = a ^ b ^ c;
    wide_carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][24:0] seven_to_two(input logic [6:0][24:0] terms);
    logic [1:0][24:0] low;
    logic [1:0][24:0] high;
    logic [1:0][24:0] middle;
    logic [1:0][24:0] last;

    low = wide_carry_save(terms[0], terms[1], terms[2]);
    high = wide_carry_save(terms[3], terms[4], terms[5]);
    middle = wide_carry_save(low[0], low[1], high[0]);
    last = wide_carry_save(high[1], terms[6], middle[0]);
    return wide_carry_save(last[0], last[1], middle[1]);
  endfunction

  // 5462 has bits 12, 10, 8, 6, 4, 2 and 1, and 3277 bits 11, 10, 7, 6, 3, 2 and 0
  always_ff @(posedge clk) begin
    logic [24:0] m;
    logic fifth;

    m = 25'(quotient);
    fifth = (divisor == DIVIDE_5);
    product <= seven_to_two({fifth ? m << 11 : m << 12, m << 10, fifth ? m << 7 : m << 8, m << 6,
                             fifth ? m << 3 : m << 4, m << 2, fifth ? m : m << 1});
    quotient_q <= quotient;
  end

  always_ff @(posedge clk) begin
    logic [24:0] sum;

    sum = product[0] + product[1];
    if (constant) begin
      average <= bd10 ? 10'd512 : 10'd128;
    end else if (divisor == DIVIDE_1) begin
      average <= SAMPLE_W'(quotient_q);
    end else begin
      average <= SAMPLE_W'(sum >> 14);
    end
  end

endmodule
