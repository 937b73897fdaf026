set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow_dir/recon_tile/setup.tcl
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
set_thread_count $::env(THREADS)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set start_db [setting VT_START_DB build/$design/final.odb]
set start_spef [setting VT_START_SPEF [file rootname $start_db].spef]
set out_db [setting VT_OUT_DB build/$design/vt/final.odb]
set started [clock seconds]

# closed database with its parasitics at every corner
set out_dir [file dirname $start_db]
open_stage [file tail $start_db] $corners
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
set ::clock_tree_built 1
read_flow_constraints [setting FUNC_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]

# slack in ps that a swap may not take a path below; a path already under it may not lose more than the tolerance
set setup_margin 10.0
set hold_margin 3.0
set tolerance 0.01
# a pin already over its slew or capacitance limit may lose 0.5 ps or fF, which covers slew carried over more stages
# than the search for culprits walks back
set electrical_tolerance 0.5
set max_tries 2
set revert_passes 20

# delay after a swap over the delay before, at SS, from the kit's inverters, gates and flops
set slowdown(SL,R) 1.55
set slowdown(SL,L) 1.2
set slowdown(L,R) 1.28

# census and measures
proc flavour_count {} {
  set count [dict create cells 0 L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    dict incr count cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict incr count $tag
    }
  }
  return $count
}

# standard-cell leakage in W; design_power gives internal, switching, leakage and total for the whole design, then
# for sequential, combinational, clock, macro and pad cells
proc cell_leakage {} {
  set power [sta::design_power [sta::find_scene tt]]
  return [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]
}

# worst slack, total negative slack and failing endpoints at a corner; worst_slack -corner read stale values once
# cells had been swapped, so the figures come from the path ends
proc slack_summary {corner delay} {
  set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0] slack]
  set total 0.0
  set count 0
  foreach end [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 -group_path_count 1000000] {
    set total [expr {$total + [get_property $end slack]}]
    incr count
  }
  return [list $worst $total $count]
}

proc timing_summary {} {
  lassign [slack_summary ss max] setup setup_tns setup_ends
  lassign [slack_summary ff min] hold hold_tns hold_ends
  return [dict create setup $setup setup_tns $setup_tns setup_ends $setup_ends hold $hold hold_tns $hold_tns hold_ends $hold_ends]
}

# pins over their slew or capacitance limit, with the worst slack of each
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(?:\S+\s+)*?(-[\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} continue
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

# endpoints under a slack, each with its worst path end
proc endpoints_under {corner delay limit} {
  set found {}
  foreach end [find_timing_paths -corner $corner -path_delay $delay -slack_max $limit -group_path_count 1000000] {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $found $pin] || [get_property $end slack] < [get_property [dict get $found $pin] slack]} {
      dict set found $pin $end
    }
  }
  return $found
}

set before_count [flavour_count]
set before_leakage [cell_leakage]
set before_timing [timing_summary]
utl::info FLW 100 "before: [dict get $before_count SL] SLVT, [dict get $before_count L] LVT, [dict get $before_count R] RVT of [dict get $before_count cells] cells; leakage [format %.1f [expr {$before_leakage * 1e6}]] uW at TT; setup [format %.1f [dict get $before_timing setup]] ps at SS, hold [format %.1f [dict get $before_timing hold]] ps at FF; [expr {[clock seconds] - $started}] s"

# floors
# an endpoint keeps the margin, or its own slack where that was already under the margin
set floor(max) {}
dict for {pin end} [endpoints_under ss max $setup_margin] {
  dict set floor(max) $pin [get_property $end slack]
}
set floor(min) {}
dict for {pin end} [endpoints_under ff min $hold_margin] {
  dict set floor(min) $pin [get_property $end slack]
}
set electrical_floor [electrical_violators]
utl::info FLW 101 "[dict size $floor(max)] endpoints under the setup margin at SS, [dict size $floor(min)] under the hold margin at FF, [dict size $electrical_floor] pins over a slew or capacitance limit, [expr {[clock seconds] - $started}] s"

