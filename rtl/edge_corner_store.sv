module edge_corner_store
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear_all,

  input  logic a_write,
  input  logic [1:0] a_plane,
  input  logic [4:0] a_index,
  input  logic [SAMPLE_W-1:0] a_value,

  input  logic b_write,
  input  logic [1:0] b_plane,
  input  logic [4:0] b_index,
  input  logic [SAMPLE_W-1:0] b_value,

  input  logic [1:0] look_plane,
  input  logic [4:0] look_a_index,
  input  logic [4:0] look_b_index,
  output logic [SAMPLE_W-1:0] look_value,
  output logic look_found,

  input  logic clear,
  input  logic [1:0] clear_plane,
  input  logic [4:0] clear_a_first,
  input  logic [4:0] clear_a_count,
  input  logic [4:0] clear_b_first,
  input  logic [4:0] clear_b_count
);

  // entries 0..31 luma, 32..47 cb, 48..63 cr
  logic [SAMPLE_W-1:0] a_sample [64];
  logic [SAMPLE_W-1:0] b_sample [64];
  logic [63:0] a_valid;
  logic [63:0] b_valid;

  function automatic logic [5:0] entry(input logic [1:0] plane, input logic [4:0] index);
    case (plane)
      2'd1: entry = {2'b10, index[3:0]};
      2'd2: entry = {2'b11, index[3:0]};
      default: entry = {1'b0, index};
    endcase
  endfunction

  function automatic logic [31:0] span32(input logic [4:0] first, input logic [4:0] count);
    logic [63:0] doubled;
    logic [31:0] run;
    run = (32'd1 << count) - 32'd1;
    doubled = {run, run} << first;
    span32 = doubled[63:32] | doubled[31:0];
  endfunction

  function automatic logic [15:0] span16(input logic [3:0] first, input logic [4:0] count);
    logic [31:0] doubled;
    logic [15:0] run;
    run = (count[4]) ? 16'hffff : (16'd1 << count[3:0]) - 16'd1;
    doubled = {16'd0, run} << first;
    span16 = doubled[31:16] | doubled[15:0];
  endfunction

  // writes, registered a cycle before they land
  logic a_pending;
  logic b_pending;
  logic [5:0] a_entry;
  logic [5:0] b_entry;
  logic [4:0] b_entry_low;
  logic [SAMPLE_W-1:0] a_pending_value;
  logic [SAMPLE_W-1:0] b_pending_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_pending <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      a_pending <= a_write;
      b_pending <= b_write;
    end
  end

  always_ff @(posedge clk) begin
    a_entry <= entry(a_plane, a_index);
    b_entry_low <= 5'(entry(b_plane, b_index));
    a_pending_value <= a_value;
    b_pending_value <= b_value;
  end

  // The builder drives both write planes from one plane, so b takes its chroma bit from a
  // rather than keep a register equal to a_entry[5].
  assign b_entry = {a_entry[5], b_entry_low};

  // lookup selects, registered and predecoded by eighths
  logic [7:0] look_a_eighth;
  logic [7:0] look_a_offset;
  logic [7:0] look_b_eighth;
  logic [7:0] look_b_offset;

  always_ff @(posedge clk) begin
    logic [5:0] a_look;
    logic [5:0] b_look;
    a_look = entry(look_plane, look_a_index);
    b_look = entry(look_plane, look_b_index);
    look_a_eighth <= 8'd1 << a_look[5:3];
    look_a_offset <= 8'd1 << a_look[2:0];
    look_b_eighth <= 8'd1 << b_look[5:3];
    look_b_offset <= 8'd1 << b_look[2:0];
  end

  // clear masks of a block's rows and columns
  logic [63:0] a_clear;
  logic [63:0] b_clear;

  always_comb begin
    a_clear = '0;
    b_clear = '0;
    if (clear) begin
      case (clear_plane)
        2'd1: begin
          a_clear[47:32] = span16(clear_a_first[3:0], clear_a_count);
          b_clear[47:32] = span16(clear_b_first[3:0], clear_b_count);
        end
        2'd2: begin
          a_clear[63:48] = span16(clear_a_first[3:0], clear_a_count);
          b_clear[63:48] = span16(clear_b_first[3:0], clear_b_count);
        end
        default: begin
          a_clear[31:0] = span32(clear_a_first, clear_a_count);
          b_clear[31:0] = span32(clear_b_first, clear_b_count);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      a_valid <= '0;
      b_valid <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (a_pending && a_entry == 6'(i)) begin
          a_valid[i] <= 1'b1;
        end else if (a_clear[i]) begin
          a_valid[i] <= 1'b0;
        end
        if (b_pending && b_entry == 6'(i)) begin
          b_valid[i] <= 1'b1;
        end else if (b_clear[i]) begin
          b_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (a_pending && a_entry == 6'(i)) begin
        a_sample[i] <= a_pending_value;
      end
      if (b_pending && b_entry == 6'(i)) begin
        b_sample[i] <= b_pending_value;
      end
    end
  end

  // one of the two is valid whenever both neighbours exist
  logic [63:0] a_hit;
  logic [63:0] b_pick;
  logic [SAMPLE_W-1:0] a_found_value;
  logic [SAMPLE_W-1:0] b_found_value;

  always_comb begin
    a_found_value = '0;
    b_found_value = '0;
    for (int i = 0; i < 64; i++) begin
      a_hit[i] = look_a_eighth[i / 8] && look_a_offset[i % 8] && a_valid[i];
      b_pick[i] = look_b_eighth[i / 8] && look_b_offset[i % 8];
      a_found_value = a_found_value | (a_hit[i] ? a_sample[i] : '0);
      b_found_value = b_found_value | (b_pick[i] ? b_sample[i] : '0);
    end
  end

  assign look_found = a_hit != '0 || (b_pick & b_valid) != '0;
  assign look_value = (a_hit != '0) ? a_found_value : b_found_value;

endmodule
