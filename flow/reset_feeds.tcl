# Each gate that takes core_rst_n into a single-cycle path of its own gets a buffer of its own, fed from the
# reset's input buffer at the south pin: the gates that AND the reset into an output (in_ready on the west edge,
# out_valid on the east edge), and the gates that open each unit clock gate in reset (their output drives the
# gate's ENA and, after merging and cloning, every gate of the unit).
#
# Synthesis and placement repair drive those gates from the reset's shared buffer tree, whose branches serve
# some two thousand synchronous resets. In run place-5 the in_ready gate's reset arrived through a buffer at the
# east edge (x 335 um), 632 ps after the clock against the 570 ps that the port budgets leave; after the tree the
# reset reached the edge builder's gates 900 ps after the pin (621 of 747 failing endpoints). A separate wire from
# the pin is about 210 um long to in_ready and 180 um to out_valid.
#
# Called before repair_design, which then buffers the new wires for slew and load.

proc reset_feeds_buffer_master {master_name} {
  string match "BUF*" $master_name
}

# the instance that drives a net, or "" where a port or nothing drives it
proc reset_feeds_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net at the head of a chain of buffers that ends on net
proc reset_feeds_source {net} {
  while {1} {
    set driver [reset_feeds_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![reset_feeds_buffer_master [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc feed_reset_to_gates {reset_port targets} {
  set block [ord::get_db_block]
  set reset_net [[$block findBTerm $reset_port] getNet]
  # the reset's input buffer at the pin
  set input_buffer ""
  foreach iterm [$reset_net getITerms] {
    if {[reset_feeds_buffer_master [[[$iterm getInst] getMaster] getName]]} {
      set input_buffer [$iterm getInst]
    }
  }
  if {$input_buffer eq ""} {
    utl::error FLW 90 "no input buffer on $reset_port"
  }
  set tap_net [[$input_buffer findITerm Y] getNet]
  set master [$input_buffer getMaster]
  set fed 0
  foreach target $targets {
    # from the port, or the clock gate's enable pin, back through buffers to the gate that drives it
    if {[string first / $target] < 0} {
      set net [[$block findBTerm $target] getNet]
    } else {
      set pin [$block findITerm $target]
      if {$pin eq "NULL"} {
        utl::error FLW 94 "no pin $target"
      }
      set net [$pin getNet]
    }
    set driver [reset_feeds_driver $net]
    while {$driver ne "" && [reset_feeds_buffer_master [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [reset_feeds_driver $net]
    }
    if {$driver eq ""} {
      utl::error FLW 91 "no gate drives $target"
    }
    set gate [$driver getInst]
    set reset_pin ""
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set source [reset_feeds_source [$iterm getNet]]
      if {$source eq $reset_net || $source eq $tap_net} {
        set reset_pin $iterm
      }
    }
    if {$reset_pin eq ""} {
      utl::error FLW 92 "the gate [$gate getName] at $target takes no input from $reset_port through buffers"
    }
    set name reset_feed_[string map {/ _ . _} $target]
    set buffer [odb::dbInst_create $block $master $name]
    set feed_net [odb::dbNet_create $block ${name}_net]
    $reset_pin disconnect
    $reset_pin connect $feed_net
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $feed_net
    # halfway between the pin's buffer and the gate; legalization follows
    set from [$input_buffer getLocation]
    set to [$gate getLocation]
    $buffer setLocation [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 93 "[[$reset_pin getMTerm] getName] of [$gate getName] at $target fed from $reset_port by $name"
    incr fed
  }
  return $fed
}