# registers on the leaf of a port budget's reference pin keep their masters: a swap there moves the reference's clock
# arrival, and with it every input and output delay, while no failing path shows the cause
set reference_cells {}
foreach key [array names ::clock_arrival::chosen] {
  set pins [[$::clock_arrival::chosen($key) net] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_top_level_port]} {
      dict set reference_cells [get_full_name [$pin instance]] 1
    }
  }
  $pins finish
}

# candidates
# clock buffers and inverters, clock gates, ties, taps, fillers, decaps and the SRAMs keep their masters. Cells go by
# their timing names, which the database holds with escaped brackets.
set block [ord::get_db_block]
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] ne "CORE" || [string match ICG* $master_name] || [$inst isDoNotTouch]} continue
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master_name -> base tag]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
  set pins {}
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} continue
    set net [$iterm getNet]
    set output [$iterm isOutputSignal]
    if {[sta::is_clock $pin]} {
      set clock_cell [expr {$clock_cell || $output}]
    } elseif {$output && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    } elseif {$output || [$master isSequential]} {
      lappend pins $pin
    }
  }
  if {$clock_cell || ![llength $pins]} continue
  set name [get_full_name [[lindex $pins 0] instance]]
  if {[dict exists $reference_cells $name]} continue
  lappend candidates $name
  set cell($name) [list $inst $base $tag $pins]
  set tries($name) 0
}
utl::info FLW 102 "[llength $candidates] cells may take a higher threshold, [dict size $reference_cells] on reference leaves keep theirs, [expr {[clock seconds] - $started}] s"

# worst setup slack through a cell, from its outputs and a register's data pins
proc cell_slack {name} {
  set worst 1e30
  foreach pin [lindex $::cell($name) 3] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {name tag} {
  lassign $::cell($name) inst base
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$tag]
}

# swapped cells that a failing endpoint may blame
# for setup, the swapped cells on the path are taken back in order of the delay that each added until the deficit
# is covered; hold and paths with no swapped cell of their own blame swapped loads on the path's nets, the clock
# nets of the launching and capturing registers among them, since a flop's clock pin moves its leaf's arrival
proc path_culprits {end delay deficit} {
  upvar #0 round_swaps round_swaps slowdown slowdown
  set on_path {}
  set nets {}
  set drivers {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_driver]} {
      lappend drivers $pin
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set nets [get_full_name $net] $net
    }
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {[dict exists $round_swaps $name] && [$pin is_driver] && $previous ne ""} {
        lassign [dict get $round_swaps $name] from to
        set gain [expr {($arrival - $previous) * (1.0 - 1.0 / $slowdown($from,$to))}]
        if {![dict exists $on_path $name] || [dict get $on_path $name] < $gain} {
          dict set on_path $name $gain
        }
      } elseif {[dict exists $round_swaps $name] && ![dict exists $on_path $name]} {
        dict set on_path $name 0.0
      }
    }
    set previous $arrival
  }
  set start [get_property $end startpoint]
  if {[sta::is_clock $start] && [$start net] ne "NULL"} {
    dict set nets [get_full_name [$start net]] [$start net]
  }
  set clock_path [$end target_clk_path]
  if {$clock_path ne "NULL"} {
    foreach pin [$clock_path pins] {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set loads {}
  dict for {net_name net} $nets {
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $round_swaps $name] && ![dict exists $on_path $name]} {
        dict set loads $name 1
      }
    }
    $pins finish
  }
  if {$delay eq "max" && [dict size $on_path]} {
    set covered 0.0
    set chosen {}
    foreach {name gain} [lsort -real -decreasing -stride 2 -index 1 $on_path] {
      lappend chosen $name
      set covered [expr {$covered + $gain}]
      if {$covered >= $deficit} break
    }
    return $chosen
  }
  if {[dict size $loads]} {
    return [dict keys $loads]
  }
  if {[dict size $on_path]} {
    return [dict keys $on_path]
  }

  # a pin's slew is the worst over all of its cell's inputs, so a swap in a side input's fan-in slows the path too
  set side {}
  foreach pin $drivers {
    foreach name [fanin_swaps $pin] {
      dict set side $name 1
    }
  }
  return [dict keys $side]
}

