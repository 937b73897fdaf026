{
  "top": "recon_tile",
  "files": [
    "rtl/recon_pkg.sv",
    "rtl/itx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/edge_array.sv",
    "rtl/edge_builder.sv",
    "rtl/edge_corner_store.sv",
    "rtl/edge_left_store.sv",
    "rtl/edge_writeback.sv",
    "rtl/input_parser.sv",
    "rtl/inverse_transform.sv",
    "rtl/itx_engine.sv",
    "rtl/itx_four_point.sv",
    "rtl/itx_microcode.sv",
    "rtl/pred_cfl.sv",
    "rtl/pred_cfl_write.sv",
    "rtl/pred_dir_lane.sv",
    "rtl/pred_directional.sv",
    "rtl/pred_fi_patch.sv",
    "rtl/pred_filter_intra.sv",
    "rtl/pred_nd_dc.sv",
    "rtl/pred_nd_smooth_weight.sv",
    "rtl/pred_nondirectional.sv",
    "rtl/predictor.sv",
    "rtl/recon_tile.sv",
    "rtl/reconstruction.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "recon_tile_tb",
    "files": [
      "tb/recon_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=filter_intra",
      "+test=txfm",
      "+test=modes",
      "+test=split_tx",
      "+test=chains_cfl",
      "+test=mono_edge",
      "+test=frame1080",
      "+test=config_change",
      "+test=sb128",
      "+test=stalls +case=split_tx +seed=3",
      "+test=reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/recon_tile/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "superblock_cycles_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification"
    ]
  }
}
