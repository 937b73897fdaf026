source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# setup repair on the repaired route by threshold swaps alone
# make eco repairs on the parasitics of the route before it, and the nets that it routes again come out longer or
# shorter than it estimated: after eco-2 the final stage read -21.4 ps at SS on the lane tap selects (TNS -0.111 ns).
# A cell and its faster-threshold twin share outline and pins in this kit, so swaps need neither placement nor
# routing, and the route stays as the router left it. Four sessions, on the repaired route:
# - extract: extraction of that route (a database that extraction has read loses the router's patches when
#   written, so nothing is saved from it);
# - skew: that extraction at SS alone, and the list of clock buffers whose every register lies early (below);
# - swap: that extraction at SS and FF, the listed clock buffers to RVT, swaps of cells on failing setup paths to a
#   faster threshold, setup and hold at both corners before and after (with 3 ps of margin, since a first trial ended
#   at +0.4 ps on 20 swaps), and the list of swaps; nothing is saved, since the global router, which follows every
#   swap through a database callback, must have its incremental mode open (without it the session stopped with
#   signal 11 in GlobalRouter::addDirtyNet), and a database written after closing it had unrouted nets
# - apply: the listed swaps on the repaired route, read afresh, which is then saved whole
set step $::env(ECO_SWAP_STEP)

# clock buffers on early branches go to the slowest threshold
# Sign-off held the port registers within 50 ps of their mean arrival at SS and found four of them 59.6 ps early
# (so-s2): the edge builder's left store, whose two leaf buffers and their root, all LVT, clock 27 registers at 395 ps
# against a mean of 455 ps. A probe of the same timing read those registers 12.9 ps later at SS, and 4.2 ps at FF,
# with the three buffers at RVT. A buffer qualifies when every register below it, through buffers and clock gates,
# arrives more than 40 ps before the mean of all registers at SS, and no SRAM lies below it; each arrival is taken
# midway between the rising edge's early and late arrival, as the clock report takes it. The swap stage applies the
# list before its setup repair, takes back each listed buffer that delays the capture clock of a failing hold path
# more than its launch clock, slows cells on the hold paths that are left (below), and stops if hold still fails at
# either corner.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend arrivals [$path arrival]
  }
  return [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2 * 1e12}]
}
if {$step eq "skew"} {
  open_stage 5_eco.odb ss
  read_spef $out_dir/5_eco.spef
  set ::clock_tree_built 1
  read_flow_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  worst_slack -max
  set block [ord::get_db_block]
  # every register's arrival, and the latest register and any SRAM below each clock cell
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set limit [expr {$mean - 40.0}]
  proc below {inst} {
    global skew_latest skew_macro
    set name [$inst getName]
    if {[info exists skew_latest($name)]} {
      return
    }
    set skew_latest($name) -1e9
    set skew_macro($name) 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[[$sink getMaster] isBlock]} {
          set skew_macro($name) 1
        } elseif {[regexp {^(ICG|BUF|HB|INV|CKINV)} $master]} {
          below $sink
          set skew_latest($name) [expr {max($skew_latest($name), $skew_latest([$sink getName]))}]
          set skew_macro($name) [expr {$skew_macro($name) || $skew_macro([$sink getName])}]
        } else {
          set pin_name "[$sink getName]/[[$iterm getMTerm] getName]"
          set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $pin_name]]]
          if {$pin ne "" && [dict exists $::arrivals [get_full_name $pin]]} {
            set skew_latest($name) [expr {max($skew_latest($name), [dict get $::arrivals [get_full_name $pin]])}]
          }
        }
      }
    }
  }
  set file [open $out_dir/5_eco_skew.txt.tmp w]
  set listed 0
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    below [$iterm getInst]
  }
  foreach name [lsort [array names skew_latest]] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV).*_ASAP7_75t_(L|SL)$} $master]} continue
    if {$skew_macro($name) || $skew_latest($name) < -1e8 || $skew_latest($name) >= $limit} continue
    puts $file [list $name $master [format %.1f $skew_latest($name)]]
    incr listed
  }
  close $file
  file rename -force $out_dir/5_eco_skew.txt.tmp $out_dir/5_eco_skew.txt
  utl::info FLW 104 [format "%d clock buffers listed, every register below them before %.1f ps (register mean %.1f ps at SS)" \
    $listed $limit $mean]
  exit
}
if {$step eq "extract"} {
  open_stage 5_eco.odb ss
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_eco.spef.tmp
  file rename -force $out_dir/5_eco.spef.tmp $out_dir/5_eco.spef
  exit
}
if {$step eq "apply"} {
  read_db $out_dir/5_eco.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set file [open $out_dir/5_eco_swap.txt r]
  set swapped 0
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old || [set master [$db findMaster $new]] eq "NULL"} {
      utl::error FLW 99 "listed swap '$line' does not match the repaired route"
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 100 "swap '$line' failed"
    }
    incr swapped
  }
  close $file
  if {![design_is_routed]} {
    utl::error FLW 101 "some nets are not routed after the swaps"
  }
  utl::info FLW 102 "$swapped listed swaps applied"
  save_stage 5_eco_swap.odb
  exit
}