# swapped cells on a pin's net and up to three stages before it, which set the pin's slew and load
proc fanin_swaps {pin} {
  upvar #0 round_swaps round_swaps
  set found {}
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    return $found
  }
  set nets [list [$pin net]]
  for {set stage 0} {$stage < 4 && [llength $nets]} {incr stage} {
    set next {}
    foreach net $nets {
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_top_level_port]} continue
        set inst [$other instance]
        set name [get_full_name $inst]
        if {[dict exists $round_swaps $name]} {
          dict set found $name 1
        }
        if {$stage < 3 && [$other is_driver]} {
          set inputs [$inst pin_iterator]
          while {[$inputs has_next]} {
            set input [$inputs next]
            if {[$input is_load] && [$input net] ne "NULL"} {
              lappend next [$input net]
            }
          }
          $inputs finish
        }
      }
      $pins finish
    }
    set nets $next
  }
  return [dict keys $found]
}

# every endpoint or pin that the round's swaps took under its floor, with the cells to blame
proc round_failures {} {
  upvar #0 floor floor setup_margin setup_margin hold_margin hold_margin tolerance tolerance \
    electrical_floor electrical_floor electrical_tolerance electrical_tolerance
  set failures [dict create max 0 min 0 electrical 0]
  set culprits {}
  foreach {corner delay margin} [list ss max $setup_margin ff min $hold_margin] {
    dict for {pin end} [endpoints_under $corner $delay $margin] {
      set limit $margin
      if {[dict exists $floor($delay) $pin]} {
        set limit [expr {min($margin, [dict get $floor($delay) $pin])}]
      }
      set slack [get_property $end slack]
      if {$slack >= $limit - $tolerance} continue
      dict incr failures $delay
      set blamed [path_culprits $end $delay [expr {$limit - $slack}]]
      if {![llength $blamed]} {
        utl::info FLW 108 "$delay slack [format %.3f $slack] ps at $pin against [format %.3f $limit] blames no swap"
      }
      foreach name $blamed {
        dict set culprits $name 1
      }
    }
  }
  dict for {pin_name slack} [electrical_violators] {
    if {[dict exists $electrical_floor $pin_name] && $slack >= [dict get $electrical_floor $pin_name] - $electrical_tolerance} continue
    dict incr failures electrical
    foreach name [fanin_swaps [sta::find_pin $pin_name]] {
      dict set culprits $name 1
    }
  }
  return [list $failures [dict keys $culprits]]
}

proc take_back {names} {
  upvar #0 round_swaps round_swaps
  foreach name $names {
    swap $name [lindex [dict get $round_swaps $name] 0]
    dict unset round_swaps $name
  }
}

# rounds by slack
# each round swaps every cell with at least the round's setup slack, and takes back the swaps that failing paths
# blame until none fails, or where none is to blame the half picked with the least slack; a cell that was taken
# back tries once more in a later round, SLVT then only to LVT
set kept(SL,R) 0
set kept(SL,L) 0
set kept(L,R) 0
set round_log {}
foreach threshold {120 50 20} {
  set round_start [clock seconds]
  set round_swaps {}
  set picked {}
  foreach name $candidates {
    if {$tries($name) < $max_tries} {
      set slack [cell_slack $name]
      if {$slack >= $threshold} {
        lappend picked [list $name $slack]
      }
    }
  }
  set picked [lmap pair [lsort -real -index 1 $picked] {lindex $pair 0}]
  foreach name $picked {
    set from [lindex $cell($name) 2]
    set to [expr {$from eq "SL" && $tries($name) ? "L" : "R"}]
    swap $name $to
    dict set round_swaps $name [list $from $to]
    incr tries($name)
  }
  set tried [dict size $round_swaps]

  set taken_back 0
  for {set pass 1} {$pass <= $revert_passes} {incr pass} {
    lassign [round_failures] failures culprits
    set failed [tcl::mathop::+ {*}[dict values $failures]]
    if {!$failed} break
    utl::info FLW 103 "threshold $threshold ps, pass $pass: [dict get $failures max] setup, [dict get $failures min] hold and [dict get $failures electrical] slew or capacitance failures blame [llength $culprits] of [dict size $round_swaps] swaps"
    if {![llength $culprits]} {
      set culprits [lrange [lmap name $picked {expr {[dict exists $round_swaps $name] ? $name : [continue]}}] 0 [expr {[dict size $round_swaps] / 2}]]
      utl::info FLW 107 "threshold $threshold ps: no swap is to blame, so the half with the least slack is taken back"
    }
    take_back $culprits
    incr taken_back [llength $culprits]
  }
  if {$failed} {
    utl::warn FLW 104 "threshold $threshold ps: $failed failures remain after pass $pass, so the whole round is taken back"
    incr taken_back [dict size $round_swaps]
    take_back [dict keys $round_swaps]
    lassign [round_failures] failures culprits
    if {[tcl::mathop::+ {*}[dict values $failures]]} {
      utl::error FLW 105 "failures remain after the round was taken back: $failures"
    }
  }

  dict for {name pair} $round_swaps {
    lassign $pair from to
    incr kept($from,$to)
    set cell($name) [lreplace $cell($name) 2 2 $to]
    set tries($name) $max_tries
  }
  set seconds [expr {[clock seconds] - $round_start}]
  lappend round_log [list $threshold $tried $taken_back [dict size $round_swaps] $seconds]
  utl::info FLW 106 "threshold $threshold ps: $tried swapped, $taken_back taken back, [dict size $round_swaps] kept, $seconds s"
}

