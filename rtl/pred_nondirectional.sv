module pred_nondirectional
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  cfg_t cfg,
  input  logic start,
  input  desc_t desc,
  input  logic [EDGE_LEN-1:0][SAMPLE_W-1:0] above,
  input  logic [EDGE_LEN-1:0][SAMPLE_W-1:0] left,
  input  logic upsample_above,
  input  logic upsample_left,
  output logic out_valid,
  input  logic out_ready,
  output logic [3:0][SAMPLE_W-1:0] out_sample,
  output logic done,
  output logic busy
);

  localparam logic [2:0] KIND_DC = 3'd0;
  localparam logic [2:0] KIND_SMOOTH = 3'd1;
  localparam logic [2:0] KIND_SMOOTH_V = 3'd2;
  localparam logic [2:0] KIND_SMOOTH_H = 3'd3;
  localparam logic [2:0] KIND_PAETH = 3'd4;
  localparam int QUEUE_DEPTH = 6;

  // block constants

  logic [2:0] kind;
  logic [2:0] log2w_m2;
  logic [2:0] log2h_m2;
  logic [3:0] group_last;
  logic [SAMPLE_W-1:0] vertical_base;
  logic [SAMPLE_W-1:0] horizontal_base;
  logic [SAMPLE_W+1:0] vertical_base_3;
  logic [SAMPLE_W+1:0] horizontal_base_3;
  logic [2:0] kind_next;
  logic [6:0] width_m1;
  logic [6:0] height_m1;

  always_comb begin
    case (desc.mode)
      MODE_SMOOTH: kind_next = KIND_SMOOTH;
      MODE_SMOOTH_V: kind_next = KIND_SMOOTH_V;
      MODE_SMOOTH_H: kind_next = KIND_SMOOTH_H;
      MODE_PAETH: kind_next = KIND_PAETH;
      default: kind_next = KIND_DC;
    endcase
  end

  assign width_m1 = 7'((8'd4 << desc.log2w_m2) - 8'd1);
  assign height_m1 = 7'((8'd4 << desc.log2h_m2) - 8'd1);

  // Paeth takes both bases from the top-left sample, so that the smooth
  // subtractors give its two differences
  always_ff @(posedge clk) begin
    if (start) begin
      kind <= kind_next;
      log2w_m2 <= desc.log2w_m2;
      log2h_m2 <= desc.log2h_m2;
      group_last <= height_m1[5:2];
      if (kind_next == KIND_PAETH) begin
        vertical_base <= above[EDGE_ORIGIN - 1];
        horizontal_base <= above[EDGE_ORIGIN - 1];
      end else begin
        vertical_base <= left[EDGE_ORIGIN + height_m1];
        horizontal_base <= above[EDGE_ORIGIN + width_m1];
      end
    end
  end

  always_ff @(posedge clk) begin
    vertical_base_3 <= 12'(vertical_base) + (12'(vertical_base) << 1);
    horizontal_base_3 <= 12'(horizontal_base) + (12'(horizontal_base) << 1);
  end

  // dc average

  logic dc_early;
  logic [SAMPLE_W-1:0] dc_average;

  pred_nd_dc u_dc (
    .clk(clk),
    .rst_n(rst_n),
    .bd10(cfg.bd10),
    .start(start),
    .desc(desc),
    .above(above),
    .left(left),
    .early(dc_early),
    .average(dc_average)
  );

  // issue

  logic active;
  logic issuing;
  logic issue;
  logic [5:0] column;
  logic [3:0] group;
  logic issue_last;
  logic [2:0] reserved;

  assign issue = (issuing | (dc_early & (kind == KIND_DC))) & (reserved < 3'(QUEUE_DEPTH));
  assign issue_last = (column == 6'd0) & (group == group_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= (kind_next != KIND_DC);
    end else if (issue) begin
      issuing <= ~issue_last;
    end else if (dc_early & (kind == KIND_DC)) begin
      issuing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      column <= width_m1[5:0];
      group <= 4'd0;
    end else if (issue) begin
      if (group == group_last) begin
        group <= 4'd0;
        column <= column - 6'd1;
      end else begin
        group <= group + 4'd1;
      end
    end
  end

  // edge samples and weights

  logic [5:0] row_index [4];
  logic [3:0][7:0] row_weight;
  logic [7:0] column_weight;

  pred_nd_smooth_weight u_column_weight (
    .log2_size_m2(log2w_m2),
    .index(column),
    .weight(column_weight)
  );

  for (genvar k = 0; k < 4; k++) begin : g_row_weight
    assign row_index[k] = {group, 2'(k)};

    pred_nd_smooth_weight u_row_weight (
      .log2_size_m2(log2h_m2),
      .index(row_index[k]),
      .weight(row_weight[k])
    );
  end

  logic s1_valid;
  logic s1_last;
  logic [SAMPLE_W-1:0] s1_above;
  logic [3:0][SAMPLE_W-1:0] s1_left;
  logic [7:0] s1_column_weight;
  logic [3:0][7:0] s1_row_weight;

  always_ff @(posedge clk) begin
    s1_above <= above[EDGE_ORIGIN + column];
    for (int k = 0; k < 4; k++) begin
      s1_left[k] <= left[EDGE_ORIGIN + row_index[k]];
    end
    s1_column_weight <= column_weight;
    s1_row_weight <= row_weight;
    s1_last <= issue_last;
  end

  // differences to the bases

  logic s2_valid;
  logic s2_last;
  logic signed [SAMPLE_W:0] s2_vertical_difference;
  logic signed [SAMPLE_W:0] s2_horizontal_difference [4];
  logic signed [SAMPLE_W+1:0] s2_corner_difference [4];
  logic signed [SAMPLE_W+2:0] s2_vertical_triple;
  logic signed [SAMPLE_W+2:0] s2_horizontal_triple [4];
  logic [SAMPLE_W-1:0] s2_above;
  logic [3:0][SAMPLE_W-1:0] s2_left;
  logic [7:0] s2_column_weight;
  logic [3:0][7:0] s2_row_weight;

  always_ff @(posedge clk) begin
    s2_vertical_difference <= $signed({1'b0, s1_above}) - $signed({1'b0, vertical_base});
    s2_vertical_triple <= $signed({3'b0, s1_above}) + $signed({2'b0, s1_above, 1'b0}) - $signed({1'b0, vertical_base_3});
    for (int k = 0; k < 4; k++) begin
      s2_horizontal_difference[k] <= $signed({1'b0, s1_left[k]}) - $signed({1'b0, horizontal_base});
      s2_corner_difference[k] <= $signed({2'b0, s1_above}) + $signed({2'b0, s1_left[k]}) - $signed({1'b0, vertical_base, 1'b0});
      s2_horizontal_triple[k] <= $signed({3'b0, s1_left[k]}) + $signed({2'b0, s1_left[k], 1'b0}) - $signed({1'b0, horizontal_base_3});
    end
    s2_above <= s1_above;
    s2_left <= s1_left;
    s2_column_weight <= s1_column_weight;
    s2_row_weight <= s1_row_weight;
    s2_last <= s1_last;
  end

  // weighted differences, four radix-4 digits of the weight each picking 0,
  // 1, 2 or 3 times the difference, reduced to two vectors here and finished
  // with the base in the next stage; every blend lies in [0, 2^18), so 19
  // bits carry it

  function automatic logic [1:0][18:0] weighted(input logic [7:0] weight, input logic signed [SAMPLE_W:0] single,
                                                input logic signed [SAMPLE_W+2:0] triple);
    logic [3:0][18:0] digit;
    logic [18:0] sum;
    logic [18:0] carry;

    for (int t = 0; t < 4; t++) begin
      case (weight[2 * t +: 2])
        2'd1: digit[t] = 19'(single) << (2 * t);
        2'd2: digit[t] = 19'(single) << (2 * t + 1);
        2'd3: digit[t] = 19'(triple) << (2 * t);
        default: digit[t] = '0;
      endcase
    end
    sum = digit[0] ^ digit[1] ^ digit[2];
    carry = ((digit[0] & digit[1]) | (digit[0] & digit[2]) | (digit[1] & digit[2])) << 1;
    weighted[0] = sum ^ carry ^ digit[3];
    weighted[1] = ((sum & carry) | (sum & digit[3]) | (carry & digit[3])) << 1;
  endfunction

  logic s3_valid;
  logic s3_last;
  logic [3:0][18:0] s3_vertical_sum;
  logic [3:0][18:4] s3_vertical_carry;
  logic [3:0][18:0] s3_horizontal_sum;
  logic [3:0][18:4] s3_horizontal_carry;
  logic [3:0][1:0][18:0] s3_vertical;
  logic [3:0][1:0][18:0] s3_horizontal;
  logic [SAMPLE_W-1:0] s3_above;
  logic [3:0][SAMPLE_W-1:0] s3_left;
  logic [SAMPLE_W:0] s3_distance_left;
  logic [3:0][SAMPLE_W:0] s3_distance_above;
  logic [3:0][SAMPLE_W+1:0] s3_distance_corner;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0][18:0] vertical_pair;
      logic [1:0][18:0] horizontal_pair;

      vertical_pair = weighted(s2_row_weight[k], s2_vertical_difference, s2_vertical_triple);
      horizontal_pair = weighted(s2_column_weight, s2_horizontal_difference[k], s2_horizontal_triple[k]);
      s3_vertical_sum[k] <= vertical_pair[0];
      s3_vertical_carry[k] <= vertical_pair[1][18:4];
      s3_horizontal_sum[k] <= horizontal_pair[0];
      s3_horizontal_carry[k] <= horizontal_pair[1][18:4];
      s3_distance_above[k] <= s2_horizontal_difference[k][SAMPLE_W] ? 11'(-s2_horizontal_difference[k]) : 11'(s2_horizontal_difference[k]);
      s3_distance_corner[k] <= s2_corner_difference[k][SAMPLE_W+1] ? 12'(-s2_corner_difference[k]) : 12'(s2_corner_difference[k]);
    end
    s3_distance_left <= s2_vertical_difference[SAMPLE_W] ? 11'(-s2_vertical_difference) : 11'(s2_vertical_difference);
    s3_above <= s2_above;
    s3_left <= s2_left;
    s3_last <= s2_last;
  end

  // The second digit starts at bit 2 and the third at bit 4, so the carry vector's four low bits
  // are always zero and are not kept.
  for (genvar k = 0; k < 4; k++) begin : g_weighted
    assign s3_vertical[k] = {{s3_vertical_carry[k], 4'd0}, s3_vertical_sum[k]};
    assign s3_horizontal[k] = {{s3_horizontal_carry[k], 4'd0}, s3_horizontal_sum[k]};
  end

  // blends and Paeth choice

  // the base only reaches the upper eleven bits, which are added for both
  // carries out of the lower eight
  function automatic logic [18:0] blend(input logic [SAMPLE_W-1:0] base, input logic [1:0][18:0] weighted_pair);
    logic [8:0] low;
    logic [10:0] sum;
    logic [10:0] carry;
    logic [10:0] high;
    logic [10:0] high_carry;

    low = {1'b0, weighted_pair[0][7:0]} + {1'b0, weighted_pair[1][7:0]};
    sum = 11'(base) ^ weighted_pair[0][18:8] ^ weighted_pair[1][18:8];
    carry = ((11'(base) & weighted_pair[0][18:8]) | (11'(base) & weighted_pair[1][18:8])
            | (weighted_pair[0][18:8] & weighted_pair[1][18:8])) << 1;
    high = sum + carry;
    high_carry = sum + carry + 11'd1;
    return {low[8] ? high_carry : high, low[7:0]};
  endfunction

  logic s4_valid;
  logic s4_last;
  logic [3:0][18:0] s4_vertical;
  logic [3:0][18:0] s4_horizontal;
  logic [3:0] s4_take_left;
  logic [3:0] s4_take_above;
  logic [SAMPLE_W-1:0] s4_above;
  logic [3:0][SAMPLE_W-1:0] s4_left;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s4_vertical[k] <= blend(vertical_base, s3_vertical[k]);
      s4_horizontal[k] <= blend(horizontal_base, s3_horizontal[k]);
    end
    for (int k = 0; k < 4; k++) begin
      s4_take_left[k] <= (s3_distance_left <= s3_distance_above[k]) & (12'(s3_distance_left) <= s3_distance_corner[k]);
      s4_take_above[k] <= (12'(s3_distance_above[k]) <= s3_distance_corner[k]);
    end
    s4_above <= s3_above;
    s4_left <= s3_left;
    s4_last <= s3_last;
  end

  // round and select

  logic [3:0][SAMPLE_W-1:0] result;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [19:0] both;

      both = 20'(s4_vertical[k]) + 20'(s4_horizontal[k]) + 20'd256;
      case (kind)
        KIND_SMOOTH: result[k] = SAMPLE_W'(both >> 9);
        KIND_SMOOTH_V: result[k] = SAMPLE_W'((20'(s4_vertical[k]) + 20'd128) >> 8);
        KIND_SMOOTH_H: result[k] = SAMPLE_W'((20'(s4_horizontal[k]) + 20'd128) >> 8);
        KIND_PAETH: begin
          if (s4_take_left[k]) begin
            result[k] = s4_left[k];
          end else if (s4_take_above[k]) begin
            result[k] = s4_above;
          end else begin
            result[k] = vertical_base;
          end
        end
        default: result[k] = dc_average;
      endcase
    end
  end

  // a group is issued only with its queue entry reserved, so the pipeline
  // never stalls

  logic queue_push;
  logic [SAMPLE_W*4:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_head;
  logic [2:0] queue_tail;
  logic [2:0] queue_count;
  logic out_last;
  logic out_transfer;

  assign queue_push = s4_valid;
  assign out_transfer = out_valid & out_ready;

  // the head is a one-hot pointer, so that the read needs no decode
  always_comb begin
    {out_last, out_sample} = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      {out_last, out_sample} = {out_last, out_sample} | (queue_head[i] ? queue[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= {s4_last, result};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
      reserved <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (out_transfer) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(out_transfer);
      out_valid <= (queue_count + 3'(queue_push) - 3'(out_transfer)) != 3'd0;
      reserved <= reserved + 3'(issue) - 3'(out_transfer);
    end
  end

  // valid tokens and block completion

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  logic finish;

  assign finish = out_valid & out_ready & out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active;

endmodule
