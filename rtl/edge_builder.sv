module edge_builder
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  cfg_t cfg,
  input  logic cfg_applied,

  input  logic desc_valid,
  output logic desc_ready,
  input  desc_t desc,

  output logic edge_valid,
  input  logic edge_release,
  output desc_t edge_desc,
  output logic [EDGE_LEN-1:0][SAMPLE_W-1:0] edge_above,
  output logic [EDGE_LEN-1:0][SAMPLE_W-1:0] edge_left,
  output logic edge_upsample_above,
  output logic edge_upsample_left,

  input  logic wb_valid,
  output logic wb_ready,
  input  group_t wb_group,

  output logic idle,
  output logic clk_en
);

  function automatic logic [1:0] filter_strength(input logic [7:0] size, input logic smooth, input logic [7:0] d);
    logic [1:0] strength;
    strength = 2'd0;
    if (!smooth) begin
      if (size <= 8'd8) begin
        if (d >= 8'd56) strength = 2'd1;
      end else if (size <= 8'd16) begin
        if (d >= 8'd40) strength = 2'd1;
      end else if (size <= 8'd24) begin
        if (d >= 8'd8) strength = 2'd1;
        if (d >= 8'd16) strength = 2'd2;
        if (d >= 8'd32) strength = 2'd3;
      end else if (size <= 8'd32) begin
        if (d >= 8'd1) strength = 2'd1;
        if (d >= 8'd4) strength = 2'd2;
        if (d >= 8'd32) strength = 2'd3;
      end else begin
        if (d >= 8'd1) strength = 2'd3;
      end
    end else begin
      if (size <= 8'd8) begin
        if (d >= 8'd40) strength = 2'd1;
        if (d >= 8'd64) strength = 2'd2;
      end else if (size <= 8'd16) begin
        if (d >= 8'd20) strength = 2'd1;
        if (d >= 8'd48) strength = 2'd2;
      end else if (size <= 8'd24) begin
        if (d >= 8'd4) strength = 2'd3;
      end else begin
        if (d >= 8'd1) strength = 2'd3;
      end
    end
    return strength;
  endfunction

  function automatic logic use_upsample(input logic [7:0] size, input logic smooth, input logic [7:0] d);
    if (d == 8'd0 || d >= 8'd40) begin
      return 1'b0;
    end
    return smooth ? size <= 8'd8 : size <= 8'd16;
  endfunction

  // blocks whose writes may be owed at one time
  localparam int BLOCKS_OWED = 6;

  cfg_t cfg_seen;


  // angle class and distances by mode and delta
  typedef struct packed {
    logic before_vertical;
    logic after_horizontal;
    logic between_axes;
    logic on_axis;
    logic [7:0] above_delta;
    logic [7:0] left_delta;
  } angle_t;

  typedef logic [127:0][$bits(angle_t)-1:0] angle_table_t;

  function automatic angle_t angle_of(input logic [3:0] mode, input logic signed [2:0] delta);
    logic [7:0] base;
    logic signed [9:0] angle;
    angle_t result;
    case (mode)
      MODE_V: base = 8'd90;
      MODE_H: base = 8'd180;
      MODE_D45: base = 8'd45;
      MODE_D135: base = 8'd135;
      MODE_D113: base = 8'd113;
      MODE_D157: base = 8'd157;
      MODE_D203: base = 8'd203;
      default: base = 8'd67;
    endcase
    angle = $signed({2'd0, base}) + 10'sd3 * 10'(delta);
    result.before_vertical = angle < 10'sd90;
    result.after_horizontal = angle > 10'sd180;
    result.between_axes = angle > 10'sd90 && angle < 10'sd180;
    result.on_axis = angle == 10'sd90 || angle == 10'sd180;
    result.above_delta = (angle >= 10'sd90) ? 8'(angle - 10'sd90) : 8'(10'sd90 - angle);
    result.left_delta = (angle >= 10'sd180) ? 8'(angle - 10'sd180) : 8'(10'sd180 - angle);
    return result;
  endfunction

  function automatic angle_table_t angle_table();
    angle_table_t angles;
    for (int i = 0; i < 128; i++) begin
      angles[i] = angle_of(4'(i >> 3), 3'(i));
    end
    return angles;
  endfunction

  localparam angle_table_t ANGLES = angle_table();

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_seen <= '{bd10: 1'b0, mono: 1'b0, tile_width_m1: 12'hfff};
    end else begin
      cfg_seen <= cfg;
    end
  end

  // descriptor slot
  logic slot_valid;
  logic settling;
  logic settled;
  desc_t slot;
  angle_t slot_angle;
  logic [7:0] above_wanted;
  logic [7:0] left_wanted;

  assign desc_ready = !slot_valid;

  // build control
  logic building;
  logic ready;
  logic copy;
  logic start;
  logic above_wait;
  logic left_wait;
  logic entry_free;

  assign copy = ready && (!edge_valid || edge_release);
  assign start = settled && (!building || copy) && !above_wait && entry_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (desc_valid && desc_ready) begin
      slot_valid <= 1'b1;
    end else if (start) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      slot <= desc;
      slot_angle <= ANGLES[{desc.mode, desc.angle_delta}];
      above_wanted <= 8'd4 << (desc.log2w_m2 + 3'(desc.have_above_right));
      left_wanted <= 8'd4 << (desc.log2h_m2 + 3'(desc.have_below_left));
    end
  end

  // block parameters
  logic [6:0] width;
  logic [6:0] height;
  logic [7:0] size;
  logic directional;
  logic filter_on;
  logic edge_apply;
  logic [7:0] above_delta;
  logic [7:0] left_delta;
  logic [6:0] above_reach;
  logic [6:0] left_reach;
  logic [6:0] above_count;
  logic [6:0] left_count;
  logic [7:0] above_span;
  logic [7:0] left_span;

  assign width = 7'd4 << slot.log2w_m2;
  assign height = 7'd4 << slot.log2h_m2;
  assign size = {1'b0, width} + {1'b0, height};
  assign directional = !slot.filter_intra && slot.mode >= MODE_V && slot.mode <= MODE_D67;
  assign filter_on = directional && slot.edge_filter;
  assign edge_apply = filter_on && !slot_angle.on_axis;
  assign above_delta = slot_angle.above_delta;
  assign left_delta = slot_angle.left_delta;

  // samples the edge filter and upsampling reach, counted from index 0
  assign above_reach = (slot.cols_to_edge < {1'b0, width}) ? slot.cols_to_edge[6:0] : width;
  assign left_reach = (slot.rows_to_edge < {1'b0, height}) ? slot.rows_to_edge[6:0] : height;
  assign above_count = width + (slot_angle.before_vertical ? height : 7'd0);
  assign left_count = height + (slot_angle.after_horizontal ? width : 7'd0);

  // samples read before replication, counted from index 0
  logic above_short;
  logic [12:0] above_end;

  assign above_short = slot.cols_to_edge < above_wanted;
  assign above_span = above_short ? slot.cols_to_edge : above_wanted;
  assign left_span = (slot.rows_to_edge < left_wanted) ? slot.rows_to_edge : left_wanted;

  // end column summed for both candidate spans
  assign above_end = above_short ? {1'b0, slot.x} + {5'd0, slot.cols_to_edge} : {1'b0, slot.x} + {5'd0, above_wanted};

  // the left edge is built on its own when the corner needs no filter, so that
  // the above row can be read while the left neighbour is still being written back
  logic slot_corner_filter;
  logic slot_split;
  logic slot_above_upsample;
  logic slot_left_upsample;
  logic [1:0] slot_above_strength;
  logic [1:0] slot_left_strength;
  logic [5:0] slot_groups;
  logic [1:0] slot_above_extra;
  logic [1:0] slot_left_extra;

  assign slot_corner_filter = edge_apply && slot_angle.between_axes && size >= 8'd24;
  assign slot_split = slot.have_above && slot.have_left && !slot_corner_filter;
  assign slot_above_upsample = filter_on && use_upsample(size, slot.edge_smooth, above_delta);
  assign slot_left_upsample = filter_on && use_upsample(size, slot.edge_smooth, left_delta);
  assign slot_above_strength = (edge_apply && slot.have_above) ? filter_strength(size, slot.edge_smooth, above_delta) : 2'd0;
  assign slot_left_strength = (edge_apply && slot.have_left) ? filter_strength(size, slot.edge_smooth, left_delta) : 2'd0;
  assign slot_groups = 6'(size >> 2);

  // groups fed after the last one read, one for the filter and two for upsampling
  always_comb begin
    if (slot_above_upsample && 6'(above_count >> 2) == slot_groups) begin
      slot_above_extra = 2'd2;
    end else if (slot_above_upsample || slot_above_strength != 2'd0) begin
      slot_above_extra = 2'd1;
    end else begin
      slot_above_extra = 2'd0;
    end
    if (slot_left_upsample && 6'(left_count >> 2) == slot_groups) begin
      slot_left_extra = 2'd2;
    end else if (slot_left_upsample || slot_left_strength != 2'd0) begin
      slot_left_extra = 2'd1;
    end else begin
      slot_left_extra = 2'd0;
    end
  end

  // parameters of the slot's block, registered a cycle after it loads, taken over at start
  typedef struct packed {
    logic [1:0] plane;
    logic have_above;
    logic have_left;
    logic split;
    logic [5:0] groups;
    logic [1:0] above_extra;
    logic [1:0] left_extra;
    logic [4:0] capture_group;
    logic [9:0] column_group;
    logic [4:0] row_group;
    logic [6:0] above_limit;
    logic [6:0] left_limit;
    logic [7:0] left_end;
    logic corner_filter;
    logic [1:0] above_strength;
    logic [1:0] left_strength;
    logic [6:0] above_last;
    logic [6:0] left_last;
    logic above_upsample;
    logic left_upsample;
    logic [2:0] above_upsample_groups;
    logic [2:0] left_upsample_groups;
    logic [4:0] above_upsample_last;
    logic [4:0] left_upsample_last;
    logic [12:0] above_end;
    logic [4:0] corner_index;
    logic [4:0] left_capture_group;
    logic store_end;
    logic cfl;
  } parameters_t;

  parameters_t prepared;
  parameters_t current;

  always_ff @(posedge clk) begin
    prepared.plane <= slot.plane;
    prepared.have_above <= slot.have_above;
    prepared.have_left <= slot.have_left;
    prepared.split <= slot_split;
    prepared.groups <= slot_groups;
    prepared.above_extra <= slot_above_extra;
    prepared.left_extra <= slot_left_extra;
    prepared.capture_group <= 5'(width >> 2) - 5'd1;
    prepared.column_group <= slot.x[11:2];
    prepared.row_group <= slot.y[6:2];
    prepared.above_limit <= 7'(above_span - 8'd1);
    prepared.left_limit <= 7'(left_span - 8'd1);
    prepared.left_end <= {1'b0, slot.y} + left_span;
    prepared.corner_filter <= slot_corner_filter;
    prepared.above_strength <= slot_above_strength;
    prepared.left_strength <= slot_left_strength;
    prepared.above_last <= above_reach - 7'd1 + (slot_angle.before_vertical ? height : 7'd0);
    prepared.left_last <= left_reach - 7'd1 + (slot_angle.after_horizontal ? width : 7'd0);
    prepared.above_upsample <= slot_above_upsample;
    prepared.left_upsample <= slot_left_upsample;
    prepared.above_upsample_groups <= 3'(above_count >> 2);
    prepared.left_upsample_groups <= 3'(left_count >> 2);
    prepared.above_upsample_last <= 5'({above_count, 1'b0} - 8'd2);
    prepared.left_upsample_last <= 5'({left_count, 1'b0} - 8'd2);
    prepared.above_end <= above_end;
    prepared.corner_index <= (slot.plane == 2'd0) ? slot.x[6:2] : {1'b0, slot.x[5:2]};
    prepared.left_capture_group <= 5'(height >> 2) - 5'd1;
    prepared.store_end <= ({1'b0, slot.y} + {1'b0, height}) == ((slot.plane == 2'd0) ? 8'd128 : 8'd64);
    prepared.cfl <= slot.mode == MODE_CFL;
  end

  // The write-back compares the prepared above range with its entries in the next cycle, so a build
  // starts no earlier than two cycles after the slot loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling <= 1'b0;
      settled <= 1'b0;
    end else begin
      settling <= slot_valid && !start;
      settled <= settling && !start;
    end
  end

  logic [1:0] plane;
  logic have_above;
  logic have_left;
  logic split;
  logic [5:0] groups;
  logic [5:0] above_final;
  logic [5:0] left_final;
  logic [5:0] issue_final;
  logic [4:0] capture_group;
  logic [4:0] row_group;
  logic [6:0] above_limit;
  logic [6:0] left_limit;
  logic corner_filter;
  logic [1:0] above_strength;
  logic [1:0] left_strength;
  logic [6:0] above_last;
  logic [6:0] left_last;
  logic above_upsample;
  logic left_upsample;
  logic [2:0] above_upsample_groups;
  logic [2:0] left_upsample_groups;
  logic [4:0] above_upsample_last;
  logic [4:0] left_upsample_last;

  assign plane = current.plane;
  assign have_above = current.have_above;
  assign have_left = current.have_left;
  assign split = current.split;
  assign groups = current.groups;
  assign capture_group = current.capture_group;
  assign row_group = current.row_group;
  assign above_limit = current.above_limit;
  assign left_limit = current.left_limit;
  assign corner_filter = current.corner_filter;
  assign above_strength = current.above_strength;
  assign left_strength = current.left_strength;
  assign above_last = current.above_last;
  assign left_last = current.left_last;
  assign above_upsample = current.above_upsample;
  assign left_upsample = current.left_upsample;
  assign above_upsample_groups = current.above_upsample_groups;
  assign left_upsample_groups = current.left_upsample_groups;
  assign above_upsample_last = current.above_upsample_last;
  assign left_upsample_last = current.left_upsample_last;

  logic [SAMPLE_W-1:0] corner_lookup;
  logic corner_found;
  logic started;
  desc_t block;

  // last groups of the arrays and of a shared issue
  always_ff @(posedge clk) begin
    if (start) begin
      block <= slot;
      current <= prepared;
      above_final <= prepared.groups - 6'd1 + 6'(prepared.above_extra);
      left_final <= prepared.groups - 6'd1 + 6'(prepared.left_extra);
      if (prepared.split || prepared.above_extra > prepared.left_extra) begin
        issue_final <= prepared.groups - 6'd1 + 6'(prepared.above_extra);
      end else begin
        issue_final <= prepared.groups - 6'd1 + 6'(prepared.left_extra);
      end
    end
  end

  // group issue, one stream for the above row and one for the left column
  logic [5:0] token;
  logic [5:0] left_token;
  logic above_more;
  logic left_more;
  logic need_read;
  logic port_free;
  logic issue;
  logic left_issue;
  logic [9:0] issue_column_group;
  logic above_at_limit;
  logic above_past_limit;
  logic [4:0] issue_row_group;
  logic left_at_limit;
  logic left_past_limit;
  logic left_token_final;
  logic left_token_capture;
  logic signed [9:0] left_token_reach;
  logic [3:0][1:0] issue_above_lane;
  logic [3:0][1:0] issue_left_lane;
  logic [1:0] issue_quarter;
  logic [7:0] issue_word;

  logic luma_busy;
  logic chroma_busy;

  assign port_free = (plane == 2'd0) ? !luma_busy : !chroma_busy;
  assign issue = above_more && (!need_read || port_free) && (split || !left_wait);
  assign left_issue = split ? left_more && !left_wait : issue;

  // groups left in each stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_more <= 1'b0;
      left_more <= 1'b0;
      need_read <= 1'b0;
    end else if (start) begin
      above_more <= 1'b1;
      left_more <= 1'b1;
      need_read <= prepared.have_above;
    end else begin
      if (issue) begin
        above_more <= token != issue_final;
        need_read <= need_read && 6'(token + 6'd1) != groups;
      end
      if (left_issue) begin
        left_more <= left_token != left_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      token <= '0;
      left_token <= '0;
    end else begin
      if (issue) begin
        token <= token + 6'd1;
      end
      if (left_issue) begin
        left_token <= left_token + 6'd1;
      end
    end
  end

  // above position, held at the read limit
  always_ff @(posedge clk) begin
    if (start) begin
      issue_column_group <= prepared.column_group;
      above_at_limit <= prepared.above_limit[6:2] == 5'd0;
      above_past_limit <= 1'b0;
    end else if (issue) begin
      if (!above_at_limit && !above_past_limit) begin
        issue_column_group <= issue_column_group + 10'd1;
      end
      above_at_limit <= 6'(token + 6'd1) == {1'b0, above_limit[6:2]};
      above_past_limit <= above_past_limit || above_at_limit;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (above_past_limit || (above_at_limit && 2'(j) > above_limit[1:0])) begin
        issue_above_lane[j] = above_limit[1:0];
      end else begin
        issue_above_lane[j] = 2'(j);
      end
    end
    if (plane == 2'd0) begin
      issue_word = issue_column_group[9:2];
      issue_quarter = issue_column_group[1:0];
    end else begin
      issue_word = issue_column_group[8:1];
      issue_quarter = {plane == 2'd2, issue_column_group[0]};
    end
  end

  // left position, held at the read limit
  logic [4:0] next_row_group;
  logic next_left_at_limit;
  logic next_left_past_limit;
  logic [1:0] next_left_limit_lane;
  logic [3:0][1:0] next_left_lane;

  always_comb begin
    next_row_group = issue_row_group;
    next_left_at_limit = left_at_limit;
    next_left_past_limit = left_past_limit;
    next_left_limit_lane = left_limit[1:0];
    if (start) begin
      next_row_group = prepared.row_group;
      next_left_at_limit = prepared.left_limit[6:2] == 5'd0;
      next_left_past_limit = 1'b0;
      next_left_limit_lane = prepared.left_limit[1:0];
    end else if (left_issue) begin
      if (!left_at_limit && !left_past_limit) begin
        next_row_group = issue_row_group + 5'd1;
      end
      next_left_at_limit = 6'(left_token + 6'd1) == {1'b0, left_limit[6:2]};
      next_left_past_limit = left_past_limit || left_at_limit;
    end
    for (int j = 0; j < 4; j++) begin
      if (next_left_past_limit || (next_left_at_limit && 2'(j) > next_left_limit_lane)) begin
        next_left_lane[j] = next_left_limit_lane;
      end else begin
        next_left_lane[j] = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_row_group <= next_row_group;
    left_at_limit <= next_left_at_limit;
    left_past_limit <= next_left_past_limit;
    issue_left_lane <= next_left_lane;
  end

  // reach of the last filtered sample into a group's window
  function automatic logic signed [9:0] reach(input logic [6:0] last, input logic [5:0] group);
    return $signed({3'd0, last}) + 10'sd6 - $signed({2'd0, group, 2'b00});
  endfunction

  // final and capture flags of a split column
  always_ff @(posedge clk) begin
    if (start) begin
      left_token_final <= prepared.groups - 6'd1 + 6'(prepared.left_extra) == 6'd0;
      left_token_capture <= prepared.left_capture_group == 5'd0;
      left_token_reach <= reach(prepared.left_last, 6'd0);
    end else if (left_issue) begin
      left_token_final <= 6'(left_token + 6'd1) == left_final;
      left_token_capture <= 6'(left_token + 6'd1) == {1'b0, current.left_capture_group};
      left_token_reach <= left_token_reach - 10'sd4;
    end
  end

  // every group reads its own word, so the word is in rdata exactly three cycles after issue
  // even when a write-back read follows
  logic [2:0] stage_valid;
  logic [2:0][5:0] stage_token;
  logic [1:0][1:0] stage_quarter;
  logic [1:0][4:0] stage_row_group;
  logic [2:0][3:0][1:0] stage_above_lane;
  logic [1:0][3:0][1:0] stage_left_lane;
  logic [7:0] stage_word_quarter;
  logic stage_first;
  logic stage_capture;
  logic stage_above_final;
  logic stage_left_final;
  logic stage_left_capture;
  logic signed [9:0] stage_above_reach;
  logic signed [9:0] stage_left_reach;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_token <= {stage_token[1:0], token};
    stage_quarter <= {stage_quarter[0], issue_quarter};
    stage_row_group <= {stage_row_group[0], issue_row_group};
    stage_above_lane <= {stage_above_lane[1:0], issue_above_lane};
    stage_left_lane <= {stage_left_lane[0], issue_left_lane};
    stage_word_quarter <= 8'd1 << {plane != 2'd0, stage_quarter[1]};
    stage_first <= stage_token[1] == 6'd0;
    stage_capture <= stage_token[1] == {1'b0, capture_group};
    stage_above_final <= stage_token[1] == above_final;
    stage_left_final <= stage_token[1] == left_final;
    stage_left_capture <= stage_token[1] == {1'b0, current.left_capture_group};
    stage_above_reach <= reach(above_last, stage_token[1]);
    stage_left_reach <= reach(left_last, stage_token[1]);
  end

  // left store select, registered a cycle ahead
  // A split column reads at its issue, any other at its arrival.
  logic split_next;
  logic [1:0] plane_next;
  logic [4:0] read_group_next;
  logic [5:0] read_entry_next;
  logic [63:0] left_read_select;
  logic [3:0][1:0] left_read_lane;

  assign split_next = start ? prepared.split : split;
  assign plane_next = start ? prepared.plane : plane;
  assign read_group_next = split_next ? next_row_group : stage_row_group[1];

  always_comb begin
    case (plane_next)
      2'd1: read_entry_next = {2'b10, read_group_next[3:0]};
      2'd2: read_entry_next = {2'b11, read_group_next[3:0]};
      default: read_entry_next = {1'b0, read_group_next};
    endcase
  end

  always_ff @(posedge clk) begin
    left_read_select <= 64'd1 << read_entry_next;
    left_read_lane <= split_next ? next_left_lane : stage_left_lane[1];
  end

  // source samples, availability and the corner
  logic [255:0] luma_rdata;
  logic [255:0] chroma_rdata;
  logic [3:0][SAMPLE_W-1:0] quarter_sample;
  logic [3:0][SAMPLE_W-1:0] stored_left;
  logic [3:0][SAMPLE_W-1:0] above_source;
  logic [3:0][SAMPLE_W-1:0] left_source;
  logic [3:0][SAMPLE_W-1:0] above_raw;
  logic [3:0][SAMPLE_W-1:0] left_raw;
  logic [SAMPLE_W-1:0] corner_raw;
  logic [SAMPLE_W-1:0] base;
  logic arrive;
  logic left_arrive;
  logic [5:0] left_arrive_token;
  logic left_arrive_final;
  logic left_arrive_capture;
  logic first;
  logic [SAMPLE_W-1:0] above_first;
  logic [SAMPLE_W-1:0] left_first;
  logic [SAMPLE_W-1:0] corner;

  assign base = cfg_seen.bd10 ? 10'd512 : 10'd128;
  assign arrive = stage_valid[2];
  assign first = stage_first;

  // a split left column is read from the store in its issue cycle
  assign left_arrive = split ? left_issue : arrive;
  assign left_arrive_token = split ? left_token : stage_token[2];
  assign left_arrive_final = split ? left_token_final : stage_left_final;
  assign left_arrive_capture = split ? left_token_capture : stage_left_capture;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      quarter_sample[j] = '0;
      for (int q = 0; q < 4; q++) begin
        quarter_sample[j] = quarter_sample[j] | (stage_word_quarter[q] ? luma_rdata[64*q + 16*j +: SAMPLE_W] : '0);
        quarter_sample[j] = quarter_sample[j] | (stage_word_quarter[4 + q] ? chroma_rdata[64*q + 16*j +: SAMPLE_W] : '0);
      end
    end
    for (int j = 0; j < 4; j++) begin
      above_source[j] = quarter_sample[stage_above_lane[2][j]];
      left_source[j] = stored_left[left_read_lane[j]];
    end
    for (int j = 0; j < 4; j++) begin
      if (have_above) begin
        above_raw[j] = above_source[j];
      end else if (have_left) begin
        above_raw[j] = first ? left_source[0] : left_first;
      end else begin
        above_raw[j] = base - 10'd1;
      end
      if (have_left) begin
        left_raw[j] = left_source[j];
      end else if (have_above) begin
        left_raw[j] = first ? above_source[0] : above_first;
      end else begin
        left_raw[j] = base + 10'd1;
      end
    end
    if (have_above && have_left) begin
      corner_raw = corner;
    end else if (have_above) begin
      corner_raw = above_source[0];
    end else if (have_left) begin
      corner_raw = left_source[0];
    end else begin
      corner_raw = base;
    end
  end

  // unfiltered above sample at the last column, the corner of the block to the right,
  // and unfiltered left sample at the last row, the corner of the block below
  logic capture;
  logic left_capture;

  assign capture = arrive && have_above && stage_capture;
  assign left_capture = left_arrive && have_left && !current.store_end && left_arrive_capture;

  // corner filter on the cycle after the first group
  // The filter changes the corner only when both neighbours exist, and then u is the looked-up corner,
  // so 6u + 8 is formed before the first group arrives. Otherwise a and l are held at zero and the
  // weight is 16u + 8, which returns u. The lookup at the start takes the same path.
  logic corner_next;
  logic corner_blend;
  logic [1:0][13:0] corner_sides;
  logic [SAMPLE_W-1:0] corner_left;
  logic [13:0] corner_weight;
  logic [SAMPLE_W-1:0] corner_rounded;

  assign corner_blend = corner_filter && have_above && have_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_next <= 1'b0;
    end else begin
      corner_next <= arrive && first && !split;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && first) begin
      above_first <= above_source[0];
      left_first <= left_source[0];
    end
  end

  // addend reduction
  function automatic logic [1:0][13:0] reduce(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    reduce[0] = a ^ b ^ c;
    reduce[1] = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), 1'b0};
  endfunction

  function automatic logic [1:0][13:0] reduce_four(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c, input logic [13:0] d);
    logic [12:0] majority;
    logic [13:0] parity;
    majority = (a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]);
    parity = (a ^ b) ^ (c ^ d);
    reduce_four[0] = parity ^ {majority, 1'b0};
    reduce_four[1] = {(parity[12:0] & {majority[11:0], 1'b0}) | (~parity[12:0] & d[12:0]), 1'b0};
  endfunction

  // read only in the cycle after they load, so loaded every cycle
  always_ff @(posedge clk) begin
    logic [SAMPLE_W-1:0] above_sample;
    logic [SAMPLE_W-1:0] left_sample;
    above_sample = (corner_blend && !start) ? above_raw[0] : '0;
    left_sample = (corner_blend && !start) ? left_raw[0] : '0;
    corner_sides <= reduce({2'd0, above_sample, 2'b00}, {4'd0, above_sample}, {2'd0, left_sample, 2'b00});
    corner_left <= left_sample;
    if (start) begin
      corner_weight <= {corner_lookup, 4'd8};
    end else if (corner_blend) begin
      corner_weight <= {2'd0, corner, 2'b00} + {3'd0, corner, 1'b0} + 14'd8;
    end else begin
      corner_weight <= {corner_raw, 4'd8};
    end
  end

  // 4a + a + 4l + l + 6u + 8, the first three reduced as the samples arrive
  always_comb begin
    logic [1:0][13:0] pair;
    logic [7:0] low;
    logic [7:0] high_plain;
    logic [7:0] high_carry;
    pair = reduce_four(corner_sides[0], corner_sides[1], {4'd0, corner_left}, corner_weight);
    low = {1'b0, pair[0][6:0]} + {1'b0, pair[1][6:0]};
    high_plain = {pair[0][13:7], 1'b0} + {pair[1][13:7], 1'b0};
    high_carry = {pair[0][13:7], 1'b1} + {pair[1][13:7], 1'b1};
    corner_rounded = {(low[7] ? high_carry[7:1] : high_plain[7:1]), low[6:4]};
  end

  // a split block has both neighbours, so its corner comes from the corner stores
  always_ff @(posedge clk) begin
    if (started || corner_next) begin
      corner <= corner_rounded;
    end
  end

  // above and left arrays
  logic above_done;
  logic left_done;
  logic above_finished;
  logic left_finished;

  edge_array u_above (
    .clk(clk),
    .rst_n(rst_n),
    .bd10(cfg_seen.bd10),
    .strength(above_strength),
    .upsample(above_upsample),
    .upsample_groups(above_upsample_groups),
    .upsample_last(above_upsample_last),
    .corner(corner),
    .raw_valid(arrive),
    .raw_final(arrive && stage_above_final),
    .raw_group(stage_token[2]),
    .raw_reach(stage_above_reach),
    .raw_sample(above_raw),
    .finished(above_finished),
    .copy(copy),
    .present(edge_above)
  );

  edge_array u_left (
    .clk(clk),
    .rst_n(rst_n),
    .bd10(cfg_seen.bd10),
    .strength(left_strength),
    .upsample(left_upsample),
    .upsample_groups(left_upsample_groups),
    .upsample_last(left_upsample_last),
    .corner(corner),
    .raw_valid(left_arrive),
    .raw_final(left_arrive && left_arrive_final),
    .raw_group(left_arrive_token),
    .raw_reach(split ? left_token_reach : stage_left_reach),
    .raw_sample(left_raw),
    .finished(left_finished),
    .copy(copy),
    .present(edge_left)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b0;
      above_done <= 1'b0;
      left_done <= 1'b0;
    end else if (start) begin
      building <= 1'b1;
      above_done <= 1'b0;
      left_done <= 1'b0;
    end else begin
      if (copy) begin
        building <= 1'b0;
      end
      if (above_finished) begin
        above_done <= 1'b1;
      end
      if (left_finished) begin
        left_done <= 1'b1;
      end
    end
  end

  assign ready = building && above_done && left_done;

  // presented block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else if (copy) begin
      edge_valid <= 1'b1;
    end else if (edge_release) begin
      edge_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      edge_desc <= block;
      edge_upsample_above <= above_upsample;
      edge_upsample_left <= left_upsample;
    end
  end

  // write-back and the dependency check
  logic left_write;
  logic [1:0] left_write_plane;
  logic [4:0] left_group;
  logic [3:0][SAMPLE_W-1:0] left_sample;
  logic luma_write;
  logic [7:0] luma_addr;
  logic [255:0] luma_wdata;
  logic chroma_write;
  logic [7:0] chroma_addr;
  logic [255:0] chroma_wdata;
  logic writeback_busy;
  edge_writeback #(
    .ENTRIES(BLOCKS_OWED)
  ) u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_group(wb_group),
    .push(start),
    .push_plane(slot.plane),
    .push_x(slot.x),
    .push_y(slot.y),
    .push_log2w_m2(slot.log2w_m2),
    .push_log2h_m2(slot.log2h_m2),
    .push_left_to_right(slot.filter_intra),
    .push_free(entry_free),
    .above_plane(slot.plane),
    .above_have(slot.have_above),
    .above_first(slot.x),
    .above_end(prepared.above_end),
    .above_cfl(prepared.cfl),
    .above_wait(above_wait),
    .left_have(slot.have_left),
    .left_end(prepared.left_end),
    .left_wait(left_wait),
    .left_write(left_write),
    .left_write_plane(left_write_plane),
    .left_group(left_group),
    .left_sample(left_sample),
    .luma_req(luma_busy),
    .luma_write(luma_write),
    .luma_addr(luma_addr),
    .luma_wdata(luma_wdata),
    .luma_rdata(luma_rdata),
    .chroma_req(chroma_busy),
    .chroma_write(chroma_write),
    .chroma_addr(chroma_addr),
    .chroma_wdata(chroma_wdata),
    .chroma_rdata(chroma_rdata),
    .busy(writeback_busy)
  );

  edge_left_store u_left_store (
    .clk(clk),
    .write(left_write),
    .write_plane(left_write_plane),
    .write_group(left_group),
    .write_sample(left_sample),
    .read_select(left_read_select),
    .read_sample(stored_left)
  );

  // the corner clear follows the start by a cycle for timing; the block's own corner writes come
  // no earlier and take priority over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
  end

  edge_corner_store u_corner (
    .clk(clk),
    .rst_n(rst_n),
    .clear_all(cfg_applied),
    .a_write(capture),
    .a_plane(plane),
    .a_index(row_group),
    .a_value(above_source[3]),
    .b_write(left_capture),
    .b_plane(plane),
    .b_index(current.corner_index),
    .b_value(left_source[3]),
    .look_plane(slot.plane),
    .look_a_index(slot.y[6:2]),
    .look_b_index(prepared.corner_index),
    .look_value(corner_lookup),
    .look_found(corner_found),
    .clear(started),
    .clear_plane(plane),
    .clear_a_first(row_group),
    .clear_a_count(5'(1) << block.log2h_m2),
    .clear_b_first(current.corner_index),
    .clear_b_count(5'(1) << block.log2w_m2)
  );

  // above-row stores, write-back slots first
  logic luma_issue;
  logic chroma_issue;

  assign luma_issue = issue && need_read && plane == 2'd0;
  assign chroma_issue = issue && need_read && plane != 2'd0;

  sram_256x256 u_above_luma (
    .clk(clk),
    .req(luma_busy || luma_issue),
    .write(luma_write),
    .addr(luma_busy ? luma_addr : issue_word),
    .wdata(luma_wdata),
    .rdata(luma_rdata)
  );

  sram_256x256 u_above_chroma (
    .clk(clk),
    .req(chroma_busy || chroma_issue),
    .write(chroma_write),
    .addr(chroma_busy ? chroma_addr : issue_word),
    .wdata(chroma_wdata),
    .rdata(chroma_rdata)
  );

  // clock enable and idle
  logic [1:0] request_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_history <= '0;
    end else begin
      request_history <= {request_history[0], luma_busy || luma_issue || chroma_busy || chroma_issue};
    end
  end

  assign idle = !slot_valid && !building && !edge_valid && !writeback_busy;
  assign clk_en = cfg_applied || desc_valid || wb_valid || slot_valid || building || edge_valid || writeback_busy || request_history != 2'b00;

endmodule
