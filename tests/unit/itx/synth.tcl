yosys -import
set root $::env(ROOT)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the FAKE flop libraries of the kit stop abc, and their cells are not needed here
set liberty_files {}
foreach file [glob $libdir/*_LVT_SS*] {
  if {![string match *FAKE* $file]} {
    lappend liberty_files $file
  }
}

# liberty files are read uncompressed from the build folder
set merged {}
foreach file $liberty_files {
  set name [file tail $file]
  if {[string match *.gz $file]} {
    set name [file rootname $name]
    exec gzip -dc $file > $name
  } else {
    file copy -force $file $name
  }
  lappend merged $name
}

foreach lib $merged {
  read_liberty -lib $lib
}
read_verilog -sv -lib $root/sim/fakeram_256x64.sv
read_slang $root/rtl/recon_pkg.sv $root/rtl/itx_pkg.sv $root/rtl/itx_four_point.sv $root/rtl/itx_microcode.sv \
  $root/rtl/itx_engine.sv $root/rtl/sram_256x64.sv $root/rtl/inverse_transform.sv --top inverse_transform
synth -top inverse_transform -flatten
opt_clean -purge

foreach lib $merged {
  if {[string match *SEQ* $lib]} {
    dfflibmap -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -liberty $lib
  }
}
# the weakest drive strengths are left out, as in the block flow
set abc_args {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}
foreach lib $merged {
  if {![string match *SEQ* $lib]} {
    lappend abc_args -liberty $lib
  }
}
# the default script crashes abc in &nf on this design, so the older map command is used
abc -D 780 -script {+strash;dc2;dretime;strash;dch,-f;map,-D,780;topo} {*}$abc_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o cells.txt stat
write_verilog -noattr -noexpr inverse_transform.v
