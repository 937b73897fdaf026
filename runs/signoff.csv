name,figure,value
recon_tile,bench_cfl_cycles_per_block,45.57
recon_tile,bench_chain_cycles_per_block,22.92
recon_tile,bench_fi_patch_cycles,22.25
recon_tile,bench_lanes,4
recon_tile,bench_sb_cycles,20166
recon_tile,bench_split_tx_sb_cycles,17765
recon_tile,bench_tx4_latency,45
recon_tile,synth_cells,154851
