name,figure,value
recon_tile,bench_cfl_cycles_per_block,45.57
recon_tile,bench_chain_cycles_per_block,22.92
recon_tile,bench_fi_patch_cycles,22.25
recon_tile,bench_lanes,4
recon_tile,bench_sb_cycles,20166
recon_tile,bench_split_tx_sb_cycles,17765
recon_tile,bench_tx4_latency,2360
recon_tile,cell_area_um2,29342.8
recon_tile,core_area_um2,60468.5
recon_tile,die_area_um2,61599.9
recon_tile,excepted_endpoints,0
recon_tile,exceptions,1
recon_tile,filter_intra_patch_cycles_at_4_lanes,22.25
recon_tile,hold_slack_ns,0.000813
recon_tile,period_ns,1
recon_tile,power_mw,98.6929
recon_tile,setup_slack_ns,0.003544
recon_tile,superblock_cycles_at_4_lanes,20166
recon_tile,synth_cells,158208
recon_tile,timed_endpoints,170925
recon_tile,wire_length_um,1.67373e+06
recon_tile_vt,bench_cfl_cycles_per_block,45.57
recon_tile_vt,bench_chain_cycles_per_block,22.92
recon_tile_vt,bench_fi_patch_cycles,22.25
recon_tile_vt,bench_lanes,4
recon_tile_vt,bench_sb_cycles,20166
recon_tile_vt,bench_split_tx_sb_cycles,17765
recon_tile_vt,bench_tx4_latency,2360
recon_tile_vt,cell_area_um2,29342.8
recon_tile_vt,core_area_um2,60468.5
recon_tile_vt,die_area_um2,61599.9
recon_tile_vt,excepted_endpoints,0
recon_tile_vt,exceptions,1
recon_tile_vt,filter_intra_patch_cycles_at_4_lanes,22.25
recon_tile_vt,hold_slack_ns,0.002539
recon_tile_vt,period_ns,1
recon_tile_vt,power_mw,98.0574
recon_tile_vt,setup_slack_ns,0.003544
recon_tile_vt,superblock_cycles_at_4_lanes,20166
recon_tile_vt,synth_cells,158208
recon_tile_vt,timed_endpoints,170925
recon_tile_vt,wire_length_um,1.67373e+06
