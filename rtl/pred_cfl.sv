module pred_cfl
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
  input  logic cfl_valid,
  output logic cfl_ready,
  input  cfl_wr_t cfl_wr,
  output logic out_valid,
  input  logic out_ready,
  output logic [3:0][SAMPLE_W-1:0] out_sample,
  output logic done,
  output logic busy
);

  // store word {x, y[4]} holds rows 16 * y[4] to 16 * y[4] + 15 of
  // subsampled luma column x, row r in slot r mod 16

  localparam int QUEUE_DEPTH = 8;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd1;
  localparam logic [2:0] STATE_SUM = 3'd2;
  localparam logic [2:0] STATE_GAP = 3'd3;
  localparam logic [2:0] STATE_PREDICT = 3'd4;
  localparam logic [2:0] STATE_TAIL = 3'd5;

  // block constants

  logic [3:0] column_last;
  logic [3:0] group_last;
  logic [4:0] groups;
  logic [3:0] cols_m1;
  logic [4:0] origin_x;
  logic origin_band;
  logic [3:0] origin_quarter;
  logic [3:0] edge_row;
  logic [15:0] replicate;
  logic [3:1] group_used;
  logic [15:0] lane_used;
  logic [15:0] half;
  logic signed [5:0] alpha;
  logic [3:0] log2_area;
  logic bd10;

  always_ff @(posedge clk) begin
    if (start) begin
      column_last <= 4'((5'd4 << desc.log2w_m2) - 5'd1);
      group_last <= 4'((5'd1 << desc.log2h_m2) - 5'd1);
      groups <= 5'd1 << desc.log2h_m2;
      cols_m1 <= desc.cfl_cols_m1[3:0];
      origin_x <= desc.x[4:0];
      origin_band <= desc.y[4];
      origin_quarter <= 4'd1 << desc.y[3:2];
      edge_row <= desc.y[3:0] + desc.cfl_rows_m1[3:0];
      for (int i = 0; i < 16; i++) begin
        replicate[i] <= (4'(i) > desc.cfl_rows_m1[3:0]);
      end
      for (int g = 1; g < 4; g++) begin
        group_used[g] <= g < (1 << desc.log2h_m2);
      end
      half <= 16'd1 << (4'(desc.log2w_m2) + 4'(desc.log2h_m2) + 4'd3);
      alpha <= desc.cfl_alpha;
      log2_area <= 4'(desc.log2w_m2) + 4'(desc.log2h_m2) + 4'd4;
      bd10 <= cfg.bd10;
    end
  end

  // a group of four lanes is used as a whole, and the first always
  for (genvar i = 0; i < 16; i++) begin : g_lane_used
    if (i < 4) begin : g_first
      assign lane_used[i] = 1'b1;
    end else begin : g_later
      assign lane_used[i] = group_used[i / 4];
    end
  end

  // dc part

  logic [SAMPLE_W-1:0] dc_average;

  pred_nd_dc u_dc (
    .clk(clk),
    .rst_n(rst_n),
    .bd10(cfg.bd10),
    .start(start),
    .desc(desc),
    .above(above),
    .left(left),
    .early(),
    .average(dc_average)
  );

  // store writes

  logic drain;
  logic frozen;
  logic drained;
  logic write_pending;
  logic write_request;
  logic write_request_write;
  logic [5:0] write_address;
  logic [15:0][12:0] write_data;
  logic [15:0] write_mask;

  pred_cfl_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .cfl_valid(cfl_valid),
    .cfl_ready(cfl_ready),
    .cfl_wr(cfl_wr),
    .drain(drain),
    .freeze(frozen),
    .drained(drained),
    .pending(write_pending),
    .request(write_request),
    .request_write(write_request_write),
    .request_address(write_address),
    .request_data(write_data),
    .request_mask(write_mask)
  );

  // block sequencing

  logic [2:0] state;
  logic [3:0] column;
  logic [1:0] gap;
  logic [3:0] spacing;
  logic [4:0] reserved;
  logic read;
  logic read_predict;
  logic read_final;
  logic predict_ready;
  logic finish;
  logic out_transfer;

  assign drain = (state == STATE_DRAIN);
  assign predict_ready = (spacing == 4'd0) & (reserved + groups <= 5'(QUEUE_DEPTH));
  assign read = (state == STATE_SUM) | ((state == STATE_PREDICT) & predict_ready);
  assign read_predict = (state == STATE_PREDICT);
  assign read_final = (state == STATE_PREDICT) & (column == 4'd0);

  // frozen follows the states from SUM to TAIL, kept in a flop of its own
  // because it gates the write queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else if ((state == STATE_DRAIN) & drained) begin
      frozen <= 1'b1;
    end else if ((state == STATE_TAIL) & finish) begin
      frozen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            state <= STATE_SUM;
          end
        end
        STATE_SUM: begin
          if (column == column_last) begin
            state <= STATE_GAP;
          end
        end
        STATE_GAP: begin
          if (gap == 2'd3) begin
            state <= STATE_PREDICT;
          end
        end
        STATE_PREDICT: begin
          if (read & read_final) begin
            state <= STATE_TAIL;
          end
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DRAIN) begin
      column <= 4'd0;
      gap <= 2'd0;
      spacing <= 4'd0;
    end else if (state == STATE_SUM) begin
      column <= column + 4'd1;
    end else if (state == STATE_GAP) begin
      gap <= gap + 2'd1;
      column <= column_last;
    end else if (state == STATE_PREDICT) begin
      if (read) begin
        column <= column - 4'd1;
        spacing <= group_last;
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + ((read & read_predict) ? groups : 5'd0) - 5'(out_transfer);
    end
  end

  // store port, with the write data merged into the read data on its way in

  logic [3:0] clamped_column;
  logic [4:0] read_x;
  logic request_q;
  logic request_write_q;
  logic [5:0] request_address_q;
  logic [15:0][12:0] merge_data_q;
  logic [15:0] merge_mask_q;
  logic [255:0] store_wdata;
  logic [255:0] store_rdata;

  assign clamped_column = (column > cols_m1) ? cols_m1 : column;
  assign read_x = origin_x + 5'(clamped_column);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_write_q <= 1'b0;
    end else if (frozen) begin
      request_q <= read;
      request_write_q <= 1'b0;
    end else begin
      request_q <= write_request;
      request_write_q <= write_request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (frozen) begin
      request_address_q <= {read_x, origin_band};
    end else begin
      request_address_q <= write_address;
      merge_data_q <= write_data;
      merge_mask_q <= write_mask;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (merge_mask_q[i]) begin
        store_wdata[16 * i +: 16] = {3'd0, merge_data_q[i]};
      end else begin
        store_wdata[16 * i +: 16] = store_rdata[16 * i +: 16];
      end
    end
  end

  sram_64x256 u_cfl_store (
    .clk(clk),
    .req(request_q),
    .write(request_write_q),
    .addr(request_address_q),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

  // read tokens from decision to data

  logic [3:0] token_valid;
  logic [3:0] token_predict;
  logic [3:0] token_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[2:0], read};
    end
  end

  always_ff @(posedge clk) begin
    token_predict <= {token_predict[2:0], read_predict};
    token_final <= {token_final[2:0], read_final};
  end

  // block rows, last coded row replicated

  logic [15:0][12:0] word;
  logic [15:0][12:0] shifted;
  logic [12:0] edge_value;
  logic [15:0][12:0] values;
  logic values_valid;
  logic values_predict;
  logic values_final;

  always_ff @(posedge clk) begin
    if (token_valid[3]) begin
      for (int i = 0; i < 16; i++) begin
        word[i] <= store_rdata[16 * i +: 13];
      end
    end
  end

  // blocks are aligned to their height, so the rows start at a multiple of four
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      shifted[i] = '0;
      for (int q = 0; q < 4; q++) begin
        shifted[i] = shifted[i] | (origin_quarter[q] ? word[(4 * q + i) % 16] : '0);
      end
    end
    edge_value = word[edge_row];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!lane_used[i]) begin
        values[i] <= '0;
      end else if (replicate[i]) begin
        values[i] <= edge_value;
      end else begin
        values[i] <= shifted[i];
      end
    end
  end

  logic word_valid;
  logic word_predict;
  logic word_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      values_valid <= 1'b0;
    end else begin
      word_valid <= token_valid[3];
      values_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_predict <= token_predict[3];
    word_final <= token_final[3];
    values_predict <= word_predict;
    values_final <= word_final;
  end

  // average of the area, in carry-save form up to the rounding, whose carry
  // chain is split over the last two stages

  function automatic logic [1:0][20:0] carry_save(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][20:0] four_to_two(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c,
                                                   input logic [20:0] d);
    logic [1:0][20:0] first;

    first = carry_save(a, b, c);
    return carry_save(first[0], first[1], d);
  endfunction

  logic [3:0][13:0] part_sum;
  logic [3:0][13:1] part_carry;
  logic [3:0][1:0][14:0] part;
  logic part_valid;
  logic part_first;
  logic [15:0] column_sum_low;
  logic [15:2] column_carry_low;
  logic [1:0][16:0] column_sum;
  logic column_valid;
  logic column_first;
  logic [1:0][20:0] total;
  logic [11:0] rounded_low;
  logic [1:0][9:0] rounded_high;
  logic [12:0] average;
  logic first_pending;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [1:0][20:0] pair;

      pair = four_to_two(21'(values[4 * q]), 21'(values[4 * q + 1]), 21'(values[4 * q + 2]), 21'(values[4 * q + 3]));
      part_sum[q] <= pair[0][13:0];
      part_carry[q] <= pair[1][13:1];
    end
  end

  // Four thirteen-bit values leave bit 14 of both vectors and bit 0 of the carry clear, and the
  // column sums leave bit 16 of both and bits 1 and 0 of the carry clear. Those bits are not kept.
  for (genvar q = 0; q < 4; q++) begin : g_part
    assign part[q] = {{1'b0, part_carry[q], 1'b0}, {1'b0, part_sum[q]}};
  end

  assign column_sum = {{1'b0, column_carry_low, 2'b00}, {1'b0, column_sum_low}};

  always_ff @(posedge clk) begin
    logic [1:0][20:0] low;
    logic [1:0][20:0] high;
    logic [1:0][20:0] pair;

    low = four_to_two(21'(part[0][0]), 21'(part[0][1]), 21'(part[1][0]), 21'(part[1][1]));
    high = four_to_two(21'(part[2][0]), 21'(part[2][1]), 21'(part[3][0]), 21'(part[3][1]));
    pair = four_to_two(low[0], low[1], high[0], high[1]);
    column_sum_low <= pair[0][15:0];
    column_carry_low <= pair[1][15:2];
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      if (column_first) begin
        total[0] <= 21'(column_sum[0]);
        total[1] <= 21'(column_sum[1]);
      end else begin
        total <= four_to_two(total[0], total[1], 21'(column_sum[0]), 21'(column_sum[1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0][20:0] pair;

    pair = carry_save(total[0], total[1], 21'(half));
    rounded_low <= {1'b0, pair[0][10:0]} + {1'b0, pair[1][10:0]};
    rounded_high[0] <= pair[0][20:11];
    rounded_high[1] <= pair[1][20:11];
  end

  always_ff @(posedge clk) begin
    logic [20:0] rounded;

    rounded = {rounded_high[0] + rounded_high[1] + 10'(rounded_low[11]), rounded_low[10:0]};
    average <= 13'(rounded >> log2_area);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      column_valid <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      part_valid <= values_valid & ~values_predict;
      column_valid <= part_valid;
      if (start) begin
        first_pending <= 1'b1;
      end else if (values_valid & ~values_predict) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    part_first <= first_pending;
    column_first <= part_first;
  end

  // groups of a column, top to bottom

  logic column_arrives;
  logic emit;
  logic emit_more;
  logic [3:0] emit_group;
  logic [3:0] emit_next;
  logic emit_final;
  logic emit_final_next;
  logic [3:0][12:0] group_values;

  assign column_arrives = values_valid & values_predict;
  assign emit = column_arrives | emit_more;
  assign emit_group = column_arrives ? 4'd0 : emit_next;
  assign emit_final = column_arrives ? values_final : emit_final_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_more <= 1'b0;
    end else begin
      emit_more <= emit & (emit_group != group_last);
    end
  end

  always_ff @(posedge clk) begin
    emit_next <= emit_group + 4'd1;
    emit_final_next <= emit_final;
  end

  logic [3:0][12:0] group_values_q;
  logic group_valid;
  logic group_final;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_values[k] = values[{emit_group[1:0], 2'(k)}];
    end
  end

  always_ff @(posedge clk) begin
    group_values_q <= group_values;
    group_final <= emit_final & (emit_group == group_last);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= emit;
    end
  end

  // dc + Round2Signed(alpha * (L - average), 6), clipped. The difference is
  // taken in the order of the sign of alpha, so only its magnitude multiplies.

  logic [14:0] average_3;
  logic negative;
  logic [4:0] alpha_magnitude;
  logic [2:0] low_pick;
  logic [2:0] middle_pick;
  logic high_pick;

  assign negative = alpha[5];

  // digits of |alpha| as one-hot picks, fixed for the block
  always_ff @(posedge clk) begin
    alpha_magnitude <= negative ? 5'(-alpha) : 5'(alpha);
    for (int d = 1; d < 4; d++) begin
      low_pick[d - 1] <= (alpha_magnitude[1:0] == 2'(d));
      middle_pick[d - 1] <= (alpha_magnitude[3:2] == 2'(d));
    end
    high_pick <= alpha_magnitude[4];
  end

  always_ff @(posedge clk) begin
    average_3 <= 15'(average) + (15'(average) << 1);
  end

  logic [3:0][13:0] difference;
  logic [3:0][15:0] difference_3;
  logic difference_valid;
  logic difference_last;
  logic [3:0][1:0][12:0] scaled_high;
  logic [3:0] scaled_carry;
  logic scaled_valid;
  logic scaled_last;
  logic [3:0][SAMPLE_W-1:0] predicted;
  logic predicted_valid;
  logic predicted_last;

  // With the sign of alpha negative, a - b is taken as the complement of
  // b - a - 1, so that both signs share one carry chain.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [20:0] sample;
      logic [20:0] single;
      logic [1:0][20:0] triple;
      logic [20:0] tripled;

      sample = 21'(group_values_q[k]);
      single = sample + ~21'(average) + {20'd0, ~negative};
      triple = carry_save(sample, sample << 1, ~21'(average_3));
      tripled = triple[0] + {triple[1][20:1], ~negative};
      difference[k] <= 14'(negative ? ~single : single);
      difference_3[k] <= 16'(negative ? ~tripled : tripled);
    end
    difference_last <= group_final;
  end

  // The picked multiples, the dc part and the rounding offset are reduced to
  // two vectors, and the six bits that the shift drops only pass on their
  // carry. The product has the sign of the difference, and a zero product
  // rounds alike with either offset.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [20:0] single;
      logic [20:0] triple;
      logic [20:0] low;
      logic [20:0] middle;
      logic [20:0] high;
      logic [20:0] offset;
      logic [1:0][20:0] pair;
      logic [6:0] fraction;

      single = 21'($signed(difference[k]));
      triple = 21'($signed(difference_3[k]));
      low = (low_pick[0] ? single : 21'd0)
          | (low_pick[1] ? (single << 1) : 21'd0)
          | (low_pick[2] ? triple : 21'd0);
      middle = (middle_pick[0] ? (single << 2) : 21'd0)
             | (middle_pick[1] ? (single << 3) : 21'd0)
             | (middle_pick[2] ? (triple << 2) : 21'd0);
      high = high_pick ? (single << 4) : 21'd0;
      offset = {5'd0, dc_average, difference[k][13] ? 6'd31 : 6'd32};
      pair = four_to_two(low, middle, high, offset);
      fraction = {1'b0, pair[0][5:0]} + {1'b0, pair[1][5:0]};
      scaled_high[k][0] <= pair[0][18:6];
      scaled_high[k][1] <= pair[1][18:6];
      scaled_carry[k] <= fraction[6];
    end
    scaled_last <= difference_last;
  end

  // the upper five bits are added for both carries out of the lower eight,
  // so the clip tests do not wait for the whole carry chain
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [8:0] low;
      logic [4:0] high;
      logic [4:0] high_carry;
      logic [4:0] top;
      logic underflow;
      logic overflow;

      low = {1'b0, scaled_high[k][0][7:0]} + {1'b0, scaled_high[k][1][7:0]} + 9'(scaled_carry[k]);
      high = scaled_high[k][0][12:8] + scaled_high[k][1][12:8];
      high_carry = scaled_high[k][0][12:8] + scaled_high[k][1][12:8] + 5'd1;
      top = low[8] ? high_carry : high;
      if (low[8]) begin
        underflow = high_carry[4];
        overflow = bd10 ? (high_carry[3:2] != 2'd0) : (high_carry[3:0] != 4'd0);
      end else begin
        underflow = high[4];
        overflow = bd10 ? (high[3:2] != 2'd0) : (high[3:0] != 4'd0);
      end
      if (underflow) begin
        predicted[k] <= '0;
      end else if (overflow) begin
        predicted[k] <= bd10 ? 10'd1023 : 10'd255;
      end else begin
        predicted[k] <= {top[1:0], low[7:0]};
      end
    end
    predicted_last <= scaled_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      scaled_valid <= 1'b0;
      predicted_valid <= 1'b0;
    end else begin
      difference_valid <= group_valid;
      scaled_valid <= difference_valid;
      predicted_valid <= scaled_valid;
    end
  end

  // output queue, reserved at each read; its head is a one-hot pointer, so
  // that the read needs no decode
  logic [SAMPLE_W*4:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic out_last;

  assign out_transfer = out_valid & out_ready;

  always_comb begin
    {out_last, out_sample} = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      {out_last, out_sample} = {out_last, out_sample} | (queue_head[i] ? queue[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (predicted_valid) begin
      queue[queue_tail] <= {predicted_last, predicted};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      if (out_transfer) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      queue_tail <= queue_tail + 3'(predicted_valid);
      queue_count <= queue_count + 4'(predicted_valid) - 4'(out_transfer);
      out_valid <= (queue_count + 4'(predicted_valid) - 4'(out_transfer)) != 4'd0;
    end
  end

  // completion

  assign finish = out_transfer & out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  assign busy = (state != STATE_IDLE) | write_pending;

endmodule
