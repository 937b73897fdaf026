# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they get twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# loads and drivers
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_sample[*] out_tag[*]}]
set_load 10 [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chains, south
# the tester reaches the chains through the parent's pins and wiring. A fifth of the shift period on each side
# leaves that path room, while the first and last stage of a chain need well under a nanosecond.
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# input stream, west
set_input_delay {*}$outside -max 400 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# output stream, east
set_input_delay {*}$outside -max 500 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 500 [get_ports {out_valid out_sample[*] out_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_sample[*] out_tag[*]}]

# scan enable, south
# scan_en is timed rather than held, so that its tree to every SE pin and clock gate test enable gets a budget. The
# tester changes it within a fifth of the shift period after a rising edge, as it does the scan inputs.
set_input_delay {*}$outside -max 1000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# reset, south
# core_rst_n has the budget of mode func
set_input_delay {*}$outside -max 150 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
