source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

open_stage 3_gpl.odb ss
read_flow_constraints $::env(FUNC_SDC)
set_dont_use $dont_use

# cells off the supply nets until repair is done
disconnect_cell_supplies

# the reset's single-cycle terms, at the two port gates and the unit clock gates' enables, on wires of their own
# from the pin (flow/reset_feeds.tcl)
source [file dirname [info script]]/../reset_feeds.tcl
set reset_targets {in_ready out_valid}
foreach unit {parser edge pred itx recon} {
  lappend reset_targets u_${unit}_cg.u_icg/ENA
}
feed_reset_to_gates core_rst_n $reset_targets

# repair
# timing repair works on half of the failing endpoints at most, ranked by slack, so that a netlist that is far
# off does not keep it for hours (runs/placement.rst)
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 50
global_connect
detailed_placement
check_placement -verbose
check_supply
check_grid
estimate_parasitics -placement

# reports
# in mode func, with scan_en held low as its SDC holds it
set_case_analysis 0 [get_ports scan_en]
report_placement $report_dir 3_place
write_layout_boxes $out_dir/3_place.boxes
save_stage 3_place.odb

