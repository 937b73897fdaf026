yosys -import
source [file dirname [info script]]/recon_tile/setup.tcl
set unit $::env(UNIT)
set out_dir $::env(OUT_DIR)

foreach lib [concat [corner_libs ss] $macro_libs] {
  read_liberty -lib $lib
}
read_slang --top $unit {*}$::env(RTL_FILES)
hierarchy -check -top $unit

# the same mapping as the tile's synthesis
synth -top $unit -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
clockgate -pos ICGx1_ASAP7_75t_$primary_tag ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt -purge
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $file "set_load 3.9"
close $file
abc -D $clock_period -constr $constraints {*}[concat {*}[lmap lib [corner_libs ss] {list -liberty $lib}]] {*}$dont_use_args
opt_clean -purge

# registers named after the signals they drive, for path reports
yosys rename -src t:DFF* t:ICG*
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
write_verilog -noattr -noexpr $out_dir/$unit.v
tee -o $out_dir/$unit.stat stat
