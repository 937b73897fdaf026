source [file dirname [info script]]/setup.tcl
foreach script [lsort [glob [file dirname [info script]]/../lib/*.tcl]] {
  source $script
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

open_stage 3_place.odb ss
read_flow_constraints $::env(FUNC_SDC)
set_dont_use $dont_use
set block [ord::get_db_block]

# SRAM clock pins leave their nets while the tree is built
# the builder would put the seven macros on a tree of their own, clocked well ahead of the registers. Each is
# hung afterwards on the tree of its own unit's clock gate, one level above the leaves.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set gate ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set gate [$other getInst]
    }
  }
  $iterm disconnect
  lappend sram_pins [list $iterm $gate]
}
utl::info FLW 60 "[llength $sram_pins] SRAM clock pins held off the tree"

# tree
# M5 wire for the clock, whose resistance is under half of the platform's estimate
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
disconnect_cell_supplies
set clock_buffers [lmap size {4 8 12 16f} {format BUFx%s_ASAP7_75t_%s $size $primary_tag}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# scan chains in the order of the tree, before any parasitics are estimated on the old chains
source [file dirname [info script]]/../scan_restitch.tcl
estimate_parasitics -placement

# SRAM clock pins on the register tree
# each pin joins the tree net near it whose driver arrives closest to 60 ps before the registers' mean. An SRAM
# then launches its read data early and captures its inputs with that much more hold margin.
proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found core_clk]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $found core_clk]] 0] * 1e12}]
}
utl::info FLW 65 [format "registers at %.0f ps on average" [mean_clock_arrival core_clk]]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# the tree below a gate: every clock buffer that its output reaches
proc tree_below {gate} {
  set found {}
  set front [list [[output_of $gate] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUFx* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        lappend found $inst
        lappend next $out
      }
    }
    set front $next
  }
  return $found
}

# registers at a macro's signal pins, through buffers that repair put in
proc sram_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set front [list [list $iterm [$iterm getNet]]]
    for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
      set ahead {}
      foreach pair $front {
        lassign $pair from net
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {$other eq $from} continue
          set inst [$other getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] || [string match DFF* $master]} {
            if {[[$other getMTerm] getName] ne "CLK"} {
              lappend found $inst
            }
            continue
          }
          if {![string match BUFx* $master] || $inst eq $macro} continue
          # follow a buffer away from the macro
          if {[$iterm isInputSignal] && [$other isOutputSignal]} {
            set input [$inst findITerm A]
            lappend ahead [list $input [$input getNet]]
          } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
            set output [$inst findITerm Y]
            lappend ahead [list $output [$output getNet]]
          }
        }
      }
      set front $ahead
    }
  }
  return [lsort -unique $found]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_tag]
set sram_index 0
foreach entry $sram_pins {
  lassign $entry iterm gate
  set sram [[$iterm getInst] getName]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]

  # a buffer of its own at the pin, which the legalizer moves clear of the macro
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$sram_index"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr sram_index

  # the target: 60 ps ahead of the registers that drive its inputs and take its outputs
  set latencies {}
  foreach flop [sram_registers [$iterm getInst]] {
    set latency [pin_latency "[$flop getName]/CLK"]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {[llength $latencies] == 0} {
    utl::error FLW 64 "$sram has no register at its pins"
  }
  set sram_target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - 60.0}]

  # the candidate drivers with their latencies
  set candidates {}
  foreach inst [concat [list $gate] [tree_below $gate]] {
    set output [[[output_of $inst] getMTerm] getName]
    set latency [pin_latency "[$inst getName]/$output"]
    if {$latency eq ""} continue
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend candidates [list [[$inst findITerm $output] getNet] $latency $distance]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 63 "no clock net with a latency near $sram"
  }

  # the aim moves by each try's error, so that wire and buffer delays need no model
  set aim [expr {$sram_target - 25.0}]
  for {set try 0} {$try < 3} {incr try} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate source latency distance
      set cost [expr {abs($latency - $aim) + $distance / 5.0}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $source
      }
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    set error [expr {[pin_latency "$sram/clk"] - $sram_target}]
    utl::info FLW 61 [format "%s/clk from %s: %+.0f ps from its target of %.0f ps" $sram [$best getName] $error $sram_target]
    if {abs($error) < 10.0} break
    set aim [expr {$aim - $error}]
  }
}
estimate_parasitics -placement

# constraints again, now that budgets count from the built tree
set ::clock_tree_built 1
read_flow_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $sram_pins {
  set name "[[[lindex $entry 0] getInst] getName]/clk"
  utl::info FLW 62 [format "%s at %.0f ps" $name [pin_latency $name]]
}
report_clock_skew -digits 1

save_stage 4_1_tree.odb

# repair
# the SRAMs' inputs want 50 ps of hold at every corner, and the margin covers the fast corner's derate
repair_timing -setup -repair_tns 50
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_connect
detailed_placement
check_placement -verbose
check_supply
estimate_parasitics -placement

# reports
set_case_analysis 0 [get_ports scan_en]
report_placement $report_dir 4_cts
source [file dirname [info script]]/../report_units.tcl
report_unit_paths $report_dir/4_cts_units.txt
report_clock_skew -digits 1 > $report_dir/4_cts_skew.txt
write_layout_boxes $out_dir/4_cts.boxes
save_stage 4_cts.odb
