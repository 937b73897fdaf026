source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# parasitics of the routed database for the repair after routing
# the extraction runs in a session of its own and nothing is saved from it, since the database that extraction has
# read loses the router's patches when it is written
open_stage 5_route.odb ss
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef.tmp
file rename -force $out_dir/5_route.spef.tmp $out_dir/5_route.spef
