module pred_filter_intra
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

  // a 32-row block writes each group into the slot that the previous patch
  // column read at the same position, so the slot address rotates by two bits
  // per column. Shorter blocks give each patch column a bank of its own.
  function automatic logic [4:0] slot_of(input logic [1:0] log2_groups, input logic [2:0] column,
                                         input logic [1:0] k, input logic [2:0] group,
                                         input logic [2:0] rotation);
    logic [4:0] address;

    case (log2_groups)
      2'd0: address = {column, k};
      2'd1: address = {column[1:0], k, group[0]};
      2'd2: address = {column[0], k, group[1:0]};
      default: begin
        address = {k, group};
        case (rotation)
          3'd1: address = {address[3:0], address[4]};
          3'd2: address = {address[2:0], address[4:3]};
          3'd3: address = {address[1:0], address[4:2]};
          3'd4: address = {address[0], address[4:1]};
          default: address = address;
        endcase
      end
    endcase
    return address;
  endfunction

  function automatic logic [2:0] rotation_next(input logic [2:0] rotation);
    case (rotation)
      3'd0: return 3'd2;
      3'd1: return 3'd3;
      3'd2: return 3'd4;
      3'd3: return 3'd0;
      default: return 3'd1;
    endcase
  endfunction

  // block constants

  logic [2:0] column_last;
  logic [3:0] row_last;
  logic [1:0] log2_groups;
  logic [2:0] group_last;
  logic bd10;

  always_ff @(posedge clk) begin
    if (start) begin
      column_last <= 3'((5'd1 << desc.log2w_m2) - 5'd1);
      row_last <= 4'((5'd2 << desc.log2h_m2) - 5'd1);
      log2_groups <= 2'(desc.log2h_m2);
      group_last <= 3'((4'd1 << desc.log2h_m2) - 4'd1);
      bd10 <= cfg.bd10;
    end
  end

  // patch sequencing

  logic writing;
  logic issue;
  logic issued_last_cycle;
  logic [3:0] row;
  logic [2:0] column;
  logic [2:0] write_rotation;
  logic issue_last;
  logic slots_free;
  logic [3:0][4:0] target_slot;
  logic [31:0] full;

  assign issue_last = (row == row_last) & (column == column_last);

  // target slots of the next patch are registered at each issue, so that the
  // check below starts from flops
  logic [3:0] following_row;
  logic [2:0] following_column;
  logic [2:0] following_rotation;

  always_comb begin
    following_row = (row == row_last) ? 4'd0 : row + 4'd1;
    following_column = (row == row_last) ? column + 3'd1 : column;
    following_rotation = (row == row_last) ? rotation_next(write_rotation) : write_rotation;
    slots_free = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (full[target_slot[k]]) begin
        slots_free = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (start) begin
        target_slot[k] <= slot_of(2'(desc.log2h_m2), 3'd0, 2'(k), 3'd0, 3'd0);
      end else if (issue) begin
        target_slot[k] <= slot_of(log2_groups, following_column, 2'(k), following_row[3:1], following_rotation);
      end
    end
  end

  // A slot is claimed by the top half of its group, so only even rows wait.
  // The check is registered in the cycle between two patches, when the counters
  // already point at the next one. The first patch waits a cycle more for the
  // side vectors of the patch unit.
  logic slots_ready;
  logic starting;

  assign issue = writing & ~issued_last_cycle & ~starting & slots_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      issued_last_cycle <= 1'b0;
      starting <= 1'b0;
      slots_ready <= 1'b0;
    end else begin
      slots_ready <= row[0] | slots_free;
      issued_last_cycle <= issue;
      starting <= start;
      if (start) begin
        writing <= 1'b1;
      end else if (issue & issue_last) begin
        writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row <= 4'd0;
      column <= 3'd0;
      write_rotation <= 3'd0;
    end else if (issue) begin
      row <= following_row;
      column <= following_column;
      write_rotation <= following_rotation;
    end
  end

  // neighbors, all registered, so that the first cycle of a patch starts
  // from flops. The above row of the next patch column is held ahead, and the
  // row above comes from the results of the patch before or from that row.
  // The left pair of the next patch is fetched at each issue, from the patch
  // being written in that cycle if it holds the row, so that it and the corner
  // are steady for the whole cycle before the next issue.

  logic [SAMPLE_W-1:0] edge_column [32];
  logic [4:0][SAMPLE_W-1:0] top_next;
  logic [4:0][SAMPLE_W-1:0] near;
  logic [SAMPLE_W-1:0] left_upper;
  logic [SAMPLE_W-1:0] left_lower;
  logic [7:0][SAMPLE_W-1:0] patch;
  logic [7:0][SAMPLE_W-1:0] patch_next;
  logic patch_valid;
  logic [3:0] column_next;
  logic [3:0] row_b;
  logic left_bypass;

  assign column_next = 4'(column) + 4'd1;
  assign left_bypass = patch_valid & (row_b == following_row);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      top_next[i] <= above[EDGE_ORIGIN - 1 + 4 * int'(column_next) + i];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      left_upper <= left[EDGE_ORIGIN];
      left_lower <= left[EDGE_ORIGIN + 1];
    end else if (issue) begin
      left_upper <= left_bypass ? patch[3] : edge_column[{following_row, 1'b0}];
      left_lower <= left_bypass ? patch[7] : edge_column[{following_row, 1'b1}];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 5; i++) begin
        near[i] <= above[EDGE_ORIGIN - 1 + i];
      end
    end else begin
      if (issue) begin
        near[0] <= (row == row_last) ? top_next[0] : left_lower;
      end
      if (issued_last_cycle) begin
        for (int i = 1; i < 5; i++) begin
          near[i] <= (row == 4'd0) ? top_next[i] : patch_next[3 + i];
        end
      end
    end
  end

  pred_fi_patch u_patch (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .fi_mode(desc.fi_mode),
    .bd10(bd10),
    .issue(issue),
    .side({left_lower, left_upper, near[0]}),
    .near(near[4:1]),
    .result_valid(patch_valid),
    .result_next(patch_next),
    .result(patch)
  );

  // slot addresses and row follow the patch through its two cycles

  logic [3:0][4:0] slot_a;
  logic [3:0][4:0] slot_b;
  logic [3:0] row_a;

  always_ff @(posedge clk) begin
    slot_a <= target_slot;
    slot_b <= slot_a;
    row_a <= row;
    row_b <= row_a;
  end

  // reorder buffer and right column store

  logic [3:0][SAMPLE_W-1:0] buffer [32];
  logic read_fire;
  logic [4:0] read_slot;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 32; i++) begin
        edge_column[i] <= left[EDGE_ORIGIN + i];
      end
    end else if (patch_valid) begin
      edge_column[{row_b, 1'b0}] <= patch[3];
      edge_column[{row_b, 1'b1}] <= patch[7];
    end
  end

  always_ff @(posedge clk) begin
    if (patch_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (row_b[0]) begin
          buffer[slot_b[k]][2] <= patch[k];
          buffer[slot_b[k]][3] <= patch[4 + k];
        end else begin
          buffer[slot_b[k]][0] <= patch[k];
          buffer[slot_b[k]][1] <= patch[4 + k];
        end
      end
    end
  end

  logic [31:0] full_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic written;

      written = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (patch_valid && row_b[0] && slot_b[k] == 5'(i)) begin
          written = 1'b1;
        end
      end
      if (written) begin
        full_next[i] = 1'b1;
      end else if (read_fire && read_slot == 5'(i)) begin
        full_next[i] = 1'b0;
      end else begin
        full_next[i] = full[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= full_next;
    end
  end

  // output, with the slot of the next read and whether it is full registered
  // ahead, so that the output enables start from flops

  typedef struct packed {
    logic [2:0] column;
    logic [1:0] k;
    logic [2:0] group;
    logic [2:0] rotation;
  } read_t;

  function automatic read_t read_step(input read_t position, input logic [2:0] group_end);
    read_t step;
    logic column_end;

    column_end = (position.group == group_end) & (position.k == 2'd3);
    step.group = (position.group == group_end) ? 3'd0 : position.group + 3'd1;
    step.k = (position.group == group_end) ? position.k + 2'd1 : position.k;
    step.column = column_end ? position.column + 3'd1 : position.column;
    step.rotation = column_end ? rotation_next(position.rotation) : position.rotation;
    return step;
  endfunction

  logic reading;
  logic advance;
  read_t read_position;
  read_t read_after;
  read_t read_later;
  read_t start_after;
  read_t start_later;
  logic [4:0] after_slot;
  logic read_last;
  logic out_last;
  logic read_ready;

  assign advance = ~out_valid | out_ready;
  assign read_fire = reading & advance & read_ready;
  assign read_last = (read_position.column == column_last) & (read_position.k == 2'd3) & (read_position.group == group_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (read_fire & read_last) begin
      reading <= 1'b0;
    end
  end

  // The two reads after the current one are tracked ahead, from the cycle
  // after the start on, when the block constants are in place. The first
  // three reads of a block share column 0 and rotation 0.
  always_comb begin
    start_after = '0;
    start_later = '0;
    if (group_last == 3'd0) begin
      start_after.k = 2'd1;
      start_later.k = 2'd2;
    end else if (group_last == 3'd1) begin
      start_after.group = 3'd1;
      start_later.k = 2'd1;
    end else begin
      start_after.group = 3'd1;
      start_later.group = 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_position <= '0;
      read_slot <= 5'd0;
    end else if (read_fire) begin
      read_position <= read_after;
      read_slot <= after_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      read_after <= start_after;
      read_later <= start_later;
      after_slot <= slot_of(log2_groups, start_after.column, start_after.k, start_after.group, start_after.rotation);
    end else if (read_fire) begin
      read_after <= read_later;
      read_later <= read_step(read_later, group_last);
      after_slot <= slot_of(log2_groups, read_later.column, read_later.k, read_later.group, read_later.rotation);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else if (start) begin
      read_ready <= full_next[0];
    end else if (read_fire) begin
      read_ready <= full_next[after_slot];
    end else begin
      read_ready <= full_next[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      out_sample <= buffer[read_slot];
      out_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= read_fire;
    end
  end

  // completion

  logic active;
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
