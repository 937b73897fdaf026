source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# parasitics of the routed database for the repair after routing, or of the Vt ECO's database for the hand-off
# the extraction runs in a session of its own and nothing is saved from it, since the database that extraction has
# read loses the router's patches when it is written
set db [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "5_route.odb"}]
set spef $out_dir/[file rootname $db].spef
open_stage $db ss
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.tmp
file rename -force $spef.tmp $spef
