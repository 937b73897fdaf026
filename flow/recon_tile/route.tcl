source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

open_stage 5_grt.odb ss
if {![grt::have_routes]} {
  utl::error FLW 70 "5_grt.odb holds no global route"
}

# fillers and decaps go in before the wires, since decaps placed after routing can break spacing to them
set fillers {}
foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers ${kind}_ASAP7_75t_$primary_tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply

# detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt -output_maze $out_dir/5_route_maze.log \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/5_route_antennas.txt
save_stage 5_route.odb
