source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# repair on the routed database
# slew, load, setup and hold are judged at both corners on the extracted parasitics of the route for the nets that
# the repair leaves as they were, and on an estimate from cell places for those that it makes or changes; repaired
# and new cells are legalized. Every signal wire is then taken out, the whole block is routed again globally, and
# the next stage (eco_route.tcl) routes it in detail from those guides in a session of its own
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
# parasitics
# a net that the repair leaves as it was keeps the extracted parasitics of the route; a net that it makes or changes
# is estimated from its cells' places. Without that estimate a new net had no wire at all to the repair: a buffer
# that it put on the scan enable net of the edge builder's cloned clock gates (34 loads over 85 um) left a net that
# it judged within the limit and that the next route's extraction put at 349 ps. The estimate is made for every net
# first and the extraction then replaces it on the nets that it covers; no net may change between the estimate and
# the repair, so the estimate follows the filler removal and the clock gates' sizing. (An estimate on the global
# route stops the repair: its buffer trees need a route to every pin, and the route of one buffered net reached 11 of
# its 15 pins.)
# On the placement that dr-11 routed, the platform's wire values put the slew of the pins that they estimate over
# 200 ps at a median of 0.87 of dr-11's extracted slew (0.74 at the 99th percentile, 11,833 pins); with the wire
# capacitance raised by 30%, at 1.06 (0.89 at the 99th percentile, 20,674 pins). The estimate runs with that
# capacitance.
set estimate_scale 1.3
set file [open $platform_dir/setRC.tcl r]
set scaled 0
foreach line [split [read $file] \n] {
  if {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $line -> res cap]} {
    set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $estimate_scale}]
    incr scaled
  }
}
close $file
if {$scaled != 1} {
  utl::error FLW 115 "the platform's signal wire values were not found to scale"
}
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/5_route.spef
}
utl::info FLW 117 "[sta::max_slew_violation_count] pins over their slew limit before the repair"
# the repair keeps a margin of 15% below each slew and capacitance limit against the whole new route that follows:
# between dr-11's extraction and that of the route after eco-4, the slew of pins over 200 ps moved by up to 8% at
# the 99th percentile and 22% at the 99.9th (14,671 pins), and no pin at or under 272 ps in dr-11 went over 320 ps
repair_design -slew_margin 15 -cap_margin 15
# the setup repair keeps the design repair's buffers, and the design repair runs again after it, before the hold
# buffers go in: with both repairs run once, the setup repair took out 5 buffers and left 9 predictor pins at 343 to
# 380 ps of slew
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin 3 -verbose
detailed_placement
check_placement -verbose
report_eco $report_dir/5_eco_after.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_electrical_after.txt
# no stage after this one adds a buffer, so a pin that the repair leaves over its limit stops the flow here
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
if {$slew_misses > 0 || $cap_misses > 0} {
  utl::error FLW 116 "the repair left $slew_misses pins over their slew limit and $cap_misses over their capacitance\
    limit (5_eco_electrical_after.txt)"
}

set block [ord::get_db_block]
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr touched
}
utl::info FLW 90 "$touched nets have new, moved or resized pins"

# the detailed route starts from the guides alone: an incremental detailed route can stop with DRT-1231 on a pin of
# a net that the repair did not touch, whose access point a moved neighbour took, and a second detailed_route in the
# same session inherits the first one's violations; with every wire taken out, the router finds each pin's access
# before it routes any net
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 95 "wires of $destroyed nets are taken out; the whole block is routed again in detail"

# the guides come from a new global route of the whole block, with the settings of the grt stage (which routed the
# block in 2 min 20 s); an incremental global route of the 8,394 touched nets ran on one thread for over 25 minutes
# in a probe of this stage without ending
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M3 0.50
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.10
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $report_dir/5_eco_congestion.rpt
save_stage 5_eco_grt.odb
