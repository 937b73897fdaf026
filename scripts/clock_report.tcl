set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/recon_tile/setup.tcl
foreach script [lsort [glob $root/flow/lib/*.tcl]] {
  source $script
}
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$out_dir/4_cts.odb"}]
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$root/constraints/func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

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

# one session for each corner, which reads only that corner's Liberty
if {![info exists ::env(CLOCK_CORNER)]} {
  foreach corner {ss ff} {
    set ::env(CLOCK_CORNER) $corner
    set session($corner) [open "|openroad -exit -no_init -no_splash -threads 2 [file normalize [info script]] 2>@1"]
  }
  foreach corner {ss ff} {
    set lines [split [read $session($corner)] \n]
    foreach line $lines {
      if {[regexp {^(PASS|FAIL|INFO) } $line -> verdict]} {
        puts $line
        if {$verdict eq "PASS"} {
          incr passed
        } elseif {$verdict eq "FAIL"} {
          incr failed
        }
      }
    }
    # a session also exits with 1 after a failed item, so only one that stopped short of its summary is in error
    catch {close $session($corner)}
    if {![llength [lsearch -regexp $lines {^\d+ passed, \d+ failed$}]]} {
      judge "session $corner" 0 "stopped with [join [lrange [lsearch -all -inline -not $lines {}] end-2 end] { / }]"
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

set corner $::env(CLOCK_CORNER)
if {$corner ni $corners || ![file exists $clock_db] || ($spef ne "" && ![file exists $spef])} {
  puts "FAIL inputs: corner $corner of $corners, database $clock_db, parasitics [expr {$spef eq "" ? "estimated" : $spef}]"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $clock_db
read_timing $corner
set_parasitic_estimates
read_constraints $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# clock network from the port
# clock gates pass the clock on at the same level, buffers and inverters add one
set block [ord::get_db_block]
set buffers 0
set gates 0
set sink_depths {}
set queue [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      set next $depth
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr buffers
      set next [expr {$depth + 1}]
    } else {
      lappend sink_depths $depth
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
}
set bare [llength [lsearch -all -exact $sink_depths 0]]
set sinks [llength $sink_depths]
set deepest [expr {$sinks ? [tcl::mathfunc::max {*}$sink_depths] : 0}]
# a stray sink on a bare net is left to the skew check, which measures what it costs
judge "clock tree $corner" [expr {$buffers > 0 && $sinks > 0 && $bare <= $sinks / 100}] \
  "$buffers buffers and $gates clock gates, $bare of $sinks sinks with no buffer above them (at most 1%), at most $deepest buffers deep"

# clock pin latencies
# each is taken midway between the early and the late arrival of the rising edge, which leaves out the derates
# arrivals are found on demand, so a slack query first times the whole design
worst_slack -max
set register_latency {}
set sram_latency {}
set unmeasured {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path ne "NULL" && [string match "* core_clk ^ (clock prop)*" [$path tag]]} {
      lappend arrivals [$path arrival]
    }
  }
  if {[llength $arrivals] != 2} {
    lappend unmeasured [get_full_name $pin]
    continue
  }
  set latency [list [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2 * 1e12}] [get_full_name $pin]]
  if {[[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock]} {
    lappend sram_latency $latency
  } else {
    lappend register_latency $latency
  }
}
set detail "[llength $register_latency] register and [llength $sram_latency] SRAM clock pins"
if {[llength $unmeasured]} {
  append detail ", [llength $unmeasured] with no propagated rising edge [lrange $unmeasured 0 2]"
}
judge "clock arrivals $corner" [expr {![llength $unmeasured] && [llength $register_latency] && [llength $sram_latency]}] $detail

# earliest and latest pin, mean and skew in ps
proc spread {latencies} {
  if {![llength $latencies]} {
    return {{0 none} {0 none} 0 0}
  }
  set sorted [lsort -real -index 0 $latencies]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set sum [tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]]
  return [list $low $high [expr {$sum / [llength $latencies]}] [expr {[lindex $high 0] - [lindex $low 0]}]]
}

# registers within 30 ps of their mean at every corner, as sign-off holds the port registers, so 60 ps of skew
lassign [spread $register_latency] low high register_mean skew
set outside [llength [lmap entry $register_latency {expr {abs([lindex $entry 0] - $register_mean) > 30.0 ? 1 : [continue]}}]]
judge "register clock $corner" [expr {[llength $register_latency] && $skew <= 60.0}] \
  [format "latency %.0f ps (%s) to %.0f ps (%s), mean %.0f ps, skew %.0f ps (at most 60), %d registers off the mean by over 30 ps" \
  {*}$low {*}$high $register_mean $skew $outside]
lassign [spread $sram_latency] low high sram_mean skew
puts [format "INFO SRAM clock %s: latency %.0f ps (%s) to %.0f ps (%s), mean %.0f ps, skew %.0f ps, mean %+.0f ps from the registers' (plan about -60)" \
  $corner {*}$low {*}$high $sram_mean $skew [expr {$sram_mean - $register_mean}]]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
