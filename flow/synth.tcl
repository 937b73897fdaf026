yosys -import
source [file dirname [info script]]/recon_tile/setup.tcl
set out_dir $::env(OUT_DIR)

foreach lib [concat [corner_libs ss] $macro_libs] {
  read_liberty -lib $lib
}

read_slang --top $design --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $design

# keep the units apart through mapping so that cells can be counted by unit
foreach unit $units {
  setattr -set keep_hierarchy 1 $design/c:$unit
}

# generic passes without ABC, adders as prefix trees and no full-adder cells
# Every register of the RTL keeps its own name and bits, since sign-off pairs the netlist's registers with the RTL's
# by name. No register here has an initial value, and -keepdc then stops opt_merge from merging registers that are
# equal by construction and opt_dff and wreduce from dropping those that only load a constant.
# There is no fsm pass, so state registers keep their encoding.
yosys proc
flatten
opt_expr -keepdc
opt_clean

# memories as register arrays, before any optimisation
# memory_dff would fold registers into the read ports, and opt_mem would renumber the bits of narrowed words.
memory_collect
memory_map

opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
opt -fast -full -keepdc
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc

# clock gates from register enables
# ASAP7 has no flop with an enable, so a bank written under an enable would otherwise need a hold mux per bit.
# the gates' SE pins are tied low here and joined to scan_en with the chains.
clockgate -pos ICGx1_ASAP7_75t_$primary_tag ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt -purge -keepdc
yosys rename -wire {t:$_*DFF*}

# flops
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, timing driven
setundef -zero
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $file "set_load 3.9"
close $file
abc -D $clock_period -constr $constraints {*}[concat {*}[lmap lib [corner_libs ss] {list -liberty $lib}]] {*}$dont_use_args
splitnets
opt_clean -purge

# clock gates that logic optimisation left with an enable of 1 are taken out, since a gate held open passes
# no rising edge in OpenSTA and would leave its registers untimed
set map $out_dir/icg_constant.v
set file [open $map w]
puts $file "module ICGx1_ASAP7_75t_$primary_tag (input ENA, input SE, input CLK, output GCLK);"
puts $file "  parameter _TECHMAP_CONSTMSK_ENA_ = 0;"
puts $file "  parameter _TECHMAP_CONSTVAL_ENA_ = 0;"
puts $file "  wire _TECHMAP_FAIL_ = !(_TECHMAP_CONSTMSK_ENA_ && _TECHMAP_CONSTVAL_ENA_);"
puts $file "  assign GCLK = CLK;"
puts $file "endmodule"
close $file
techmap -map $map t:ICGx1_ASAP7_75t_$primary_tag
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# public names carry the unit's prefix through flattening into every report
yosys rename -enumerate -pattern g%
setattr -unset keep_hierarchy $design/c:*
flatten -noscopeinfo
opt_clean -purge
check -assert -mapped

# cells and area by unit
# macros are split from the logic by their lines in the same report, since every stat reads the Liberty files again
set liberty_args [concat {*}[lmap lib [concat [corner_libs ss] $macro_libs] {list -liberty $lib}]]
proc count_cells {liberty_args selection} {
  set text [tee -q -s result.string stat {*}$liberty_args {*}$selection]
  set cells 0
  set area 0.0
  regexp {(\d+)\s+\S+\s+cells} $text -> cells
  regexp {Chip area for [^:]*:\s*([0-9.]+)} $text -> area
  set macros 0
  set macro_area 0.0
  foreach {line count type} [regexp -all -inline -line {^\s*(\d+)\s+\S+\s+(fakeram\S+)$} $text] {
    incr macros $count
    set macro_area [expr {$macro_area + $count * [rtlil::get_attr -mod -string $type area]}]
  }
  return [list [expr {$cells - $macros}] [expr {$area - $macro_area}] $macros $macro_area]
}
set report [open $out_dir/synth_cells.txt w]
puts $report [format "%-8s %8s %12s %7s %12s" unit cells cell_um2 macros macro_um2]
set rest [list $design/c:*]
foreach unit [concat $units top] {
  if {$unit eq "top"} {
    set selection $rest
  } else {
    set selection [list $design/c:$unit.*]
    lappend rest $design/c:$unit.* %d
  }
  puts $report [format "%-8s %8d %12.1f %7d %12.1f" [string map {u_ ""} $unit] {*}[count_cells $liberty_args $selection]]
}
puts $report [format "%-8s %8d %12.1f %7d %12.1f" total {*}[count_cells $liberty_args [list $design/c:*]]]
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
