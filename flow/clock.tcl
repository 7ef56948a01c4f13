# Clock trunk

set ::trunk_instances {}
set ::sram_leaf_count 0

# Return the macro outlines, grown by a clearance, as x and y spans in um
proc macro_spans {block clearance} {
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list \
        [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box xMax] / double($dbu) + $clearance}] \
        [expr {[$box yMin] / double($dbu) - $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
    }
  }
  return $spans
}

# Move a point out of any macro span, to the nearer side in x
proc clear_of_macros {x y spans} {
  foreach span $spans {
    lassign $span x0 x1 y0 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return $x
}

# Place one trunk buffer near a point, clear of the macros
proc trunk_buffer {block name x y spans} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::trunk_buffer_master]
  set x [clear_of_macros $x $y $spans]
  set x [expr {$x - [$master getWidth] / 2.0 / $dbu}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x / 0.054) * 54}] [expr {round($y / 0.270) * 270}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_instances $inst
  return $inst
}

# Return the net on a buffer's output, made on first use
proc drive_net {block driver} {
  set net [[$driver findITerm Y] getNet]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create $block "[$driver getName]_out"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# Run the trunk from a buffer to a point in equal pieces, each ending in a buffer
proc trunk_segment {block driver x y pieces spans name} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getLocation] from_x
  set from_x [expr {$from_x / double($dbu)}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set point [expr {$from_x + ($x - $from_x) * $piece / $pieces}]
    set label [expr {$piece == $pieces ? $name : "${name}_repeater$piece"}]
    set buffer [trunk_buffer $block $label $point $y $spans]
    [$buffer findITerm A] connect [drive_net $block $driver]
    set driver $buffer
  }
  return $driver
}

# Return the pieces that a trunk run of some length needs
proc trunk_pieces {length} {
  return [expr {max(1, int(ceil($length / $::trunk_span)))}]
}

# Split the trunk into two halves per level and return the tap buffers. Both
# halves get the same number of repeaters from the nominal length, because a
# node moved off a macro must not unbalance them.
proc trunk_split {block node x0 x1 y levels spans} {
  if {$levels == 0} {
    return [list $node]
  }
  set taps {}
  set pieces [trunk_pieces [expr {($x1 - $x0) / 4.0}]]
  set middle [expr {($x0 + $x1) / 2.0}]
  foreach {side low high} [list west $x0 $middle east $middle $x1] {
    set x [expr {($low + $high) / 2.0}]
    set child [trunk_segment $block $node $x $y $pieces $spans "[$node getName]_$side"]
    lappend taps {*}[trunk_split $block $child $low $high $y [expr {$levels - 1}] $spans]
  }
  return $taps
}

proc trunk_cells {} {
  return $::trunk_instances
}

# Move every sink of a clock net to the tap nearest in x and return the tap nets
proc move_sinks_to_taps {block clock_net taps} {
  set dbu [$block getDbUnitsPerMicron]
  set tap_nets {}
  set tap_x {}
  foreach tap $taps {
    lappend tap_nets [drive_net $block $tap]
    lappend tap_x [expr {[lindex [$tap getLocation] 0] / double($dbu)}]
  }
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $::trunk_instances $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set best 0
    for {set index 1} {$index < [llength $taps]} {incr index} {
      if {abs([lindex $tap_x $index] - $x) < abs([lindex $tap_x $best] - $x)} {
        set best $index
      }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $best]
  }
  return $tap_nets
}

# List the tree buffers that drive register clock pins, with their places
proc leaf_buffers {block} {
  set gated [gated_buffers $block]
  set buffers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
          && ![dict exists $gated $driver]} {
        dict set buffers $driver [$driver getLocation]
      }
    }
  }
  return $buffers
}

# Collect the buffers of the trees below clock gates, which an SRAM must not
# hang on: they pass the clock only while their gate is enabled
proc gated_buffers {block} {
  set gated {}
  set nets {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![dict exists $gated $inst]} {
        dict set gated $inst 1
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $gated
}

# Clock an SRAM from a buffer beside the leaf buffer nearest its clock pin,
# driven from the same net and placed at the pin, so that it sees the
# registers' latency without loading their leaf.
proc hang_on_leaf {block buffers pin} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {buffer location} $buffers {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set name "[$best getName]_sram[incr ::sram_leaf_count]"
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] $name]
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $pin connect $net
  return $copy
}

# Drive a clock gate's registers from a buffer at their centre
proc buffer_gate_output {block gate} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set name "[$gate getName]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_gate_buffer] $name]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block "${name}_out"]
  $buffered_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  return $buffer
}

# Take out the root buffer that the tree builder puts behind each tap, so
# that the tap drives the tree's first level itself: the tap is a trunk
# buffer and needs no second stage. Returns how many were taken out.
proc remove_tap_roots {block tap_nets} {
  set removed 0
  foreach tap_net $tap_nets {
    set loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
      continue
    }
    set root_net [[$root findITerm Y] getNet]
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tap_net
      }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr removed
  }
  return $removed
}
