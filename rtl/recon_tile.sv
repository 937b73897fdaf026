module recon_tile
  import recon_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [39:0] out_sample,
  output logic [15:0] out_tag,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // unit clocks
  logic parser_clk;
  logic edge_clk;
  logic pred_clk;
  logic itx_clk;
  logic recon_clk;
  logic parser_clk_en;
  logic edge_clk_en;
  logic pred_clk_en;
  logic itx_clk_en;
  logic recon_clk_en;

  // Each gate's enable comes from a register on the free-running clock, written one cycle ahead with
  // the unit's activity terms. The terms cross the tile (another unit's valid, the unit's own idle
  // tree), and the gates sit early on the clock tree, so a combinational enable missed setup at the
  // gates by up to 570 ps after global route (run grt-3). A unit that was asleep wakes one cycle after
  // a valid reaches it: until then its ready outputs are held low below, so nothing is lost.
  logic parser_awake;
  logic edge_awake;
  logic pred_awake;
  logic itx_awake;
  logic recon_awake;
  logic cfg_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      parser_awake <= 1'b1;
      edge_awake <= 1'b1;
      pred_awake <= 1'b1;
      itx_awake <= 1'b1;
      recon_awake <= 1'b1;
    end else begin
      parser_awake <= parser_clk_en;
      // the edge builder clears its arrays in the cycle that marks a new tile, so it wakes while a
      // configuration beat waits at the parser's head
      edge_awake <= edge_clk_en | cfg_pending;
      pred_awake <= pred_clk_en;
      itx_awake <= itx_clk_en;
      recon_awake <= recon_clk_en;
    end
  end

  // a gate is also held open in reset, so that every unit sees the reset edge
  clock_gate u_parser_cg (
    .clk_in(core_clk),
    .enable(parser_awake | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out(parser_clk)
  );

  clock_gate u_edge_cg (
    .clk_in(core_clk),
    .enable(edge_awake | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out(edge_clk)
  );

  clock_gate u_pred_cg (
    .clk_in(core_clk),
    .enable(pred_awake | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out(pred_clk)
  );

  clock_gate u_itx_cg (
    .clk_in(core_clk),
    .enable(itx_awake | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out(itx_clk)
  );

  clock_gate u_recon_cg (
    .clk_in(core_clk),
    .enable(recon_awake | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out(recon_clk)
  );

  // interconnect
  cfg_t cfg;
  logic cfg_applied;
  logic tile_idle;
  logic parser_idle;
  logic edge_idle;
  logic pred_idle;
  logic itx_idle;
  logic recon_idle;

  logic in_ready_q;

  logic desc_valid;
  logic desc_ready;
  desc_t desc;

  logic txh_valid;
  logic txh_ready;
  txhdr_t txh;

  logic coef_valid;
  logic coef_ready;
  logic [COEFS_PER_BEAT-1:0][COEF_W-1:0] coef;

  logic ext_valid;
  logic ext_ready;
  logic [3:0][SAMPLE_W-1:0] ext_sample;

  logic edge_valid;
  logic edge_release;
  desc_t edge_desc;
  logic [EDGE_LEN-1:0][SAMPLE_W-1:0] edge_above;
  logic [EDGE_LEN-1:0][SAMPLE_W-1:0] edge_left;
  logic edge_upsample_above;
  logic edge_upsample_left;

  logic pred_valid;
  logic pred_ready;
  group_t pred_group;

  logic res_valid;
  logic res_ready;
  logic [3:0][RES_W-1:0] res;

  logic wb_valid;
  logic wb_ready;
  group_t wb_group;

  logic cfl_valid;
  logic cfl_ready;
  cfl_wr_t cfl_wr;

  logic out_valid_q;

  // a unit takes nothing in a cycle in which its clock is gated off
  logic desc_ready_unit;
  logic wb_ready_unit;
  logic ext_ready_unit;
  logic cfl_ready_unit;
  logic txh_ready_unit;
  logic coef_ready_unit;
  logic pred_ready_unit;
  logic res_ready_unit;
  assign desc_ready = desc_ready_unit & edge_awake;
  assign wb_ready = wb_ready_unit & edge_awake;
  assign ext_ready = ext_ready_unit & pred_awake;
  assign cfl_ready = cfl_ready_unit & pred_awake;
  assign txh_ready = txh_ready_unit & itx_awake;
  assign coef_ready = coef_ready_unit & itx_awake;
  assign pred_ready = pred_ready_unit & recon_awake;
  assign res_ready = res_ready_unit & recon_awake;

  assign tile_idle = parser_idle & edge_idle & pred_idle & itx_idle & recon_idle;

  // no beat moves in a cycle that samples reset
  assign in_ready = in_ready_q & parser_awake & core_rst_n;
  assign out_valid = out_valid_q & core_rst_n;

  input_parser u_parser (
    .clk(parser_clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready_q(in_ready_q),
    .in_data(in_data),
    .tile_idle(tile_idle),
    .cfg(cfg),
    .cfg_applied(cfg_applied),
    .cfg_pending(cfg_pending),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .txh_valid(txh_valid),
    .txh_ready(txh_ready),
    .txh(txh),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef(coef),
    .ext_valid(ext_valid),
    .ext_ready(ext_ready),
    .ext_sample(ext_sample),
    .idle(parser_idle),
    .clk_en(parser_clk_en)
  );

  edge_builder u_edge (
    .clk(edge_clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .cfg_applied(cfg_applied),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready_unit),
    .desc(desc),
    .edge_valid(edge_valid),
    .edge_release(edge_release),
    .edge_desc(edge_desc),
    .edge_above(edge_above),
    .edge_left(edge_left),
    .edge_upsample_above(edge_upsample_above),
    .edge_upsample_left(edge_upsample_left),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready_unit),
    .wb_group(wb_group),
    .idle(edge_idle),
    .clk_en(edge_clk_en)
  );

  predictor #(
    .LANES(LANES)
  ) u_pred (
    .clk(pred_clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .edge_valid(edge_valid),
    .edge_release(edge_release),
    .edge_desc(edge_desc),
    .edge_above(edge_above),
    .edge_left(edge_left),
    .edge_upsample_above(edge_upsample_above),
    .edge_upsample_left(edge_upsample_left),
    .ext_valid(ext_valid),
    .ext_ready(ext_ready_unit),
    .ext_sample(ext_sample),
    .cfl_valid(cfl_valid),
    .cfl_ready(cfl_ready_unit),
    .cfl_wr(cfl_wr),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_group(pred_group),
    .idle(pred_idle),
    .clk_en(pred_clk_en)
  );

  inverse_transform #(
    .LANES(LANES)
  ) u_itx (
    .clk(itx_clk),
    .rst_n(core_rst_n),
    .txh_valid(txh_valid),
    .txh_ready(txh_ready_unit),
    .txh(txh),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready_unit),
    .coef(coef),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res(res),
    .idle(itx_idle),
    .clk_en(itx_clk_en)
  );

  reconstruction u_recon (
    .clk(recon_clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready_unit),
    .pred_group(pred_group),
    .res_valid(res_valid),
    .res_ready(res_ready_unit),
    .res(res),
    .out_valid_q(out_valid_q),
    .out_ready(out_ready),
    .out_sample(out_sample),
    .out_tag(out_tag),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_group(wb_group),
    .cfl_valid(cfl_valid),
    .cfl_ready(cfl_ready),
    .cfl_wr(cfl_wr),
    .idle(recon_idle),
    .clk_en(recon_clk_en)
  );

endmodule
