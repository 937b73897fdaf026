source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
source [file dirname [info script]]/../report_units.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

open_stage 4_cts.odb ss
set ::clock_tree_built 1
read_flow_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# no non-default rules
# the tree builder gives the rule (double spacing) to the root net of every gated tree, 2,230 nets once the gates
# are cloned, and the router restarted its extra iterations each time it gave one of them up (GRT-0273). With the
# rule on the 1,116 buffered roots only, 31 iterations had not cleared the overflow; with none, 20 did.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 77 "non-default rule taken off $released clock nets"

# global route
# signals on M2 to M7, the clock from M4; M8 and M9 carry only the grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_grt_congestion.rpt

# repair on the global route's parasitics
# the placement estimate misses the detours that congestion forces: after grt-3 some drivers saw 50 fF and 800 ps
# slews that the tree stage had not seen. Repaired cells are legalized and only the nets that they touched are
# routed again.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 50
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_repair.rpt
global_connect
check_placement -verbose

# antennas
# the kit's technology LEF states no antenna rules, so the check finds nothing and repair runs only if it does
set antenna_nets [check_antennas -report_file $report_dir/5_grt_antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_antennas -report_file $report_dir/5_grt_antennas.txt
}

# reports
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_placement $report_dir 5_grt
report_unit_paths $report_dir/5_grt_units.txt
save_stage 5_grt.odb
