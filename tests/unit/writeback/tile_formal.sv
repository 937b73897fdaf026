module owed_check #(
  parameter int OWED = 6
) (
  input logic clk,
  input logic rst_n,
  input logic settled,
  input logic building,
  input logic copy,
  input logic above_wait,
  input logic [5:0] owes_bottom
);

  // possible start
  logic chance;

  assign chance = settled && (!building || copy) && !above_wait;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(chance && $countones(owes_bottom) == OWED));
    end
  end

endmodule

module owed_check_bind;
  bind edge_builder owed_check #(.OWED(`OWED)) u_owed_check (
    .clk(clk),
    .rst_n(rst_n),
    .settled(settled),
    .building(building),
    .copy(copy),
    .above_wait(above_wait),
    .owes_bottom(u_writeback.owes_bottom)
  );
endmodule

module tile_formal
  import recon_pkg::*;
(
  input logic clk,
  input logic in_valid,
  input logic out_ready,
  input logic [1:0] plane,
  input logic [11:0] x,
  input logic [6:0] y,
  input logic [1:0] mode_pick,
  input logic last_sb,
  input logic [5:0] alpha
);

  logic [1:0] reset_count = '0;
  logic rst_n;
  logic configured = 1'b0;
  logic in_ready;
  logic [127:0] in_data;
  desc_t desc;
  logic out_valid;
  logic [39:0] out_sample;
  logic [15:0] out_tag;
  logic [15:0] scan_out;

  assign rst_n = reset_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= reset_count + 2'd1;
    end
    if (rst_n && in_valid && in_ready) begin
      configured <= 1'b1;
    end
  end

  // a 4:2:0 configuration beat, then descriptors only
  always_comb begin
    desc = '0;
    desc.plane = plane;
    desc.x = x;
    desc.y = y;
    case (mode_pick)
      2'd0: desc.mode = MODE_V;
      2'd1: desc.mode = MODE_H;
      2'd2: desc.mode = MODE_DC;
      default: desc.mode = MODE_CFL;
    endcase
    desc.cfl_alpha = alpha;
    desc.cfl_cols_m1 = 5'd3;
    desc.cfl_rows_m1 = 5'd3;
    desc.cols_to_edge = 8'd255;
    desc.rows_to_edge = 8'd255;
    desc.last_sb = last_sb;
    in_data = '0;
    if (configured) begin
      in_data[127:126] = BEAT_DESC;
      in_data[DESC_W-1:0] = desc;
    end else begin
      in_data[127:126] = BEAT_CONFIG;
      in_data[13:2] = 12'd255;
    end
  end

  // 4x4 blocks inside a tile 256 wide
  always_comb begin
    assume (x[1:0] == 2'b00 && y[1:0] == 2'b00);
    assume (x < 12'd256);
    assume (plane != 2'd3);
    assume (plane == 2'd0 || x < 12'd128);
    assume (plane == 2'd0 || y < 7'd32);
    assume (plane != 2'd0 || mode_pick != 2'd3);
  end

  recon_tile dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sample(out_sample),
    .out_tag(out_tag),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

endmodule

module owed_input (
  input logic clk,
  input logic rst_n,
  input recon_pkg::cfg_t cfg,
  input logic desc_valid,
  input recon_pkg::desc_t desc
);

  import recon_pkg::*;

  desc_t legal;
  logic fits;

  // the descriptors that tile_formal sends
  always_comb begin
    legal = '0;
    legal.plane = desc.plane;
    legal.x = desc.x;
    legal.y = desc.y;
    legal.mode = desc.mode;
    legal.cfl_alpha = desc.cfl_alpha;
    legal.cfl_cols_m1 = 5'd3;
    legal.cfl_rows_m1 = 5'd3;
    legal.cols_to_edge = 8'd255;
    legal.rows_to_edge = 8'd255;
    legal.last_sb = desc.last_sb;
    fits = desc == legal && desc.x[1:0] == 2'b00 && desc.y[1:0] == 2'b00 && desc.x < 12'd256 && desc.plane != 2'd3
        && (desc.plane == 2'd0 || (desc.x < 12'd128 && desc.y < 7'd32))
        && (desc.mode == MODE_V || desc.mode == MODE_H || desc.mode == MODE_DC || (desc.mode == MODE_CFL && desc.plane != 2'd0));
  end

  // Asserted on the whole tile, and assumed where the parser is cut.
  always @(posedge clk) begin
    if (rst_n) begin
`ifdef INPUT_ASSUMED
      assume (!cfg.bd10 && !cfg.mono);
      assume (!desc_valid || fits);
`ifdef ONE_PLACE
      assume (!desc_valid || (desc.x == '0 && desc.y == '0));
`endif
`else
      assert (!cfg.bd10 && !cfg.mono);
      assert (!desc_valid || fits);
`endif
    end
  end

endmodule

module owed_input_bind;
  bind edge_builder owed_input u_owed_input (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .desc_valid(desc_valid),
    .desc(desc)
  );
endmodule
