source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# detailed route of the repaired block, in a session of its own, from the guides that the repair stage kept
# (eco.tcl takes every signal wire out); any error of the router stops the stage
open_stage 5_eco_grt.odb ss
if {![grt::have_routes]} {
  utl::error FLW 96 "5_eco_grt.odb holds no global route"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1

# fillers after the wires, each threshold flavour with its own, as in the route stage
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

check_antennas -report_file $report_dir/5_eco_antennas.txt
save_stage 5_eco.odb
