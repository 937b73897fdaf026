module edge_writeback
  import recon_pkg::*;
#(
  parameter int ENTRIES = 8
)
(
  input  logic clk,
  input  logic rst_n,

  input  logic wb_valid,
  output logic wb_ready,
  input  group_t wb_group,

  input  logic push,
  input  logic [1:0] push_plane,
  input  logic [11:0] push_x,
  input  logic [6:0] push_y,
  input  logic [2:0] push_log2w_m2,
  input  logic [2:0] push_log2h_m2,
  input  logic push_left_to_right,
  output logic push_free,

  input  logic [1:0] above_plane,
  input  logic above_have,
  input  logic [11:0] above_first,
  input  logic [12:0] above_end,
  input  logic above_cfl,
  output logic above_wait,

  input  logic left_have,
  input  logic [7:0] left_end,
  output logic left_wait,

  output logic left_write,
  output logic [1:0] left_write_plane,
  output logic [4:0] left_group,
  output logic [3:0][SAMPLE_W-1:0] left_sample,

  output logic luma_req,
  output logic luma_write,
  output logic [7:0] luma_addr,
  output logic [255:0] luma_wdata,
  input  logic [255:0] luma_rdata,

  output logic chroma_req,
  output logic chroma_write,
  output logic [7:0] chroma_addr,
  output logic [255:0] chroma_wdata,
  input  logic [255:0] chroma_rdata,

  output logic busy
);

  localparam int INDEX_W = $clog2(ENTRIES);

  // blocks handed on whose writes are still owed
  typedef struct packed {
    logic [1:0] plane;
    logic [11:0] x;
    logic [11:0] right_x;
    logic [6:0] y;
    logic [6:0] bottom_y;
    logic [7:0] end_y;
    logic left_to_right;
  } block_t;

  // place of a group in its block
  typedef struct packed {
    logic is_right;
    logic is_bottom;
    logic is_last;
    logic completes;
  } place_t;

  function automatic place_t place_in(input group_t group, input block_t block);
    logic luma;
    logic is_left;
    place_t place;
    luma = group.plane == 2'd0;
    is_left = group.x == block.x;
    place.is_right = group.x == block.right_x;
    place.is_bottom = group.y == block.bottom_y;
    place.is_last = place.is_bottom && (block.left_to_right ? place.is_right : is_left);
    if (block.left_to_right) begin
      place.completes = place.is_right || (luma ? group.x[3:0] == 4'hf : group.x[2:0] == 3'h7);
    end else begin
      place.completes = is_left || (luma ? group.x[3:0] == 4'h0 : group.x[2:0] == 3'h0);
    end
    place.completes = place.completes && place.is_bottom;
    return place;
  endfunction

  block_t blocks [ENTRIES];
  logic [ENTRIES-1:0] owes_bottom;
  logic [ENTRIES-1:0] owes_right;
  logic [ENTRIES-1:0] owes_bottom_next;
  logic [ENTRIES-1:0] owes_right_next;
  logic [INDEX_W-1:0] write_slot;
  logic [INDEX_W-1:0] write_slot_next;
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] head_next;
  logic [INDEX_W:0] unwritten;
  logic block_pop;
  logic right_done;
  logic [1:0] merge_done;
  logic [1:0][INDEX_W-1:0] merge_entry;
  block_t pushed;


  always_comb begin
    pushed.plane = push_plane;
    pushed.x = push_x;
    pushed.right_x = push_x + (12'd4 << push_log2w_m2) - 12'd1;
    pushed.y = push_y;
    pushed.bottom_y = push_y + (7'd4 << push_log2h_m2) - 7'd4;
    pushed.end_y = {1'b0, push_y} + (8'd4 << push_log2h_m2);
    pushed.left_to_right = push_left_to_right;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      head <= '0;
      head_next <= INDEX_W'(1);
      unwritten <= '0;
    end else begin
      unwritten <= unwritten + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(block_pop);
      write_slot <= write_slot_next;
      if (block_pop) begin
        head <= head_next;
        head_next <= (head_next == INDEX_W'(ENTRIES - 1)) ? '0 : head_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      blocks[write_slot] <= pushed;
    end
  end

  // input queue of two, head first, each group placed in its block as it enters
  group_t group;
  group_t waiting;
  place_t place;
  place_t waiting_place;
  place_t entering_place;
  place_t place_head;
  place_t place_next;
  logic [1:0] fifo_count;
  logic fifo_read;
  logic accept;

  assign wb_ready = fifo_count != 2'd2;
  assign accept = wb_valid && wb_ready;

  // an entering group belongs to the block after the head only when the group ahead of it ends the head block
  assign place_head = place_in(wb_group, blocks[head]);
  assign place_next = place_in(wb_group, blocks[head_next]);
  assign entering_place = (fifo_count == 2'd1 && place.is_last) ? place_next : place_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 2'(accept) - 2'(fifo_read);
    end
  end

  always_ff @(posedge clk) begin
    if ((fifo_read && (fifo_count == 2'd2 || accept)) || (fifo_count == 2'd0 && accept)) begin
      group <= (fifo_count == 2'd2) ? waiting : wb_group;
      place <= (fifo_count == 2'd2) ? waiting_place : entering_place;
    end
    if (accept && fifo_count == 2'd1 && !fifo_read) begin
      waiting <= wb_group;
      waiting_place <= entering_place;
    end
  end

  // owed writes, set on push and cleared as the right column and the bottom merge complete

  always_comb begin
    owes_bottom_next = owes_bottom;
    owes_right_next = owes_right;
    for (int e = 0; e < ENTRIES; e++) begin
      if (push && write_slot == INDEX_W'(e)) begin
        owes_bottom_next[e] = 1'b1;
        owes_right_next[e] = 1'b1;
      end else begin
        if ((merge_done[0] && merge_entry[0] == INDEX_W'(e)) || (merge_done[1] && merge_entry[1] == INDEX_W'(e))) begin
          owes_bottom_next[e] = 1'b0;
        end
        if (right_done && head == INDEX_W'(e)) begin
          owes_right_next[e] = 1'b0;
        end
      end
    end
    write_slot_next = write_slot;
    if (push) begin
      write_slot_next = (write_slot == INDEX_W'(ENTRIES - 1)) ? '0 : write_slot + 1'b1;
    end
  end

  // next entry free, from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owes_bottom <= '0;
      owes_right <= '0;
      push_free <= 1'b1;
    end else begin
      owes_bottom <= owes_bottom_next;
      owes_right <= owes_right_next;
      push_free <= !owes_bottom_next[write_slot_next];
    end
  end

  // rmw slots, one a store
  logic [1:0] slot_busy;
  logic [1:0][1:0] slot_phase;
  logic [1:0][7:0] slot_addr;
  logic [1:0][15:0][SAMPLE_W-1:0] slot_data;
  logic [1:0][15:0] slot_mask;
  logic [1:0][INDEX_W-1:0] slot_entry;
  logic [1:0] slot_done;

  // dependency checks against every block that still owes a write
  // A block whose last word is being written in this cycle no longer counts, because a read issued in the
  // next cycle reaches the macro after the write.
  logic [ENTRIES-1:0] left_match;
  logic [1:0] writing_next;

  assign writing_next[0] = slot_busy[0] && slot_phase[0] == 2'd2 && slot_done[0];
  assign writing_next[1] = slot_busy[1] && slot_phase[1] == 2'd2 && slot_done[1];

  // above row of the waiting descriptor, registered from the next cycle's owed entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_wait <= 1'b0;
    end else begin
      logic [ENTRIES-1:0] hits;
      for (int e = 0; e < ENTRIES; e++) begin
        logic columns;
        logic match;
        logic finishing;
        columns = above_have && {1'b0, blocks[e].x} < above_end && above_first <= blocks[e].right_x;
        match = (blocks[e].plane == above_plane && columns) || (above_cfl && blocks[e].plane == 2'd0);
        finishing = (writing_next[0] && slot_entry[0] == INDEX_W'(e)) || (writing_next[1] && slot_entry[1] == INDEX_W'(e));
        hits[e] = match && owes_bottom_next[e] && !finishing;
      end
      above_wait <= hits != '0;
    end
  end

  // left column rows, compared at the build start without the block's own entry
  always_ff @(posedge clk) begin
    if (push) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic rows;
        rows = {1'b0, blocks[e].y} < left_end && {1'b0, push_y} < blocks[e].end_y;
        left_match[e] <= left_have && write_slot != INDEX_W'(e) && blocks[e].plane == push_plane && rows;
      end
    end
  end

  assign left_wait = (left_match & owes_right) != '0;

  // the group at the head
  logic luma;
  logic filled;
  logic [7:0] word;
  logic [3:0] position;
  logic slot_free;
  logic take;

  // bottom row of the current word
  logic [15:0][SAMPLE_W-1:0] stage_data;
  logic [15:0] stage_mask;

  assign luma = group.plane == 2'd0;
  assign filled = fifo_count != 2'd0;
  assign word = luma ? group.x[11:4] : group.x[10:3];
  assign position = luma ? group.x[3:0] : {group.plane == 2'd2, group.x[2:0]};

  // a slot takes a new word in the cycle of its write
  always_comb begin
    if (luma) begin
      slot_free = !slot_busy[0] || slot_phase[0] == 2'd3;
    end else begin
      slot_free = !slot_busy[1] || slot_phase[1] == 2'd3;
    end
  end

  assign take = filled && (!place.completes || slot_free);
  assign fifo_read = take;
  assign block_pop = take && place.is_last;
  assign right_done = take && place.is_right && place.is_bottom;

  // right column into the left store
  // A group held at the head writes the same samples again.
  assign left_write = filled && place.is_right;
  assign left_write_plane = group.plane;
  assign left_group = group.y[6:2];
  assign left_sample = group.sample;

  // bottom row staging
  logic [15:0][SAMPLE_W-1:0] merged_data;
  logic [15:0] merged_mask;

  always_comb begin
    merged_data = stage_data;
    merged_mask = stage_mask;
    merged_data[position] = group.sample[3];
    merged_mask[position] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_mask <= '0;
    end else if (take && place.is_bottom) begin
      stage_mask <= place.completes ? '0 : merged_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (filled && place.is_bottom) begin
      stage_data <= merged_data;
    end
  end

  // read, wait, merge and write
  logic [1:0] load;
  logic [1:0][255:0] rdata;
  logic [1:0][255:0] wdata;

  assign load[0] = take && place.completes && luma;
  assign load[1] = take && place.completes && !luma;
  assign rdata[0] = luma_rdata;
  assign rdata[1] = chroma_rdata;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[s] <= 1'b0;
        slot_phase[s] <= '0;
      end else if (load[s]) begin
        slot_busy[s] <= 1'b1;
        slot_phase[s] <= '0;
      end else if (slot_busy[s]) begin
        slot_phase[s] <= slot_phase[s] + 2'd1;
        if (slot_phase[s] == 2'd3) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load[s]) begin
        slot_addr[s] <= word;
        slot_data[s] <= merged_data;
        slot_mask[s] <= merged_mask;
        slot_entry[s] <= head;
        slot_done[s] <= place.is_last;
      end
    end

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        if (slot_mask[s][i]) begin
          wdata[s][16*i +: 16] = {6'd0, slot_data[s][i]};
        end else begin
          wdata[s][16*i +: 16] = rdata[s][16*i +: 16];
        end
      end
    end
  end

  logic [1:0] writing;

  assign writing[0] = slot_busy[0] && slot_phase[0] == 2'd3;
  assign writing[1] = slot_busy[1] && slot_phase[1] == 2'd3;

  assign luma_req = slot_busy[0] && (slot_phase[0] == 2'd0 || slot_phase[0] == 2'd3);
  assign luma_write = writing[0];
  assign luma_addr = slot_addr[0];
  assign luma_wdata = wdata[0];

  assign chroma_req = slot_busy[1] && (slot_phase[1] == 2'd0 || slot_phase[1] == 2'd3);
  assign chroma_write = writing[1];
  assign chroma_addr = slot_addr[1];
  assign chroma_wdata = wdata[1];

  assign merge_done[0] = writing[0] && slot_done[0];
  assign merge_done[1] = writing[1] && slot_done[1];
  assign merge_entry[0] = slot_entry[0];
  assign merge_entry[1] = slot_entry[1];

  assign busy = fifo_count != 2'd0 || unwritten != '0 || slot_busy != 2'b00 || owes_bottom != '0;

endmodule
