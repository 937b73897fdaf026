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

# detailed route
# ROUTE_END_ITER bounds the router's passes, for a first whole pass whose violations are to be known rather than
# cleared; by default the router runs until it has no violation left or gives up
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
  utl::info FLW 71 "detailed routing stops after pass $::env(ROUTE_END_ITER)"
}
detailed_route -output_drc $report_dir/5_route_drc.rpt -output_maze $out_dir/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$end_iter

# fillers after the wires, without decaps, which can break spacing to wires placed before them
# with 212,092 fillers and decaps in the database, detailed routing on 14 threads outgrew the machine's 47 GB
# each threshold flavour needs its own, since a gap takes the implant of the cells beside it
set fillers {}
foreach vt $vt_list {
  foreach kind {FILLER FILLERxp5} {
    lappend fillers ${kind}_ASAP7_75t_$vt_tag($vt)
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply

check_antennas -report_file $report_dir/5_route_antennas.txt
save_stage 5_route.odb
