module pred_directional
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

  localparam int LANES = 4;
  localparam int ROW_GROUP_W = 4;
  // left windows start at entry 8 or at 16 + 8k, the last one at 136
  localparam int LEFT_WINDOW = 15;
  localparam int LEFT_PADDED = 151;

  // positions are in 1/64 of an edge entry, so that bits [5:1] are the AV1 shift
  localparam int POSITION_W = 14;
  localparam int SUM_W = 16;
  localparam int LEFT_W = 18;

  logic advance;
  logic issue;

  // angle table, indexed by {mode, angle_delta}; every entry is a constant
  // reaches_end: a lane of the first group is past the end of the above edge when h is 4
  // crosses: a lane of the first group reads the left edge, one bit per block width
  typedef struct packed {
    logic zone1;
    logic zone3;
    logic [LANES-1:0] reaches_end;
    logic [LANES-1:0][4:0] crosses;
    logic [12:0] row_step;
    logic [10:0] column_step;
    logic [LANES-1:0][12:0] lane_offset;
  } angle_t;

  localparam int ANGLE_W = $bits(angle_t);

  function automatic int derivative(input int angle);
    case (angle)
      3: return 1023;
      6: return 547;
      9: return 372;
      14: return 273;
      17: return 215;
      20: return 178;
      23: return 151;
      26: return 132;
      29: return 116;
      32: return 102;
      36: return 90;
      39: return 80;
      42: return 71;
      45: return 64;
      48: return 57;
      51: return 51;
      54: return 45;
      58: return 40;
      61: return 35;
      64: return 31;
      67: return 27;
      70: return 23;
      73: return 19;
      76: return 15;
      81: return 11;
      84: return 7;
      87: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic int base_angle(input logic [3:0] mode);
    case (mode)
      MODE_V: return 90;
      MODE_H: return 180;
      MODE_D45: return 45;
      MODE_D135: return 135;
      MODE_D113: return 113;
      MODE_D157: return 157;
      MODE_D203: return 203;
      MODE_D67: return 67;
      default: return 0;
    endcase
  endfunction

  // zone 1 runs up to 90 and zone 3 from 180, so that V and H need no case of their own
  function automatic angle_t angle_entry(input logic [3:0] mode, input int delta);
    angle_t entry;
    logic [LANES*13-1:0] offsets;
    logic [12:0] offset;
    logic [LANES-1:0] reaches;
    logic [LANES*5-1:0] crossing;
    int angle;
    int dx;
    int dy;
    entry = '0;
    if (base_angle(mode) == 0) begin
      return entry;
    end
    angle = base_angle(mode) + 3 * delta;
    dx = 0;
    dy = 0;
    if (angle <= 90) begin
      entry.zone1 = 1'b1;
      dx = derivative(angle);
    end else if (angle >= 180) begin
      entry.zone3 = 1'b1;
      dy = derivative(270 - angle);
    end else begin
      dx = -derivative(180 - angle);
      dy = -derivative(angle - 90);
    end
    offsets = '0;
    reaches = '0;
    crossing = '0;
    for (int l = 0; l < LANES; l++) begin
      offset = 13'((l + 1) * dx);
      offsets = offsets | ((LANES * 13)'(offset) << (13 * l));
      reaches = reaches | (LANES'((l + 1) * dx >= 256) << l);
      for (int w = 0; w < 5; w++) begin
        crossing = crossing | ((LANES * 5)'(-(l + 1) * dx > (256 << w)) << (5 * l + w));
      end
    end
    entry.lane_offset = offsets;
    entry.reaches_end = reaches;
    entry.crosses = crossing;
    entry.row_step = 13'(LANES * dx);
    entry.column_step = 11'(dy);
    return entry;
  endfunction

  angle_t angle_candidate [128];

  for (genvar i = 0; i < 128; i++) begin : g_angle
    assign angle_candidate[i] = angle_entry(4'(i / 8), (i % 8 < 4) ? i % 8 : i % 8 - 8);
  end

  // The start cycle registers the table entry and the size decodes, and the
  // setup cycle after it derives the block constants and the first positions,
  // so that neither has an adder behind the table.
  angle_t angle;
  logic start_up_above;
  logic start_up_left;
  logic [7:0] start_clamp_plain;
  logic [7:0] start_clamp_doubled;

  assign angle = angle_candidate[{desc.mode, desc.angle_delta}];
  assign start_up_above = upsample_above & ~angle.zone3;
  assign start_up_left = upsample_left & ~angle.zone1;
  assign start_clamp_plain = 8'(9'd16 + (9'd4 << desc.log2w_m2) + (9'd4 << desc.log2h_m2) - 9'd1);
  assign start_clamp_doubled = 8'(9'd16 + (((9'd4 << desc.log2w_m2) + (9'd4 << desc.log2h_m2) - 9'd1) << 1));

  logic zone1_q;
  logic zone3_q;
  logic [LANES-1:0] reaches_end_q;
  logic [LANES-1:0][4:0] crosses_q;
  logic signed [SUM_W-1:0] row_step_q;
  logic [LANES-1:0][SUM_W-1:0] start_lane_offset;
  logic [LANES-1:0][SUM_W-1:0] lane_offset_q;

  for (genvar l = 0; l < LANES; l++) begin : g_start_offset
    assign start_lane_offset[l] = SUM_W'($signed(angle.lane_offset[l])) <<< start_up_above;
  end

  logic signed [LEFT_W-1:0] column_step_q;
  logic [2:0] log2w_m2_q;
  logic [2:0] log2h_m2_q;
  logic up_above_q;
  logic up_left_q;
  logic [7:0] clamp_high_q;
  logic setup_q;

  always_ff @(posedge clk) begin
    if (start) begin
      zone1_q <= angle.zone1;
      zone3_q <= angle.zone3;
      reaches_end_q <= angle.reaches_end;
      crosses_q <= angle.crosses;
      row_step_q <= SUM_W'($signed(angle.row_step)) <<< start_up_above;
      column_step_q <= LEFT_W'($signed(angle.column_step)) <<< start_up_left;
      lane_offset_q <= start_lane_offset;
      log2w_m2_q <= desc.log2w_m2;
      log2h_m2_q <= desc.log2h_m2;
      up_above_q <= start_up_above;
      up_left_q <= start_up_left;
      clamp_high_q <= start_up_above ? start_clamp_doubled : start_clamp_plain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_q <= 1'b0;
    end else begin
      setup_q <= start;
    end
  end

  // positions are split at the point, {integer, 1/64}; every column start and
  // every limit lies on an integer, so the limit tests only read the integer
  // part and the carry out of the fraction
  logic [2:0] setup_log2w;
  logic [8:0] setup_width;
  logic signed [LEFT_W-1:0] setup_left;
  logic [7:0] setup_first_column;
  logic [7:0] setup_next_column;
  logic signed [10:0] setup_limit;
  logic signed [10:0] step_high;
  logic [5:0] step_low;

  assign step_high = 11'(row_step_q >>> 6);
  assign step_low = row_step_q[5:0];

  always_comb begin
    setup_log2w = log2w_m2_q + 3'd2;
    setup_width = 9'd1 << setup_log2w;
    setup_left = column_step_q <<< setup_log2w;
    setup_first_column = 8'(9'd16 + ((setup_width - 9'd1) << up_above_q));
    setup_next_column = 8'(9'd16 + ((setup_width - 9'd2) << up_above_q));
    if (zone1_q) begin
      setup_limit = $signed({3'b000, clamp_high_q});
    end else begin
      setup_limit = up_above_q ? 11'sd14 : 11'sd15;
    end
  end

  // block constants
  logic [ROW_GROUP_W-1:0] row_groups_m1_q;
  logic signed [10:0] row_limit_q;
  logic signed [10:0] row_limit_m1_q;

  always_ff @(posedge clk) begin
    if (setup_q) begin
      row_groups_m1_q <= ROW_GROUP_W'((5'd1 << log2h_m2_q) - 5'd1);
      row_limit_q <= setup_limit - step_high;
      row_limit_m1_q <= setup_limit - step_high - 11'sd1;
    end
  end

  // group generator
  logic active_q;
  logic [5:0] column_q;
  logic [ROW_GROUP_W-1:0] row_group_q;
  logic last_group;
  logic column_end;
  logic [7:0] next_column_q;
  logic signed [LEFT_W-1:0] column_left_q;
  logic signed [LEFT_W-1:0] left_q;
  logic [LANES-1:0][POSITION_W-1:0] position_q;
  logic [LANES-1:0] from_left_q;

  assign column_end = row_group_q == row_groups_m1_q;
  assign last_group = column_end & (column_q == '0);
  assign advance = ~out_valid | out_ready;
  assign issue = active_q & advance;

  // busy falls in the cycle that the last group leaves the generator, so that the
  // edge can be released while the tail of the block is still in the pipeline
  assign busy = setup_q | (active_q & ~(last_group & advance));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      column_q <= '0;
      row_group_q <= '0;
    end else if (setup_q) begin
      active_q <= 1'b1;
      column_q <= 6'(setup_width - 9'd1);
      row_group_q <= '0;
    end else if (issue) begin
      if (last_group) begin
        active_q <= 1'b0;
      end
      if (column_end) begin
        column_q <= column_q - 1'b1;
        row_group_q <= '0;
      end else begin
        row_group_q <= row_group_q + 1'b1;
      end
    end
  end

  // left position of lane 0, the column step as two halves with the carry
  // between them selecting the upper one
  logic signed [LEFT_W-1:0] column_left_next;
  logic [9:0] left_low_difference;
  logic [8:0] left_high_difference;
  logic [8:0] left_high_borrow;

  always_comb begin
    left_low_difference = {1'b0, column_left_q[8:0]} + {1'b0, ~column_step_q[8:0]} + 10'd1;
    left_high_difference = column_left_q[17:9] + ~column_step_q[17:9] + 9'd1;
    left_high_borrow = column_left_q[17:9] + ~column_step_q[17:9];
    column_left_next = {left_low_difference[9] ? left_high_difference : left_high_borrow, left_low_difference[8:0]};
  end

  always_ff @(posedge clk) begin
    if (setup_q) begin
      next_column_q <= setup_next_column;
      column_left_q <= setup_left;
      left_q <= setup_left;
    end else if (issue) begin
      if (column_end) begin
        next_column_q <= next_column_q - (8'd1 << up_above_q);
        column_left_q <= column_left_next;
        left_q <= column_left_next;
      end else begin
        left_q <= left_q + (LEFT_W'(LANES * 64) << up_left_q);
      end
    end
  end

  // above position of each lane, clamped at the end of the edge in zone 1
  // and parked at zero once a zone 2 lane has crossed over to the left edge
  for (genvar l = 0; l < LANES; l++) begin : g_position
    logic signed [10:0] setup_sum;
    logic [4:0] setup_crosses;
    logic [POSITION_W-1:0] setup_position;
    logic setup_from_left;
    logic [5:0] lane_low;
    logic signed [10:0] lane_high;

    assign lane_low = lane_offset_q[l][5:0];
    assign lane_high = 11'($signed(lane_offset_q[l]) >>> 6);
    logic signed [10:0] column_limit;
    logic [6:0] row_low;
    logic signed [10:0] row_high;
    logic signed [10:0] row_high_carry;
    logic row_reach;
    logic row_reach_carry;
    logic signed [10:0] column_high;
    logic column_reach;
    logic [5:0] low;
    logic signed [10:0] high;
    logic reach;
    logic [POSITION_W-1:0] position_next;
    logic from_left_next;

    // the table gives the start clamp and crossing, so no compare follows the add here
    always_comb begin
      setup_sum = $signed({3'b000, setup_first_column}) + lane_high;
      setup_crosses = crosses_q[l];
      setup_position = {setup_sum[7:0], lane_low};
      setup_from_left = 1'b0;
      if (zone3_q || setup_crosses[log2w_m2_q]) begin
        setup_position = '0;
        setup_from_left = 1'b1;
      end else if (reaches_end_q[l] && log2h_m2_q == '0) begin
        setup_position = {clamp_high_q, 6'd0};
      end
    end

    always_ff @(posedge clk) begin
      if (setup_q) begin
        column_limit <= setup_limit - lane_high;
      end
    end

    // both candidates and their limit tests run in parallel, column_end only
    // picks one; reach means at or past the clamp in zone 1 and at or past
    // the floor in zone 2
    always_comb begin
      row_low = {1'b0, position_q[l][5:0]} + {1'b0, step_low};
      row_high = $signed({3'b000, position_q[l][13:6]}) + step_high;
      row_high_carry = $signed({3'b000, position_q[l][13:6]}) + step_high + 11'sd1;
      row_reach = $signed({3'b000, position_q[l][13:6]}) >= row_limit_q;
      row_reach_carry = $signed({3'b000, position_q[l][13:6]}) >= row_limit_m1_q;
      column_high = $signed({3'b000, next_column_q}) + lane_high;
      column_reach = $signed({3'b000, next_column_q}) >= column_limit;
      if (column_end) begin
        low = lane_low;
        high = column_high;
        reach = column_reach;
      end else begin
        low = row_low[5:0];
        high = row_low[6] ? row_high_carry : row_high;
        reach = row_low[6] ? row_reach_carry : row_reach;
      end
      position_next = {high[7:0], low};
      from_left_next = 1'b0;
      if (zone1_q) begin
        if (reach) begin
          position_next = {clamp_high_q, 6'd0};
        end
      end else if (zone3_q || !reach) begin
        position_next = '0;
        from_left_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (setup_q) begin
        position_q[l] <= setup_position;
        from_left_q[l] <= setup_from_left;
      end else if (issue) begin
        position_q[l] <= position_next;
        from_left_q[l] <= from_left_next;
      end
    end
  end

  // pipeline control
  logic select_valid_q;
  logic select_last_q;
  logic tap_valid_q;
  logic tap_last_q;
  logic weight_valid_q;
  logic weight_last_q;
  logic out_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      tap_valid_q <= 1'b0;
      weight_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      select_valid_q <= issue;
      tap_valid_q <= select_valid_q;
      weight_valid_q <= tap_valid_q;
      out_valid <= weight_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      select_last_q <= issue & last_group;
      tap_last_q <= select_last_q;
      weight_last_q <= tap_last_q;
      out_last_q <= weight_last_q;
    end
  end

  assign done = out_valid & out_ready & out_last_q;

  // shared left window
  logic [LEFT_PADDED*SAMPLE_W-1:0] left_padded;
  logic [LEFT_WINDOW*SAMPLE_W-1:0] left_candidate [16];
  logic [LEFT_WINDOW*SAMPLE_W-1:0] left_window;
  logic [LEFT_WINDOW*SAMPLE_W-1:0] left_window_q;
  logic [4:0] left_shift_q;
  logic left_negative;
  logic [3:0] left_offset [LANES];

  assign left_padded = {{(LEFT_PADDED - EDGE_LEN) * SAMPLE_W{1'b0}}, left};
  assign left_negative = left_q[LEFT_W-1];

  for (genvar g = 0; g < 16; g++) begin : g_left_candidate
    assign left_candidate[g] = left_padded[SAMPLE_W * (16 + 8 * g) +: LEFT_WINDOW * SAMPLE_W];
  end

  // A negative position only feeds lanes that read at or after entry 14.
  // The window is picked through a decode of left_q[12:9], so that each of
  // those bits drives the decoder rather than the whole window.
  logic [15:0] left_select;

  assign left_select = left_negative ? 16'd0 : 16'd1 << left_q[12:9];

  always_comb begin
    left_window = left_negative ? left_padded[8 * SAMPLE_W +: LEFT_WINDOW * SAMPLE_W] : '0;
    for (int g = 0; g < 16; g++) begin
      left_window = left_window | (left_select[g] ? left_candidate[g] : '0);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_left_offset
    always_comb begin
      if (left_negative) begin
        left_offset[l] = 4'd8 + left_q[9:6] + (4'(l) << up_left_q);
      end else begin
        left_offset[l] = {1'b0, left_q[8:6]} + (4'(l) << up_left_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      left_window_q <= left_window;
      left_shift_q <= left_q[5:1];
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pred_dir_lane #(
      .LEFT_WINDOW(LEFT_WINDOW)
    ) u_lane (
      .clk(clk),
      .advance(advance),
      .above(above),
      .position(position_q[l]),
      .from_left(from_left_q[l]),
      .left_offset(left_offset[l]),
      .left_window(left_window_q),
      .left_shift(left_shift_q),
      .sample(out_sample[l])
    );
  end

endmodule
