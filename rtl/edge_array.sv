module edge_array
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic bd10,
  input  logic [1:0] strength,
  input  logic upsample,
  input  logic [2:0] upsample_groups,
  input  logic [4:0] upsample_last,
  input  logic [SAMPLE_W-1:0] corner,

  input  logic raw_valid,
  input  logic raw_final,
  input  logic [5:0] raw_group,
  input  logic signed [9:0] raw_reach,
  input  logic [3:0][SAMPLE_W-1:0] raw_sample,
  output logic finished,

  input  logic copy,
  output logic [EDGE_LEN-1:0][SAMPLE_W-1:0] present
);

  localparam int FIRST = EDGE_ORIGIN - 2;

  // without filter or upsampling, groups skip the filter window
  logic plain;

  assign plain = strength == 2'd0 && !upsample;

  // raw history, one group a token
  logic raw_fresh;
  logic [5:0] raw_index;
  logic [3:0][SAMPLE_W-1:0] raw_current;
  logic [3:0][SAMPLE_W-1:0] raw_previous;
  logic [1:0][SAMPLE_W-1:0] raw_older;

  // the filter's clamp is decoded as a group arrives, a cycle ahead of its use
  // A lane is filtered only when its centre is at or before the last filtered sample, so only taps 3 to 7
  // are ever clamped, and only to one of the samples 2 to 6.
  logic raw_after_corner;
  logic [6:2] clamp_at;
  logic [7:3] clamp_mask;
  logic [3:0] lane_unfiltered;
  logic [3:0] lane_weak;
  logic [3:0] lane_medium;
  logic [3:0] lane_strong;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_fresh <= 1'b0;
    end else begin
      raw_fresh <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      raw_index <= raw_group;
      raw_after_corner <= raw_group == 6'd1;
      raw_current <= raw_sample;
      raw_previous <= raw_current;
      raw_older <= raw_previous[3:2];
      for (int p = 2; p <= 6; p++) begin
        clamp_at[p] <= raw_reach == 10'(p);
      end
      for (int p = 3; p <= 7; p++) begin
        clamp_mask[p] <= $signed(10'(p)) > raw_reach;
      end
      for (int j = 0; j < 4; j++) begin
        logic filtered_lane;
        filtered_lane = $signed(10'(j + 2)) <= raw_reach;
        lane_unfiltered[j] <= strength == 2'd0 || !filtered_lane;
        lane_weak[j] <= strength == 2'd1 && filtered_lane;
        lane_medium[j] <= strength == 2'd2 && filtered_lane;
        lane_strong[j] <= strength == 2'd3 && filtered_lane;
      end
    end
  end

  // edge filter of the group before the newest, pair sums first
  logic filter_fire;
  logic [5:0] filter_index;
  logic [7:0][SAMPLE_W-1:0] window;
  logic [SAMPLE_W-1:0] clamp_value;
  logic [7:0][SAMPLE_W-1:0] tap;

  assign filter_fire = raw_fresh && raw_index != 6'd0 && !plain;
  assign filter_index = raw_index - 6'd1;

  always_comb begin
    window[0] = raw_after_corner ? corner : raw_older[0];
    window[1] = raw_after_corner ? corner : raw_older[1];
    window[5:2] = raw_previous;
    window[6] = raw_current[0];
    window[7] = raw_current[1];
  end

  // taps past the last filtered sample repeat it
  always_comb begin
    clamp_value = '0;
    for (int p = 2; p <= 6; p++) begin
      clamp_value = clamp_value | (clamp_at[p] ? window[p] : '0);
    end
    for (int p = 0; p < 8; p++) begin
      tap[p] = (p >= 3 && clamp_mask[p]) ? clamp_value : window[p];
    end
  end

  // filter addends by lane strength, reduced to two
  // An unfiltered lane takes 16 times its centre, which the rounding returns unchanged.
  function automatic logic [1:0][13:0] reduce(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    reduce[0] = a ^ b ^ c;
    reduce[1] = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), 1'b0};
  endfunction

  logic pair_fresh;
  logic [5:0] pair_index;
  logic [3:0][1:0][13:2] pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_fresh <= 1'b0;
    end else begin
      pair_fresh <= filter_fire;
    end
  end

  // read only in the cycle after a fire, so loaded every cycle
  always_ff @(posedge clk) begin
    pair_index <= filter_index;
    for (int j = 0; j < 4; j++) begin
      logic [13:0] near_left;
      logic [13:0] near_right;
      logic [13:0] centre_term;
      logic [13:0] far_left;
      logic [13:0] far_right;
      logic [13:0] centre_extra;
      logic [1:0][13:0] near_pair;
      logic [1:0][13:0] far_pair;
      logic [1:0][13:0] merged;
      logic [1:0][13:0] total;
      logic [13:0] filtering;
      filtering = {14{!lane_unfiltered[j]}};
      near_left = {2'b00, tap[j+1], 2'b00} & filtering;
      near_right = {2'b00, tap[j+3], 2'b00} & filtering;
      centre_term = ({window[j+2], 4'b0000} & {14{lane_unfiltered[j]}}) | ({1'b0, window[j+2], 3'b000} & {14{lane_weak[j]}}) | ({2'b00, window[j+2], 2'b00} & {14{lane_medium[j] || lane_strong[j]}});
      far_left = ({4'd0, tap[j+1]} & {14{lane_medium[j]}}) | ({3'd0, tap[j], 1'b0} & {14{lane_strong[j]}});
      far_right = ({4'd0, tap[j+3]} & {14{lane_medium[j]}}) | ({3'd0, tap[j+4], 1'b0} & {14{lane_strong[j]}});
      centre_extra = {3'd0, window[j+2], 1'b0} & {14{lane_medium[j]}};
      near_pair = reduce(near_left, near_right, centre_term);
      far_pair = reduce(far_left, far_right, centre_extra);
      merged = reduce(near_pair[0], near_pair[1], far_pair[0]);
      total = reduce(merged[0], merged[1], far_pair[1]);
      pair_sum[j][0] <= total[0][13:2];
      pair_sum[j][1] <= total[1][13:2];
    end
  end

  // rounding and final add
  // Every addend has its two low bits clear but the far pair's sum, so the carry vector's two low
  // bits are always zero and the sum's two low bits never carry into the result. Neither is kept.
  logic [3:0][SAMPLE_W-1:0] filtered;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [13:0] sum_vector;
      logic [13:0] carry_vector;
      logic [7:0] low;
      logic [7:0] high_carry;
      logic [7:0] high_plain;
      sum_vector = {pair_sum[j][0], 2'b00};
      carry_vector = {pair_sum[j][1], 2'b00};
      low = {1'b0, sum_vector[6:0]} + {1'b0, carry_vector[6:0]} + 8'd8;
      high_plain = {sum_vector[13:7], 1'b0} + {carry_vector[13:7], 1'b0};
      high_carry = {sum_vector[13:7], 1'b1} + {carry_vector[13:7], 1'b1};
      filtered[j] = {(low[7] ? high_carry[7:1] : high_plain[7:1]), low[6:4]};
    end
  end

  // filtered history, entered straight from the raw group when the edge is neither filtered nor upsampled
  logic plain_fire;
  logic filtered_fresh;
  logic [5:0] filtered_index;
  logic [3:0][SAMPLE_W-1:0] filtered_current;
  logic [3:0][SAMPLE_W-1:0] filtered_previous;
  logic [1:0][SAMPLE_W-1:0] filtered_older;
  logic upsample_due;
  logic upsample_first;
  logic upsample_end;

  assign plain_fire = raw_valid && plain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filtered_fresh <= 1'b0;
    end else begin
      filtered_fresh <= pair_fresh || plain_fire;
    end
  end

  // Plain edges never see a pair fire, so the edge kind alone chooses the source.
  always_ff @(posedge clk) begin
    if (plain_fire || pair_fresh) begin
      filtered_index <= plain ? raw_group : pair_index;
      filtered_current <= plain ? raw_sample : filtered;
      filtered_previous <= filtered_current;
      filtered_older <= filtered_previous[3:2];
      upsample_due <= upsample && pair_index != 6'd0 && pair_index <= {3'd0, upsample_groups};
      upsample_first <= pair_index == 6'd1;
      upsample_end <= pair_index == {3'd0, upsample_groups};
    end
  end

  // upsampling of the group before the newest filtered one, pair sums first
  logic [6:0][SAMPLE_W-1:0] near;

  always_comb begin
    near[0] = filtered_older[0];
    near[1] = filtered_older[1];
    near[5:2] = filtered_previous;
    near[6] = filtered_current[0];
    if (upsample_first) begin
      near[0] = corner;
      near[1] = corner;
    end
    if (upsample_end) begin
      near[6] = filtered_previous[3];
    end
  end

  // upsampled sample between b and c, 9b + 9c - a - d + 8 as six addends reduced to two
  function automatic logic [1:0][15:0] reduce_wide(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    reduce_wide[0] = a ^ b ^ c;
    reduce_wide[1] = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
  endfunction

  logic upsample_fire;
  logic [5:0] upsample_index;
  logic [3:0][13:1] upsample_sum;
  logic [3:0][14:2] upsample_carry;
  logic [3:0][SAMPLE_W-1:0] upsample_centre;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upsample_fire <= 1'b0;
    end else begin
      upsample_fire <= filtered_fresh && upsample_due;
    end
  end

  always_ff @(posedge clk) begin
    upsample_index <= filtered_index;
    for (int j = 0; j < 4; j++) begin
      logic [1:0][15:0] inner_pair;
      logic [1:0][15:0] outer_pair;
      logic [1:0][15:0] merged;
      logic [1:0][15:0] total;
      inner_pair = reduce_wide({3'd0, near[j+1], 3'b000}, {6'd0, near[j+1]}, {3'd0, near[j+2], 3'b000});
      outer_pair = reduce_wide({6'd0, near[j+2]}, ~{6'd0, near[j]}, ~{6'd0, near[j+3]});
      merged = reduce_wide(inner_pair[0], inner_pair[1], outer_pair[0]);
      total = reduce_wide(merged[0], merged[1], outer_pair[1]);
      upsample_sum[j] <= total[0][13:1];
      upsample_carry[j] <= total[1][14:2];
      upsample_centre[j] <= near[j+2];
    end
  end

  // final add, each high half clamped before the carry picks one
  function automatic logic [SAMPLE_W-1:0] clamped(input logic [7:0] high, input logic [3:0] low, input logic wide);
    if (high[7]) begin
      return '0;
    end else if (wide ? high[6] : high[6:4] != 3'd0) begin
      return wide ? 10'h3ff : 10'h0ff;
    end
    return {high[5:0], low};
  endfunction

  // The complemented outer taps fix the sum vector's top two bits at one and the carry vector's
  // top bit at zero, and the carry vector's two low bits are always zero, so the sum's low bit
  // never carries. Only the bits between are kept.
  logic [3:0][SAMPLE_W-1:0] between;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] sum_vector;
      logic [15:0] carry_vector;
      logic [8:0] low;
      logic [8:0] high_plain;
      logic [8:0] high_carry;
      sum_vector = {2'b11, upsample_sum[j], 1'b0};
      carry_vector = {1'b0, upsample_carry[j], 2'b00};
      low = {1'b0, sum_vector[7:0]} + {1'b0, carry_vector[7:0]} + 9'd10;
      high_plain = {sum_vector[15:8], 1'b0} + {carry_vector[15:8], 1'b0};
      high_carry = {sum_vector[15:8], 1'b1} + {carry_vector[15:8], 1'b1};
      between[j] = low[8] ? clamped(high_carry[8:1], low[7:4], bd10) : clamped(high_plain[8:1], low[7:4], bd10);
    end
  end

  // build buffer, entries FIRST + 1 .. EDGE_LEN-1
  logic [EDGE_LEN-1:FIRST+1][SAMPLE_W-1:0] build;
  logic [3:0] upsample_reach;

  // upsampling reach by run of eight entries, to spread the select's load

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      upsample_reach[b] <= upsample && upsample_last >= 5'(8 * b);
    end
  end

  for (genvar k = FIRST + 1; k < EDGE_LEN; k++) begin : g_entry
    localparam int POS = k - EDGE_ORIGIN;
    localparam int UP_GROUP = (k - FIRST - 1) / 8;
    localparam int UP_LANE = (k - FIRST - 1) % 8;
    localparam int LANE = (POS >= 0) ? POS % 4 : 0;
    logic up_write;
    logic direct_write;
    logic upsampled;

    if (POS >= 0 && POS <= 30) begin : g_shared
      assign upsampled = upsample_reach[POS / 8] && 5'(POS) <= upsample_last;
      assign direct_write = filtered_fresh && filtered_index == 6'(POS / 4) && !upsampled;
    end else if (POS > 30) begin : g_direct
      assign upsampled = 1'b0;
      assign direct_write = filtered_fresh && filtered_index == 6'(POS / 4);
    end else begin : g_corner
      assign upsampled = 1'b1;
      assign direct_write = 1'b0;
    end

    if (k <= FIRST + 32) begin : g_up
      assign up_write = upsample_fire && upsample_index == 6'(UP_GROUP + 1);
    end else begin : g_no_up
      assign up_write = 1'b0;
    end

    // Within a block an entry is written either only by upsampling or only directly, so the block's
    // values choose the source.
    always_ff @(posedge clk) begin
      if (up_write || direct_write) begin
        if (!upsampled) begin
          build[k] <= filtered_current[LANE];
        end else if (UP_LANE % 2 == 0) begin
          build[k] <= between[UP_LANE / 2];
        end else begin
          build[k] <= upsample_centre[UP_LANE / 2];
        end
      end
    end
  end

  // last write: two cycles after the final group without filter, four with it, five with upsampling;
  // the stages are cleared on finishing because the next block may select a later stage
  logic [4:0] final_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_stage <= '0;
    end else begin
      final_stage <= finished ? '0 : {final_stage[3:0], raw_final};
    end
  end

  always_comb begin
    if (upsample) begin
      finished = final_stage[4];
    end else if (plain) begin
      finished = final_stage[1];
    end else begin
      finished = final_stage[3];
    end
  end

  // presented copy; the corner is held outside the buffer and entry -1 is the corner unless upsampled
  logic [EDGE_LEN-1:FIRST][SAMPLE_W-1:0] shown;

  always_ff @(posedge clk) begin
    if (copy) begin
      shown[EDGE_LEN-1:FIRST+2] <= build[EDGE_LEN-1:FIRST+2];
      shown[FIRST+1] <= upsample ? build[FIRST+1] : corner;
      shown[FIRST] <= corner;
    end
  end

  assign present[FIRST-1:0] = '0;
  assign present[EDGE_LEN-1:FIRST] = shown;

endmodule
