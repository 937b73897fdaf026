# each inferred gate below a unit gate moves to the unit gate's input clock, with the AND of both enables
# Below a unit gate the tree builder balances every inferred gate's branch, which left the unit gate's clock pin
# about 500 ps ahead of the registers that compute its enable (cts-2). The gated clock is the same, since both
# gates latch while the clock is low and SE is scan_en on each: CLK & latch(A | SE) & latch(B | SE) equals
# CLK & latch((A & B) | SE). The unit gate keeps the registers without an enable and the SRAM clock pins.

proc merge_clock_gates {and_master_name} {
  set block [ord::get_db_block]
  set and_master [[ord::get_db] findMaster $and_master_name]
  if {$and_master eq "NULL"} {
    utl::error FLW 70 "no master $and_master_name"
  }
  set unit_gates {}
  foreach inst [$block getInsts] {
    if {[string match {u_*_cg.u_icg} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend unit_gates $inst
    }
  }
  if {[llength $unit_gates] != 5} {
    utl::error FLW 71 "found [llength $unit_gates] unit clock gates, expected 5"
  }
  set total 0
  foreach unit_gate $unit_gates {
    set clock_net [[$unit_gate findITerm CLK] getNet]
    set unit_enable [[$unit_gate findITerm ENA] getNet]
    set gated_net [[$unit_gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $unit_enable eq "NULL" || $gated_net eq "NULL"} {
      utl::error FLW 72 "[$unit_gate getName] is not fully connected"
    }
    set merged 0
    set kept 0
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $unit_gate} continue
      if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        incr kept
        continue
      }
      set bank_enable_iterm [$inst findITerm ENA]
      set bank_enable [$bank_enable_iterm getNet]
      if {$bank_enable eq "NULL"} {
        utl::error FLW 73 "[$inst getName] has no enable"
      }
      set name "[$inst getName]_unit_enable"
      set and [odb::dbInst_create $block $and_master $name]
      # a net named as an instance is misread from SPEF and netlists
      set net [odb::dbNet_create $block ${name}_out]
      [$and findITerm A] connect $bank_enable
      [$and findITerm B] connect $unit_enable
      [$and findITerm Y] connect $net
      $bank_enable_iterm disconnect
      $bank_enable_iterm connect $net
      $iterm disconnect
      $iterm connect $clock_net
      incr merged
    }
    utl::info FLW 74 "[$unit_gate getName]: $merged inferred gates merged, $kept sinks kept"
    incr total $merged
  }
  if {$total == 0} {
    utl::error FLW 75 "no inferred clock gate below a unit gate"
  }
  return $total
}
