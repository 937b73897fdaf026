source [file dirname [info script]]/recon_tile/setup.tcl
set unit $::env(UNIT)
set out_dir $::env(OUT_DIR)
foreach lib [concat [corner_libs ss] $macro_libs] {
  read_liberty $lib
}
read_verilog $out_dir/$unit.v
link_design $unit

# ideal clock and no wires, with the tile's uncertainty and derates
create_clock -name core_clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 1 > $out_dir/$unit.paths
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $out_dir/$unit.ends
report_worst_slack -max -digits 1
report_tns -digits 1

# clock gate enables, which lose the gate's own insertion delay once the tree is built
set enables {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  lappend enables [get_pins [get_full_name $gate]/ENA]
}
if {[llength $enables] > 0} {
  report_checks -path_delay max -to $enables -group_path_count 100 -endpoint_path_count 1 -format end > $out_dir/$unit.enables
  report_checks -path_delay max -to $enables -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1 > $out_dir/$unit.enable_paths
}