open_stage 5_eco.odb {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/5_eco.spef
}
set ::clock_tree_built 1
read_flow_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
# scan flops are barred from synthesis only; their threshold twins are the same cell
set_dont_use [lsearch -all -inline -not -exact $dont_use SDF*]

proc report_swap {file_name} {
  set file [open $file_name w]
  foreach corner {ss ff} {
    puts $file "$corner setup worst slack [format %.1f [worst_slack -corner $corner -max]] ps,\
      total [format %.1f [total_negative_slack -corner $corner -max]] ps"
    puts $file "$corner hold worst slack [format %.1f [worst_slack -corner $corner -min]] ps,\
      total [format %.1f [total_negative_slack -corner $corner -min]] ps"
  }
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict incr count $tag
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  foreach tag {SL L R} {
    set n [expr {[dict exists $count $tag] ? [dict get $count $tag] : 0}]
    puts $file "cells $tag $n ([format %.2f [expr {100.0 * $n / $cells}]]% of $cells)"
  }
  close $file
}

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
report_swap $report_dir/5_eco_swap_before.txt
global_route -start_incremental

# the skew step's clock buffers, to their slowest threshold, ahead of the setup repair
set file [open $out_dir/5_eco_skew.txt r]
set listed [dict create]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  if {$inst eq "" || [get_property $inst ref_name] ne $master || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
    utl::error FLW 105 "listed clock buffer '$line' does not match the repaired route"
  }
  replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_R] 0]
  dict set listed [[sta::sta_to_db_inst $inst] getName] [list $inst $master]
}
close $file

# a listed buffer that delays the capture clock of a failing hold path more than its launch clock goes back to its
# threshold: the clock cells from a register's clock pin up to the root, through buffers, inverters and clock gates
proc clock_cells {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
  }
  return $cells
}
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -quiet -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}
set reverted 0
for {set round 1} {$round <= 4} {incr round} {
  set failing 0
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 \
        -endpoint_path_count 1] {
      incr failing
      set capture [clock_pin_of [get_property $path endpoint]]
      if {$capture eq ""} continue
      set start [get_property $path startpoint]
      set launch_cells {}
      if {![get_property $start is_port]} {
        set launch_cells [clock_cells $start]
      }
      foreach name [clock_cells $capture] {
        if {![dict exists $listed $name] || $name in $launch_cells} continue
        lassign [dict get $listed $name] inst master
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        dict unset listed $name
        incr reverted
      }
    }
  }
  if {!$failing} break
}
set skew_swaps [dict size $listed]

