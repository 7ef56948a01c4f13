# Scan chain order by clock leaf

# Return the flop whose SI a net drives, through buffers and inverter pairs,
# or "" at the end
proc scan_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set deeper {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
          lappend ::scan_path_cells $inst
          lappend deeper [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $deeper
  }
  return ""
}

# Return the flops of one chain from its scan input, in chain order
proc trace_chain {block index} {
  set net [port_net $block "scan_in\[$index\]"]
  set flops {}
  set seen {}
  set ::scan_path_cells {}
  while {[set inst [scan_next $net]] ne ""} {
    if {[dict exists $seen $inst]} {
      error "scan: chain $index loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Return the clock net of the tree's leaf that a flop hangs from, through its
# clock gate and the gate's buffer
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[string match $::clock_gate_pattern $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] && [gate_driven [[$driver findITerm A] getNet]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

# Tell whether a clock gate drives a net
proc gate_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $::clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Return the input pin of the first cell on the way from a chain's last net
# to its scan output that serves the scan output alone, and whether an odd
# number of inverters lies before it. The cells before that pin may also
# drive logic, so they stay on the old end.
proc scan_out_load {block index end_net} {
  set net [port_net $block "scan_out\[$index\]"]
  set cells {}
  for {set depth 0} {$depth < 16 && $net ne $end_net} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $end_net} {
    error "scan: no buffer from the end of chain $index to its scan output"
  }
  set top 0
  for {set position 1} {$position < [llength $cells]} {incr position} {
    set output [[[lindex $cells $position] findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set top $position
  }
  set inverted 0
  foreach cell [lrange $cells [expr {$top + 1}] end] {
    if {[string match INV* [[$cell getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
  return [list [[lindex $cells $top] findITerm A] $inverted]
}

# Mean location of scan units, weighted by their flops
proc unit_centre {units} {
  set x 0.0
  set y 0.0
  set count 0
  foreach unit $units {
    set weight [llength [lindex $unit 0]]
    set x [expr {$x + [lindex $unit 1] * $weight}]
    set y [expr {$y + [lindex $unit 2] * $weight}]
    incr count $weight
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Order each chain again once the clock tree is built, keeping its flops and
# its ends: the flops of one leaf of the tree follow each other, those of one
# clock gate within them, so that a scan link crosses from one leaf to
# another only once per leaf, and shift registers keep their shift order.
# The leaves are taken along the chain's band as the stitching takes flops.
proc restitch_by_leaf {block} {
  set dbu [$block getDbUnitsPerMicron]
  set total [expr {$::scan_chains_clk + $::scan_chains_ahb}]
  set crossings 0
  for {set index 0} {$index < $total} {incr index} {
    set flops [trace_chain $block $index]
    if {[llength $flops] == 0} {
      error "scan: chain $index has no flops"
    }
    set start_net [[[lindex $flops 0] findITerm SI] getNet]
    set end_net [[[lindex $flops end] findITerm QN] getNet]
    lassign [scan_out_load $block $index $end_net] end_load inverted
    # Units by leaf, each leaf as a band item at its centre
    set entries [lmap inst $flops {
      lassign [$inst getLocation] x y
      list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }]
    set by_leaf {}
    foreach unit [scan_units $entries] {
      dict lappend by_leaf [clock_leaf [lindex [lindex $unit 0] 0]] $unit
    }
    set items [lmap {leaf units} $by_leaf {
      list $units {*}[unit_centre $units]
    }]
    set ordered [order_band $items]

    # Within a leaf, take the flops of each clock gate together, the gates
    # in turn toward the next leaf and the leaf's own flops last. A gate
    # delays its flops' clock by about 20 ps, and two gates differ by a few,
    # so a link from a leaf flop into a gated one, or to and fro between
    # gates, would miss hold, and one from a gate to the leaf gains it.
    set chain {}
    set count [llength $ordered]
    for {set position 0} {$position < $count} {incr position} {
      lassign [lindex $ordered $position] units x
      set next [expr {$position + 1 < $count ? $position + 1 : $position - 1}]
      set east [expr {$next < 0 || [lindex [lindex $ordered $next] 1] >= $x}]
      set direction [expr {$east ? {} : {-decreasing}}]
      set by_net {}
      foreach unit $units {
        set flop [lindex [lindex $unit 0] 0]
        dict lappend by_net [[$flop findITerm CLK] getNet] $unit
      }
      set leaf_net [clock_leaf [lindex [lindex [lindex $units 0] 0] 0]]
      set groups [lmap {net group} $by_net {
        expr {$net eq $leaf_net ? [continue] : [list $group {*}[unit_centre $group]]}
      }]
      foreach group [lsort -real -index 1 {*}$direction $groups] {
        foreach unit [lsort -real -index 1 {*}$direction [lindex $group 0]] {
          lappend chain {*}[lindex $unit 0]
        }
      }
      if {[dict exists $by_net $leaf_net]} {
        foreach unit [lsort -real -index 1 {*}$direction [dict get $by_net $leaf_net]] {
          lappend chain {*}[lindex $unit 0]
        }
      }
    }
    incr crossings [expr {$count - 1}]

    # Keep synchronizer flops off the chain's end
    set root [expr {$index < $::scan_chains_clk ? $::scan_clock_main : $::scan_clock_ahb}]
    set last [expr {[llength $chain] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![first_stage [lindex $chain $position] $root]} {
        break
      }
    }
    if {$position != $last} {
      set end [lindex $chain $position]
      set chain [lreplace $chain $position $position]
      lappend chain $end
    }

    # Link again and move the scan output's buffer to the new end
    set previous $start_net
    foreach inst $chain {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$output getNet]
    }
    $end_load disconnect
    if {$inverted} {
      set name "scan_out_inverter_$index"
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] $name]
      $inverter setLocation {*}[[$end_load getInst] getLocation]
      $inverter setPlacementStatus PLACED
      set inverted_net [odb::dbNet_create $block "${name}_out"]
      [$inverter findITerm A] connect $previous
      [$inverter findITerm Y] connect $inverted_net
      set previous $inverted_net
    }
    $end_load connect $previous
    if {[llength [trace_chain $block $index]] != [llength $flops]} {
      error "scan: chain $index lost flops in its new order"
    }
    remove_unloaded_cells
    puts "scan: chain $index ordered again by leaf: [llength $chain] flops on $count leaves"
  }
  puts "scan: $crossings scan links cross from one leaf to another"
}

# Remove the buffers and inverters passed on the old links that no longer
# drive anything
proc remove_unloaded_cells {} {
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach inst [lsort -unique $::scan_path_cells] {
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
      } else {
        lappend kept $inst
      }
    }
    set ::scan_path_cells $kept
  }
}
