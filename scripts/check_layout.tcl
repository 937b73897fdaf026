set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/recon_tile/setup.tcl
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$out_dir/3_gpl.odb"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$out_dir/1_synth.v"}]
set eco [expr {[info exists ::env(VT_ECO)] && $::env(VT_ECO) ne "" && $::env(VT_ECO) ne "0"}]

set passed 0
set failed 0
proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

foreach file [list $layout_db $netlist] {
  if {![file exists $file]} {
    puts "FAIL inputs: $file is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
}

if {[catch {read_db $layout_db} message]} {
  puts "FAIL inputs: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# areas in the database
# fillers and decaps are CORE SPACER, taps CORE WELLTAP
set placed_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + [area $master]}] }
    CORE_WELLTAP { set tap_area [expr {$tap_area + [area $master]}] }
    CORE_SPACER { }
    default { set placed_area [expr {$placed_area + [area $master]}] }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# standard cells of the synthesized netlist
set synth_area 0.0
set unknown {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\S+\s+\($} $line -> name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    lappend unknown $name
  } elseif {![$master isBlock]} {
    set synth_area [expr {$synth_area + [area $master]}]
  }
}
close $file

# utilization
# the outline is sized so that the synthesized cells, the taps and the SRAMs fill 54% of the core. The height is
# rounded to whole rows and the width to sites, and the taps are estimated before they exist, which together move
# the figure by well under half a point.
set outline [expr {100.0 * ($synth_area + $tap_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_area + $tap_area + $macro_area) / $core_area}]
set detail [format "%.1f%% at the outline (54 +-0.5), %.1f%% as placed, over a core of %.0f um2" $outline $placed $core_area]
if {[llength $unknown]} {
  append detail ", netlist cells missing from the database [lrange [lsort -unique $unknown] 0 4]"
}
judge utilization [expr {![llength $unknown] && $synth_area > 0 && abs($outline - 54.0) <= 0.5}] $detail
puts [format "INFO areas: synthesized cells %.0f, placed cells %.0f, taps %.0f, SRAMs %.0f, rows %.0f um2 (core less SRAMs and halos)" \
  $synth_area $placed_area $tap_area $macro_area $row_area]
puts [format "INFO rows: standard cells fill %.1f%% at the outline and %.1f%% as placed" \
  [expr {100.0 * $synth_area / $row_area}] [expr {100.0 * $placed_area / $row_area}]]

# outline
# the core is twice as wide as it is high before rounding, and the rounding moves the ratio by under 0.5%
set aspect [expr {double([$core dx]) / [$core dy]}]
judge aspect [expr {abs($aspect - 2.0) <= 0.02}] \
  [format "core %.2f x %.2f um, %.3f wide to 1 high (2 +-0.02), die %.3f" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $aspect [expr {double([$die dx]) / [$die dy]}]]

# pin sides
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr count
  if {[string match in_* $name]} {
    set side west
  } elseif {[string match out_* $name]} {
    set side east
  } elseif {[regexp {^(core_clk|core_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
    set side south
  } else {
    lappend misplaced "$name (no side)"
    continue
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} continue
    lappend boxes {*}[$pin getBoxes]
  }
  set ok [llength $boxes]
  foreach box $boxes {
    switch $side {
      west { set ok [expr {$ok && [$box xMin] == [$die xMin]}] }
      east { set ok [expr {$ok && [$box xMax] == [$die xMax]}] }
      south { set ok [expr {$ok && [$box yMin] == [$die yMin]}] }
    }
  }
  if {!$ok} {
    lappend misplaced "$name (not $side)"
  }
}
set detail "[expr {$count - [llength $misplaced]}] of $count signal pins on their edge"
if {[llength $misplaced]} {
  append detail ", off it [lrange $misplaced 0 4]"
}
judge "pin sides" [expr {$count > 0 && ![llength $misplaced]}] $detail

# threshold voltage mix
# every standard cell of the netlist counts, tie cells included. Taps, fillers and decaps are physical only and
# are left out.
set cells 0
set flavour_count(L) 0
set flavour_count(R) 0
set flavour_count(SL) 0
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    incr flavour_count($tag)
  } else {
    lappend odd [$master getName]
  }
}
foreach tag {L R SL} {
  set share($tag) [expr {$cells ? 100.0 * $flavour_count($tag) / $cells : 0.0}]
}
set mix [format "SLVT %.1f%% (at most 35), RVT %.1f%%, LVT %.1f%% of %d cells" $share(SL) $share(R) $share(L) $cells]
if {[llength $odd]} {
  append mix " and [llength $odd] of no known flavour [lrange [lsort -unique $odd] 0 2]"
}
judge "vt mix" [expr {$cells > 0 && ![llength $odd] && $share(SL) <= 35.0}] $mix
if {$eco} {
  judge "rvt floor" [expr {$cells > 0 && $share(R) >= 30.0}] [format "RVT %.1f%% of cells (at least 30)" $share(R)]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
