# clock gates cloned by location, so that no gate drives more than a few leaf clusters
# A unit gate keeps 66 to 4,119 registers spread over its unit, and the tree below it was up to 300 ps deeper than
# below an inferred gate, which the builder did not balance (registers at 457 to 702 ps in the first tree after the
# gates were merged). Each clone shares the gate's clock, enable and test enable, and takes one group of registers.

# split sinks at the median of their longer side until no group holds more than the limit
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc clone_clock_gates {limit} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $limit} continue
    set groups [split_sinks $sinks $limit]

    # the first group stays on the gate, which moves to its centre
    set index 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$index == 0} {
        $gate setLocation $centre_x $centre_y
        incr index
        continue
      }
      set name "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      # a net named as an instance is misread from SPEF and netlists
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $centre_x $centre_y
      $clone setPlacementStatus PLACED
      incr index
      incr clones
    }
  }
  utl::info FLW 76 "$clones clock gate clones, at most $limit registers a gate"
  return $clones
}
