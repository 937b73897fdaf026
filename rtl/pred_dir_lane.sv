module pred_dir_lane
  import recon_pkg::*;
#(
  parameter int LEFT_WINDOW = 15
) (
  input  logic clk,
  input  logic advance,
  input  logic [EDGE_LEN-1:0][SAMPLE_W-1:0] above,
  input  logic [13:0] position,
  input  logic from_left,
  input  logic [3:0] left_offset,
  input  logic [LEFT_WINDOW*SAMPLE_W-1:0] left_window,
  input  logic [4:0] left_shift,
  output logic [SAMPLE_W-1:0] sample
);

  // windows start at multiples of four, the last one at 140
  localparam int ABOVE_PADDED = 148;
  localparam int ABOVE_WINDOW = 5;
  localparam int ABOVE_WINDOWS = 36;

  // coarse select through a decode of position[13:8], so that each of those
  // bits drives the decoder rather than the whole window
  logic [ABOVE_PADDED*SAMPLE_W-1:0] above_padded;
  logic [ABOVE_WINDOW*SAMPLE_W-1:0] above_candidate [ABOVE_WINDOWS];
  logic [ABOVE_WINDOWS-1:0] window;
  logic [ABOVE_WINDOW*SAMPLE_W-1:0] above_selected;
  logic [ABOVE_WINDOW*SAMPLE_W-1:0] above_window_q;
  logic [1:0] above_offset_q;
  logic [4:0] above_shift_q;
  logic from_left_q;
  logic [3:0] left_offset_q;

  assign above_padded = {{(ABOVE_PADDED - EDGE_LEN) * SAMPLE_W{1'b0}}, above};

  for (genvar c = 0; c < ABOVE_WINDOWS; c++) begin : g_above_candidate
    assign above_candidate[c] = above_padded[4 * SAMPLE_W * c +: ABOVE_WINDOW * SAMPLE_W];
  end

  assign window = ABOVE_WINDOWS'(1) << position[13:8];

  always_comb begin
    above_selected = '0;
    for (int c = 0; c < ABOVE_WINDOWS; c++) begin
      above_selected = above_selected | (window[c] ? above_candidate[c] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      above_window_q <= above_selected;
      above_offset_q <= position[7:6];
      above_shift_q <= position[5:1];
      from_left_q <= from_left;
      left_offset_q <= left_offset;
    end
  end

  // fine select of the two taps and their weights
  logic [SAMPLE_W-1:0] above_tap [ABOVE_WINDOW];
  logic [SAMPLE_W-1:0] left_tap [LEFT_WINDOW];
  logic [SAMPLE_W-1:0] tap_first;
  logic [SAMPLE_W-1:0] tap_second;
  logic [4:0] tap_shift;

  for (genvar k = 0; k < ABOVE_WINDOW; k++) begin : g_above_tap
    assign above_tap[k] = above_window_q[SAMPLE_W * k +: SAMPLE_W];
  end

  for (genvar k = 0; k < LEFT_WINDOW; k++) begin : g_left_tap
    assign left_tap[k] = left_window[SAMPLE_W * k +: SAMPLE_W];
  end

  logic [SAMPLE_W-1:0] first_q;
  logic [SAMPLE_W-1:0] second_q;
  logic [5:0] first_weight_q;
  logic [4:0] second_weight_q;

  // the left taps are picked through a decode of their offset, as the window
  logic [LEFT_WINDOW-1:0] left_pick;

  assign left_pick = LEFT_WINDOW'(1) << left_offset_q;

  always_comb begin
    if (from_left_q) begin
      tap_first = '0;
      tap_second = '0;
      for (int k = 0; k < LEFT_WINDOW; k++) begin
        tap_first = tap_first | (left_pick[k] ? left_tap[k] : '0);
      end
      for (int k = 0; k < LEFT_WINDOW - 1; k++) begin
        tap_second = tap_second | (left_pick[k] ? left_tap[k + 1] : '0);
      end
      tap_shift = left_shift;
    end else begin
      tap_first = above_tap[3'(above_offset_q)];
      tap_second = above_tap[3'(above_offset_q) + 3'd1];
      tap_shift = above_shift_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_q <= tap_first;
      second_q <= tap_second;
      first_weight_q <= 6'd32 - {1'b0, tap_shift};
      second_weight_q <= tap_shift;
    end
  end

  // two-tap interpolation as twelve weighted rows, reduced by carry-save adders to two
  // rows so that the only carry chains are five bits here and eleven in the next stage
  localparam int ROW_W = SAMPLE_W + 6;

  function automatic logic [1:0][ROW_W-1:0] carry_save(input logic [ROW_W-1:0] x, input logic [ROW_W-1:0] y,
                                                     input logic [ROW_W-1:0] z);
    carry_save[0] = x ^ y ^ z;
    carry_save[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [11:0][ROW_W-1:0] rows;
  logic [9:0][1:0][ROW_W-1:0] reduced;
  logic [5:0] low_sum;
  logic [SAMPLE_W:0] high_sum_q;
  logic [SAMPLE_W:0] high_carry_q;
  logic low_carry_q;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      rows[k] = first_weight_q[k] ? ROW_W'(first_q) << k : '0;
    end
    for (int k = 0; k < 5; k++) begin
      rows[6 + k] = second_weight_q[k] ? ROW_W'(second_q) << k : '0;
    end
    rows[11] = ROW_W'(16);

    reduced[0] = carry_save(rows[0], rows[1], rows[2]);
    reduced[1] = carry_save(rows[3], rows[4], rows[5]);
    reduced[2] = carry_save(rows[6], rows[7], rows[8]);
    reduced[3] = carry_save(rows[9], rows[10], rows[11]);
    reduced[4] = carry_save(reduced[0][0], reduced[0][1], reduced[1][0]);
    reduced[5] = carry_save(reduced[1][1], reduced[2][0], reduced[2][1]);
    reduced[6] = carry_save(reduced[4][0], reduced[4][1], reduced[5][0]);
    reduced[7] = carry_save(reduced[5][1], reduced[3][0], reduced[3][1]);
    reduced[8] = carry_save(reduced[6][0], reduced[6][1], reduced[7][0]);
    reduced[9] = carry_save(reduced[8][0], reduced[8][1], reduced[7][1]);

    low_sum = {1'b0, reduced[9][0][4:0]} + {1'b0, reduced[9][1][4:0]};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      high_sum_q <= reduced[9][0][ROW_W-1:5];
      high_carry_q <= reduced[9][1][ROW_W-1:5];
      low_carry_q <= low_sum[5];
    end
  end

  // the five bits dropped by the rounding shift only pass on their carry
  logic [SAMPLE_W:0] result;

  assign result = high_sum_q + high_carry_q + (SAMPLE_W + 1)'(low_carry_q);

  always_ff @(posedge clk) begin
    if (advance) begin
      sample <= result[SAMPLE_W-1:0];
    end
  end

endmodule
