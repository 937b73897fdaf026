module edge_left_store
  import recon_pkg::*;
(
  input  logic clk,

  input  logic write,
  input  logic [1:0] write_plane,
  input  logic [4:0] write_group,
  input  logic [3:0][SAMPLE_W-1:0] write_sample,

  input  logic [63:0] read_select,
  output logic [3:0][SAMPLE_W-1:0] read_sample
);

  // four rows a group: 32 luma groups, 16 for each chroma plane
  logic [3:0][SAMPLE_W-1:0] luma [32];
  logic [3:0][SAMPLE_W-1:0] cb [16];
  logic [3:0][SAMPLE_W-1:0] cr [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (write && write_plane == 2'd0 && write_group == 5'(i)) begin
        luma[i] <= write_sample;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (write && write_plane == 2'd1 && write_group[3:0] == 4'(i)) begin
        cb[i] <= write_sample;
      end
      if (write && write_plane == 2'd2 && write_group[3:0] == 4'(i)) begin
        cr[i] <= write_sample;
      end
    end
  end

  // edge read, one select bit an entry, luma then cb and cr
  always_comb begin
    read_sample = '0;
    for (int i = 0; i < 32; i++) begin
      read_sample = read_sample | (read_select[i] ? luma[i] : '0);
    end
    for (int i = 0; i < 16; i++) begin
      read_sample = read_sample | (read_select[32 + i] ? cb[i] : '0);
      read_sample = read_sample | (read_select[48 + i] ? cr[i] : '0);
    end
  end

endmodule