set after_count [flavour_count]
set after_leakage [cell_leakage]
set after_timing [timing_summary]
set after_electrical [dict size [electrical_violators]]

# SLVT left in each unit
set slvt_units {}
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && [[$inst getMaster] getType] eq "CORE"} {
    dict incr slvt_units [unit_of [$inst getName]]
  }
}

# database, DEF for the GDS, netlist
set out_dir [file dirname $out_db]
file mkdir $out_dir/reports
save_stage [file tail $out_db]
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# report
proc mix_line {label count tag} {
  format "%-28s %8d %5.1f%%" $label [dict get $count $tag] [expr {100.0 * [dict get $count $tag] / [dict get $count cells]}]
}
set report [open $out_dir/reports/vt_swap.txt w]
puts $report "start $start_db"
puts $report "parasitics $start_spef"
puts $report ""
puts $report [format "%-28s %15s %15s" "cells by flavour" before after]
foreach {label tag} {SLVT SL LVT L RVT R} {
  puts $report "[mix_line $label $before_count $tag] [string range [mix_line {} $after_count $tag] 28 end]"
}
puts $report [format "%-28s %8d %15d" "standard cells" [dict get $before_count cells] [dict get $after_count cells]]
puts $report ""
puts $report [format "%-28s %12.1f uW %12.1f uW (%+.1f%%)" "leakage at TT" [expr {$before_leakage * 1e6}] \
  [expr {$after_leakage * 1e6}] [expr {100.0 * ($after_leakage - $before_leakage) / $before_leakage}]]
foreach {label key} {"worst setup at SS, ps" setup "setup TNS at SS, ps" setup_tns "setup failing endpoints" setup_ends \
  "worst hold at FF, ps" hold "hold TNS at FF, ps" hold_tns "hold failing endpoints" hold_ends} {
  set digits [expr {[string match *_ends $key] ? "%15.0f %15.0f" : "%15.1f %15.1f"}]
  puts $report [format "%-28s $digits" $label [dict get $before_timing $key] [dict get $after_timing $key]]
}
puts $report [format "%-28s %15d %15d" "slew or capacitance pins" [dict size $electrical_floor] $after_electrical]
puts $report ""
puts $report "swaps kept: SLVT to RVT $kept(SL,R), SLVT to LVT $kept(SL,L), LVT to RVT $kept(L,R)"
puts $report "margins: setup $setup_margin ps at SS, hold $hold_margin ps at FF, mode func with scan_en free"
puts $report "SLVT left by unit: [join [lmap {unit count} [lsort -stride 2 -index 0 $slvt_units] {string cat $unit " " $count}] {, }]"
puts $report ""
puts $report [format "%10s %8s %8s %8s %8s" threshold swapped back kept seconds]
foreach row $round_log {
  puts $report [format "%10s %8d %8d %8d %8d" {*}$row]
}
puts $report ""
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $out_dir/reports/vt_swap.txt]