# hold that the listed buffers do not explain: the launch register of each failing hold path goes to its next slower
# threshold (SLVT to LVT, LVT to RVT) if the setup slack at its outputs is at least 50 ps, in rounds while a round
# finds one; like every swap here it moves no cell and changes no wire. The whole new route after make eco's margin
# repair left 21 endpoints at FF under 0 ps before any swap (worst -6.1 ps), each fed by a launch register at LVT
# through hold buffers or gates already at RVT.
set hold_setup_floor 50.0
set hold_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  # the launch registers of a round are listed before any other query of the timer, since a setup slack read or a
  # swap leaves the paths of the list stale (reading them then stopped the session on an assertion)
  set starts [dict create]
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 \
        -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      set inst [get_cells -of_objects $start]
      dict set starts [get_full_name $inst] $inst
    }
  }
  set picks [dict create]
  foreach inst [dict values $starts] {
    if {![regexp {_ASAP7_75t_(SL|L)$} [get_property $inst ref_name]]} continue
    set slack 1e30
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set value [get_property $output slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
    if {$slack >= $hold_setup_floor} {
      dict set picks [get_full_name $inst] $inst
    }
  }
  set swaps 0
  foreach inst [dict values $picks] {
    regexp {^(.*)_ASAP7_75t_(SL|L)$} [get_property $inst ref_name] -> base tag
    set slower [expr {$tag eq "SL" ? "L" : "R"}]
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]
    if {$twin eq ""} continue
    replace_cell $inst [lindex $twin 0]
    incr swaps
  }
  utl::info FLW 118 "hold round $round: $swaps cells to a slower threshold"
  incr hold_swaps $swaps
  if {!$swaps} break
}
foreach corner {ss ff} {
  set slack [worst_slack -corner $corner -min]
  if {$slack < 0} {
    utl::error FLW 106 [format "hold fails at %s (%.1f ps) with %d clock buffers at RVT, %d taken back" $corner $slack \
      $skew_swaps $reverted]
  }
}
utl::info FLW 108 "$reverted listed clock buffers taken back to their threshold for hold"
utl::info FLW 107 "$skew_swaps clock buffers on early branches to RVT"
utl::info FLW 119 "$hold_swaps cells to a slower threshold for hold"
repair_timing -setup -sequence vt_swap -setup_margin 3 -verbose

# slew: the driver of each pin over its limit goes to its fastest-threshold twin, whose stronger drive sharpens the
# edge on the same wire (final-s1 left 64 pins at SS over 320 ps, worst 366 ps, on nets that make eco's buffers did
# not reach); a driver already at the fastest threshold stays, and hold at both corners is reported after
proc slew_drivers {} {
  global report_dir
  set drivers {}
  report_check_types -max_slew -violators > $report_dir/5_eco_swap_slew.txt
  set file [open $report_dir/5_eco_swap_slew.txt r]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # the report prints bus brackets bare, which a pattern would read as a character class
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach d $driver {
      dict set drivers [get_full_name [$d instance]] [$d instance]
    }
  }
  return [dict values $drivers]
}
# rounds repeat while they find a driver to swap, at most four (a probe's first round took 64 pins to 12 on 9 swaps)
set slew_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set swaps 0
  # the timer's instances are used throughout, since its names escape bus brackets where the database's do not
  foreach inst [slew_drivers] {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} continue
    replace_cell $inst [lindex $twin 0]
    incr swaps
  }
  utl::info FLW 103 "slew round $round: $swaps drivers swapped to the fastest threshold"
  incr slew_swaps $swaps
  if {!$swaps} break
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_swap_electrical_after.txt
report_swap $report_dir/5_eco_swap_after.txt

set list {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 95 "threshold swap added instance $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {[regsub {_(SL|L|R)$} $old {}] ne [regsub {_(SL|L|R)$} $new {}]} {
      utl::error FLW 96 "threshold swap changed $name from $old to $new, another cell"
    }
    lappend list [list $name $old $new]
  }
}
if {[dict size $before] != [llength [[ord::get_db_block] getInsts]]} {
  utl::error FLW 97 "threshold swap removed instances"
}
set file [open $out_dir/5_eco_swap.txt.tmp w]
foreach entry $list {
  puts $file $entry
}
close $file
file rename -force $out_dir/5_eco_swap.txt.tmp $out_dir/5_eco_swap.txt
utl::info FLW 98 "[llength $list] cells swapped, $skew_swaps of them clock buffers to RVT"
