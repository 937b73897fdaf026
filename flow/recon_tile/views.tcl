source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
file mkdir $view_dir
set_thread_count $::env(THREADS)

# one corner in each session, so that no view takes another corner's delays
# the views come from the delivered database, the Vt ECO's, with its own extraction
set corner $::env(VIEW_CORNER)
set from $::env(VIEW_FROM)
open_stage $from/final.odb $corner
read_spef $out_dir/$from/final.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# the clock port's driving cell would be counted into every arc of the model
set_drive 0 [get_ports core_clk]
write_timing_model -library_name recon_tile_$corner $view_dir/recon_tile_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/recon_tile.lef
  write_sdc -no_timestamp $view_dir/recon_tile.sdc
  file copy -force $out_dir/$from/final.v $view_dir/recon_tile.v
  file copy -force $out_dir/$from/final.spef $view_dir/recon_tile.spef
  file copy -force $out_dir/$from/final.gds $view_dir/recon_tile.gds
}
