module reconstruction
  import recon_pkg::*;
#(
  parameter int OUT_DEPTH = 4,
  parameter int WB_DEPTH = 4,
  parameter int CFL_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  cfg_t cfg,

  input  logic pred_valid,
  output logic pred_ready,
  input  group_t pred_group,

  input  logic res_valid,
  output logic res_ready,
  input  logic [3:0][RES_W-1:0] res,

  output logic out_valid_q,
  input  logic out_ready,
  output logic [39:0] out_sample,
  output logic [15:0] out_tag,

  output logic wb_valid,
  input  logic wb_ready,
  output group_t wb_group,

  output logic cfl_valid,
  input  logic cfl_ready,
  output cfl_wr_t cfl_wr,

  output logic idle,
  output logic clk_en
);

  localparam int GROUP_W = $bits(group_t);
  localparam int CFL_W = $bits(cfl_wr_t);

  // input buffers
  // the pairing slot of a group travels decoded, so that no single register
  // bit selects among all sixteen pair sums
  logic pred_head_valid;
  logic res_head_valid;
  group_t pred_head;
  logic [15:0] pred_slot;
  logic [15:0] head_slot;
  logic [3:0][RES_W-1:0] res_head;
  logic add_fire;

  assign pred_slot = 16'(1) << pred_group.y[5:2];

  sync_fifo #(
    .WIDTH(GROUP_W + 16),
    .DEPTH(2),
    .OUTPUT_REGISTER(1'b1)
  ) u_pred_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pred_valid),
    .in_ready(pred_ready),
    .in_data({pred_slot, pred_group}),
    .out_valid(pred_head_valid),
    .out_ready(add_fire),
    .out_data({head_slot, pred_head}),
    .count()
  );

  sync_fifo #(
    .WIDTH(4 * RES_W),
    .DEPTH(2),
    .OUTPUT_REGISTER(1'b1)
  ) u_res_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(res_valid),
    .in_ready(res_ready),
    .in_data(res),
    .out_valid(res_head_valid),
    .out_ready(add_fire),
    .out_data(res_head),
    .count()
  );

  // add and clip
  // the residual is split at bit 10, so that only a 10-bit add lies ahead of the
  // clip, and its upper part only needs to be told apart as zero, minus one or beyond
  logic [3:0][10:0] low_sum;
  logic [3:0] high_zero;
  logic [3:0] high_minus_one;
  logic [3:0] below_zero;
  logic [3:0] above_range;
  logic [3:0] above_byte;
  group_t clipped;
  logic [15:0] clipped_tag;

  always_comb begin
    clipped = pred_head;
    for (int i = 0; i < 4; i++) begin
      low_sum[i] = 11'(pred_head.sample[i]) + 11'(res_head[i][9:0]);
      high_zero[i] = res_head[i][15:10] == 6'd0;
      high_minus_one[i] = res_head[i][15:10] == 6'h3f;
      below_zero[i] = res_head[i][15] & ~(high_minus_one[i] & low_sum[i][10]);
      above_range[i] = ~res_head[i][15] & ~(high_zero[i] & ~low_sum[i][10]);
      above_byte[i] = low_sum[i][9] | low_sum[i][8];
      if (below_zero[i]) begin
        clipped.sample[i] = '0;
      end else if (above_range[i] | (~cfg.bd10 & above_byte[i])) begin
        clipped.sample[i] = cfg.bd10 ? 10'd1023 : 10'd255;
      end else begin
        clipped.sample[i] = low_sum[i][9:0];
      end
    end
  end

  assign clipped_tag = {pred_head.last_sb, pred_head.last_tx, pred_head.y[5:0], pred_head.x[5:0], pred_head.plane};

  // output queue
  // out_ready arrives late, so the read side keeps state of its own: each ring entry
  // is full while its write and read toggles differ, the output register loads only
  // from the ring, and out_room ignores an entry freed in the same cycle
  logic [55:0] out_ring [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_written;
  logic [OUT_DEPTH-1:0] out_consumed;
  logic [OUT_DEPTH-1:0] out_full;
  logic [OUT_DEPTH-1:0] out_write_select;
  logic [OUT_DEPTH-1:0] out_write_select_next;
  logic [OUT_DEPTH-1:0] out_read_select;
  logic [55:0] out_ring_data;
  logic out_ring_valid;
  logic out_take;
  logic out_room;

  assign out_full = out_written ^ out_consumed;
  assign out_ring_valid = (out_full & out_read_select) != '0;
  assign out_take = (~out_valid_q | out_ready) & out_ring_valid;
  assign out_write_select_next = add_fire ? {out_write_select[OUT_DEPTH-2:0], out_write_select[OUT_DEPTH-1]} : out_write_select;

  always_comb begin
    out_ring_data = '0;
    for (int k = 0; k < OUT_DEPTH; k++) begin
      out_ring_data = out_ring_data | (out_ring[k] & {56{out_read_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OUT_DEPTH; k++) begin
      if (add_fire & out_write_select[k]) begin
        out_ring[k] <= {clipped_tag, clipped.sample};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_written <= '0;
      out_write_select <= OUT_DEPTH'(1);
      out_room <= 1'b1;
    end else begin
      out_written <= out_written ^ ({OUT_DEPTH{add_fire}} & out_write_select);
      out_write_select <= out_write_select_next;
      out_room <= (out_full & out_write_select_next) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_consumed <= '0;
      out_read_select <= OUT_DEPTH'(1);
      out_valid_q <= 1'b0;
    end else begin
      if (out_take) begin
        out_consumed <= out_consumed ^ out_read_select;
        out_read_select <= {out_read_select[OUT_DEPTH-2:0], out_read_select[OUT_DEPTH-1]};
      end
      out_valid_q <= out_ring_valid | (out_valid_q & ~out_ready);
    end
  end

  // the output register is cleared in reset because it drives tile outputs
  always_ff @(posedge clk) begin
    if (out_take | ~rst_n) begin
      {out_tag, out_sample} <= out_ring_data & {56{rst_n}};
    end
  end

  // write-back stage register
  // the stage takes its group with the pairing and the partner sum already looked
  // up, so that only a three-input add lies between it and the cfl queue
  logic stage_valid;
  group_t stage_group;
  logic stage_fire;
  logic stage_luma;
  logic stage_paired;
  logic [15:0] stage_slot;
  logic [1:0][10:0] stage_partner;
  logic stage_opens_pair;

  assign add_fire = pred_head_valid & res_head_valid & out_room & (~stage_valid | stage_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (add_fire) begin
      stage_valid <= 1'b1;
    end else if (stage_fire) begin
      stage_valid <= 1'b0;
    end
  end

  // cfl column pairing
  // the first column of each pair is held per 4-row group, whichever side it
  // comes from, which pairs both column orders alike
  logic [15:0] pair_held;
  logic [1:0][10:0] pair_sum [16];
  logic [1:0][10:0] column_sum;
  logic next_luma;
  logic next_held;
  logic same_slot;
  logic [1:0][10:0] next_partner;
  cfl_wr_t stage_cfl;
  logic cfl_room;
  logic wb_room;

  assign column_sum[0] = 11'(stage_group.sample[0]) + 11'(stage_group.sample[1]);
  assign column_sum[1] = 11'(stage_group.sample[2]) + 11'(stage_group.sample[3]);
  assign stage_opens_pair = stage_luma & ~stage_paired;
  assign stage_fire = stage_valid & wb_room & (~stage_paired | cfl_room);
  assign same_slot = (stage_slot & head_slot) != '0;

  // a stage group leaving in the same cycle updates the pair state first
  always_comb begin
    next_luma = (pred_head.plane == 2'd0) & ~cfg.mono;
    next_held = (pair_held & head_slot) != '0;
    next_partner = '0;
    for (int k = 0; k < 16; k++) begin
      next_partner = next_partner | (pair_sum[k] & {22{head_slot[k]}});
    end
    if (stage_fire) begin
      if (stage_group.last_tx) begin
        next_held = 1'b0;
      end else if (stage_luma & same_slot) begin
        next_held = ~next_held;
      end
      if (stage_opens_pair & same_slot) begin
        next_partner = column_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_fire) begin
      stage_group <= clipped;
      stage_luma <= next_luma;
      stage_paired <= next_luma & next_held;
      stage_slot <= head_slot;
      stage_partner <= next_partner;
    end
  end

  always_comb begin
    stage_cfl.x = stage_group.x[5:1];
    stage_cfl.y = stage_group.y[5:1];
    for (int i = 0; i < 2; i++) begin
      stage_cfl.value[i] = {3'd0, 12'(stage_partner[i]) + 12'(stage_group.sample[2 * i]) + 12'(stage_group.sample[2 * i + 1]), 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_held <= '0;
    end else if (stage_fire) begin
      if (stage_group.last_tx) begin
        pair_held <= '0;
      end else if (stage_luma) begin
        pair_held <= pair_held ^ stage_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (stage_fire & stage_opens_pair & stage_slot[k]) begin
        pair_sum[k] <= column_sum;
      end
    end
  end

  sync_fifo #(
    .WIDTH(CFL_W),
    .DEPTH(CFL_DEPTH),
    .OUTPUT_REGISTER(1'b1)
  ) u_cfl_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(stage_fire & stage_paired),
    .in_ready(cfl_room),
    .in_data(stage_cfl),
    .out_valid(cfl_valid),
    .out_ready(cfl_ready),
    .out_data(cfl_wr),
    .count()
  );

  // write-back
  // a group that completes a pair leaves on wb only after its cfl write has left,
  // because the edge builder may release a CfL block once the write-back is done
  logic wb_head_valid;
  logic wb_head_paired;
  logic wb_take;
  logic cfl_take;
  logic [$clog2(WB_DEPTH+1)-1:0] cfl_credit;

  sync_fifo #(
    .WIDTH(GROUP_W + 1),
    .DEPTH(WB_DEPTH),
    .OUTPUT_REGISTER(1'b1)
  ) u_wb_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(stage_fire),
    .in_ready(wb_room),
    .in_data({stage_paired, stage_group}),
    .out_valid(wb_head_valid),
    .out_ready(wb_take),
    .out_data({wb_head_paired, wb_group}),
    .count()
  );

  assign wb_valid = wb_head_valid & (~wb_head_paired | (cfl_credit != '0));
  assign wb_take = wb_valid & wb_ready;
  assign cfl_take = cfl_valid & cfl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfl_credit <= '0;
    end else if (cfl_take & ~(wb_take & wb_head_paired)) begin
      cfl_credit <= cfl_credit + 1'b1;
    end else if (~cfl_take & wb_take & wb_head_paired) begin
      cfl_credit <= cfl_credit - 1'b1;
    end
  end

  assign idle = ~pred_head_valid & ~res_head_valid & (out_full == '0) & ~out_valid_q & ~stage_valid & ~wb_head_valid & ~cfl_valid;

  assign clk_en = pred_valid | res_valid | ~idle;

endmodule
