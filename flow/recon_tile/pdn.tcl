add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, straps and mesh
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 21.6 -offset 2.0
# M8 carries no signal, so its straps run at the M9 pitch: at 21.6 um the north rows, under the SRAMs' draw, drew
# through the M7 straps alone over up to 22 um and dropped 2.7 to 2.9%. The pattern starts with VDD and is offset
# so that each rail's last strap lies within 7 um of the north edge: with the last VSS strap 10 um below it, a
# probe of the drop read 1.98% on VSS (run record The grid's half-pitch M8 straps).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.6 -nets {VDD VSS}
# at half the M8 pitch every 16 um bump pad covers an M9 strap of its own rail; at 21.6 um two of each
# rail's seven bump columns found none, and the drop over the transpose stacks reached 4.9%
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# the default via arrays break V6 and V8 spacing in the deck, so their cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# their supply runs on M4 stripes under an M1 to M4 obstruction, so M5 straps cross each macro
define_pdn_grid -name sram -macro -cells $macro_names -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
