source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# repair on the routed database
# slew, load, setup and hold are judged on the extracted parasitics of the route at both corners; repaired and new
# cells are legalized, the wires of every net whose pins changed or moved are taken out, and only those nets are
# routed again, globally and then in detail
open_stage 5_route.odb {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/5_route.spef
}
set ::clock_tree_built 1
read_flow_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# every net's pins with their cells' places and masters, to find the nets that the repair touched: a resized cell
# keeps its place but not its pin shapes, so the old wires of its nets may no longer end on an access point of its
# pins (eco-1 compared places only, so the nets of the 289 cells that its repair resized, by its log, kept their old
# wires; Vt swaps among them keep their pin shapes and are routed again all the same)
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]\
        [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc report_eco {file_name} {
  set file [open $file_name w]
  puts $file "setup worst slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
  puts $file "hold worst slack [format %.1f [worst_slack -min]] ps, total [format %.1f [total_negative_slack -min]] ps"
  puts $file "max slew violations [sta::max_slew_violation_count]"
  puts $file "max capacitance violations [sta::max_capacitance_violation_count]"
  close $file
}
report_eco $report_dir/5_eco_before.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_electrical_before.txt

set before [net_pins]
remove_fillers
global_route -start_incremental

# the cloned gates that clock the SRAMs drive each macro's clock pin over a long wire, and as ICGx1 their outputs
# reached 392 ps of slew against 320 (grt-7); repair may not resize clock gates, so they are sized up here
# (a gate is one of them if its output reaches a macro's clock pin; the tree stage has built them as ICGx3 since
# the SRAM clones were named _clone_900 and up, and named _sram_N before)
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match ICGx1_* [$master getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  foreach iterm [$gclk getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx3_} [$master getName]]]
      break
    }
  }
}
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 3 -verbose
detailed_placement
check_placement -verbose
report_eco $report_dir/5_eco_after.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_electrical_after.txt

set block [ord::get_db_block]
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 90 "$touched nets with new, moved or resized pins are routed again"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# the detailed router can stop with DRT-1231 on a pin of a net that the repair did not touch, whose access point a
# moved neighbour took (eco-1 stopped so on u_edge.edge_above\[1384\]$_DFF_P_/SE); that net's wires are taken out
# too and the route runs again, at most four more times. The error that reaches Tcl carries only its code, so the
# pin is read from the router's last such line in the stage's log; any other error, or a pin that cannot be found,
# stops the stage
proc access_pin_from_log {} {
  global out_dir
  set log_name $out_dir/logs/5_eco.log
  if {![file readable $log_name]} {
    return ""
  }
  set file [open $log_name r]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$pins eq ""} {
    return ""
  }
  return [lindex $pins end]
}
set attempts 0
set retried {}
while {[catch {detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1} message]} {
  incr attempts
  if {$attempts > 4 || ![string match *DRT-1231* $message]} {
    utl::error FLW 91 "detailed route of the repair failed: $message"
  }
  set pin_name [access_pin_from_log]
  if {$pin_name eq "" || $pin_name in $retried} {
    utl::error FLW 92 "detailed route of the repair stopped with DRT-1231, and no new pin was found in the log"
  }
  lappend retried $pin_name
  set pin [$block findITerm $pin_name]
  if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} {
    utl::error FLW 93 "detailed route of the repair stopped on pin $pin_name, which has no net to route again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::warn FLW 94 "pin $pin_name lost its access point: net [$net getName] is routed again (attempt [expr {$attempts + 1}])"
}

set fillers {}
foreach vt $vt_list {
  foreach kind {FILLER FILLERxp5} {
    lappend fillers ${kind}_ASAP7_75t_$vt_tag($vt)
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply
save_stage 5_eco.odb
