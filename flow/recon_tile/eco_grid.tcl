source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# M8 straps at half the floorplan's pitch, on the routed database
# not in the flow since the floorplan's grid carries M8 at 10.8 um; it ran in make eco at commit 0ab28da, whose
# floorplan had M8 at 21.6 um
# Sign-off's drop analysis on final-s2 read 2.73% on VDD and 2.90% on VSS against 2% (so-s2), worst by the north
# edge, where the last M8 straps of the floorplan's 21.6 um pitch lie 19 um (VDD) and 22 um (VSS) below the edge and
# the north rows draw through the thin M7 straps alone. A probe of the same analysis read 1.48% and 1.57% with the
# straps below (run record The grid's half-pitch M8 straps). Signals route on M1 to M7 only, so M8 is the supply's
# alone: a strap there, and its vias onto the M7 and M9 straps of its own net, cross no signal wire, and the route
# stays as it was. Each new strap copies the width and length of its net's straps, each via the via that the grid
# already uses at a crossing of the same two layers, centred as there. The straps come before the threshold swaps,
# whose extraction then counts their coupling to the M7 wires below: added after them, the final stage read one pin
# 0.49 ps over the slew limit at SS and setup 0.3 ps lower.
read_db $out_dir/5_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# the via that the grid places where a strap on layer bottom meets one above, with its origin's offset from the
# centre of its outline
proc crossing_via {net bottom} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom} continue
      lassign [$box getViaXY] x y
      return [list $via [expr {$x - ([$box xMin] + [$box xMax]) / 2}] [expr {$y - ([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 110 "[$net getName] has no grid via above $bottom"
}

# a strap on M8 centred at y, with a via onto every upright M7 and M9 strap of its net that it crosses in full
proc add_strap {net y} {
  global tech
  lassign [lindex [straps $net M8] 0] x_low y_low x_high y_high
  set half [expr {($y_high - $y_low) / 2}]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire [$tech findLayer M8] $x_low [expr {$y - $half}] $x_high [expr {$y + $half}] STRIPE
  set vias 0
  foreach {bottom layer} {M7 M7 M8 M9} {
    lassign [crossing_via $net $bottom] via dx dy
    foreach strap [straps $net $layer] {
      lassign $strap low_x low_y high_x high_y
      if {$low_y > $y - $half || $high_y < $y + $half} continue
      odb::dbSBox_create $swire $via [expr {($low_x + $high_x) / 2 + $dx}] [expr {$y + $dy}] STRIPE
      incr vias
    }
  }
  return $vias
}

# the highest point that a strap of a net may reach: the ends of its M7 and M9 straps
proc strap_top {net} {
  set top {}
  foreach layer {M7 M9} {
    foreach strap [straps $net $layer] {
      lappend top [lindex $strap 3]
    }
  }
  return [tcl::mathfunc::min {*}$top]
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
set centres [dict create]
set half_width [dict create]
foreach net $nets {
  set ys {}
  foreach strap [straps $net M8] {
    lappend ys [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}]
    dict set half_width [$net getName] [expr {([lindex $strap 3] - [lindex $strap 1]) / 2}]
  }
  set ys [lsort -integer -unique $ys]
  if {[llength $ys] < 2} {
    utl::error FLW 111 "[$net getName] has [llength $ys] M8 straps"
  }
  set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
  foreach a [lrange $ys 0 end-1] b [lrange $ys 1 end] {
    if {$b - $a != $pitch} {
      utl::error FLW 112 "[$net getName] M8 straps are not evenly spaced ([expr {$a / double($dbu)}], [expr {$b / double($dbu)}])"
    }
  }
  dict set centres [$net getName] $ys
}
# the mesh's spacing between a VDD and a VSS strap
set vdd_ys [dict get $centres VDD]
set vss_ys [dict get $centres VSS]
set spacing [expr {abs([lindex $vdd_ys 0] - [lindex $vss_ys 0]) - [dict get $half_width VDD] - [dict get $half_width VSS]}]

set added 0
set via_count 0
set file [open $report_dir/5_eco_grid.txt w]
foreach net $nets {
  set name [$net getName]
  set ys [dict get $centres $name]
  set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set half [dict get $half_width $name]
  set top [strap_top $net]
  foreach y $ys {
    set new [expr {$y + $pitch / 2}]
    if {$new + $half > $top} continue
    set vias [add_strap $net $new]
    puts $file [format "%s M8 strap at y %.3f um, %d vias" $name [expr {$new / double($dbu)}] $vias]
    dict lappend centres $name $new
    incr added
    incr via_count $vias
  }
}
# by the north edge: one more strap of the net whose highest strap lies lower, if it fits at the mesh's spacing
# above the other net's and below its own M7 and M9 ends
set highest [dict create]
foreach net $nets {
  dict set highest [$net getName] [tcl::mathfunc::max {*}[dict get $centres [$net getName]]]
}
lassign [expr {[dict get $highest VDD] < [dict get $highest VSS] ? {VDD VSS} : {VSS VDD}}] lower other
set net [$block findNet $lower]
set new [expr {[dict get $highest $other] + [dict get $half_width $other] + $spacing + [dict get $half_width $lower]}]
if {$new + [dict get $half_width $lower] <= [strap_top $net]} {
  set vias [add_strap $net $new]
  puts $file [format "%s M8 strap at y %.3f um, %d vias (north edge)" $lower [expr {$new / double($dbu)}] $vias]
  incr added
  incr via_count $vias
}
close $file
if {!$added} {
  utl::error FLW 113 "no M8 strap added"
}
utl::info FLW 114 "$added M8 straps and $via_count vias added to the grid"
check_grid
save_stage 5_eco_grid.odb
