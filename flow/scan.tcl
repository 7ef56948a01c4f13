# Scan insertion

# Swap each flop for its scan twin. The twins add SE and SI, so the instance is
# rebuilt with the same name and connections. A flop with Q gets an inverter
# behind the twin's QN, because every ASAP7 scan flop has QN only.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [$block findNet $::scan_enable_port]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} {
      continue
    }
    if {![dict exists $::scan_flop_map $cell]} {
      continue
    }
    foreach {pattern flavour} $::scan_flop_flavours {
      if {[string match $pattern [$inst getName]]} {
        set suffix ASAP7_75t_$flavour
        break
      }
    }
    set twin [$db findMaster [dict get $::scan_flop_map $cell]_$suffix]
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orientation
    $inst setLocation {*}$location
    if {$status ne "NONE"} {
      $inst setPlacementStatus $status
    }
    foreach pin {CLK D QN} {
      if {[dict exists $nets $pin]} {
        [$inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    if {[dict exists $nets Q]} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_q_inverter]
      set complement [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $complement
      [$inverter findITerm A] connect $complement
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $inverted with an inverter on Q"
}

# Return the clock port that drives a clock net, through buffers, inverters
# and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set source [$input getNet]
            break
          }
        }
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net $source
  }
  return ""
}

# Return the port or register that drives a net through buffers and inverters
proc net_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        return $driver
      }
      set inputs [lmap input [$driver getITerms] {
        expr {[$input isInputSignal] ? $input : [continue]}
      }]
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Tell whether a flop is the first stage of a synchronizer: its name says so,
# or its data comes straight from an input port or from another clock's flop.
proc first_stage {inst root} {
  if {[string match $::scan_sync_pattern [$inst getName]]} {
    return 1
  }
  set source [net_source [[$inst findITerm D] getNet]]
  if {[string match port:* $source]} {
    return 1
  }
  if {$source ne "" && [clock_root [[$source findITerm CLK] getNet]] ne $root} {
    return 1
  }
  return 0
}

# Order flops east along the upper half of a band and back west along the
# lower half, so that both chain ends lie at the west edge.
proc order_band {flops} {
  set sorted [lsort -real -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 1 [lrange $sorted $half end]]
  return [concat $upper $lower]
}

# Order the flops that one clock net drives into one shift register, each D
# driven straight by the previous flop's QN, head first. Returns nothing when
# they do not form one.
proc shift_order {insts} {
  set by_output {}
  foreach inst $insts {
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
      dict set by_output $output $inst
    }
  }
  set next {}
  set followed {}
  foreach inst $insts {
    set input [[$inst findITerm D] getNet]
    if {$input eq "NULL" || ![dict exists $by_output $input]} {
      continue
    }
    set previous [dict get $by_output $input]
    if {[dict exists $next $previous] || $previous eq $inst} {
      return {}
    }
    dict set next $previous $inst
    dict set followed $inst 1
  }
  set heads [lmap inst $insts {expr {[dict exists $followed $inst] ? [continue] : $inst}}]
  if {[llength $heads] != 1} {
    return {}
  }
  set order $heads
  while {[dict exists $next [lindex $order end]] && [llength $order] <= [llength $insts]} {
    lappend order [dict get $next [lindex $order end]]
  }
  if {[llength $order] != [llength $insts]} {
    return {}
  }
  return $order
}

# Make scan units of flops, each entry {inst x y}: the flops of one clock net
# that form one shift register become one unit in shift order at their mean
# location, so that the chain follows the register and its scan links are its
# functional links; every other flop is a unit of its own. A unit is
# {insts x y}.
proc scan_units {entries} {
  set by_clock {}
  foreach entry $entries {
    dict lappend by_clock [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  set units {}
  dict for {net group} $by_clock {
    set order {}
    if {[llength $group] > 1} {
      set order [shift_order [lmap entry $group {lindex $entry 0}]]
    }
    if {[llength $order]} {
      set x 0.0
      set y 0.0
      foreach entry $group {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      lappend units [list $order [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    } else {
      foreach entry $group {
        lappend units [list [list [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2]]
      }
    }
  }
  return $units
}

proc unit_flops {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 0]]
  }
  return $count
}

# Split scan units into bands of about equal flop count from south to north
# and order each.
proc split_chains {units count} {
  set sorted [lsort -real -index 2 $units]
  set total [unit_flops $sorted]
  set chains {}
  set band {}
  set taken 0
  set index 0
  foreach unit $sorted {
    lappend band $unit
    incr taken [llength [lindex $unit 0]]
    if {$index < $count - 1 && $taken >= ($index + 1) * $total / $count} {
      lappend chains [order_band $band]
      set band {}
      incr index
    }
  }
  lappend chains [order_band $band]
  return $chains
}

# Stitch the chains by location and connect their ends to the scan ports.
# The scan outputs are tied low in the netlist: their tie is disconnected and
# the chain's last flop drives the port's buffer.
proc stitch_scan_chains {block} {
  set dbu [$block getDbUnitsPerMicron]
  set main {}
  set ahb {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$root eq $::scan_clock_ahb} {
      lappend ahb $entry
    } else {
      if {$root ne $::scan_clock_main} {
        puts "scan: [$inst getName] has clock root '$root', chained on $::scan_clock_main"
      }
      lappend main $entry
    }
  }
  set chains [concat [split_chains [scan_units $main] $::scan_chains_clk] \
    [split_chains [scan_units $ahb] $::scan_chains_ahb]]

  set index 0
  foreach chain $chains {
    set chain [concat {*}[lmap unit $chain {lindex $unit 0}]]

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

    # Link each flop's SI to the previous QN
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$output getNet]
    }

    # Drive the scan output from the chain's end
    set port_net [port_net $block "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set tie ""
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      if {$driver ne ""} {
        set tie_cell [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie_cell getMaster] getName]]} {
          odb::dbInst_destroy $tie_cell
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
    }
    if {$tie ne ""} {
      remove_unloaded_ties $tie
    }
    puts "scan: chain $index has [llength $chain] flops,\
      [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
  }
}

# Return a port's net, made for a port that the netlist leaves unconnected
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove tie cells whose net no longer has a load
proc remove_unloaded_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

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

# Return the input pin on a chain's last net that leads to its scan output,
# through buffers
proc scan_out_load {block index end_net} {
  set net [port_net $block "scan_out\[$index\]"]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    if {[$input getNet] eq $end_net} {
      return $input
    }
    set net [$input getNet]
  }
  error "scan: no buffer from the end of chain $index to its scan output"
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
    set end_load [scan_out_load $block $index $end_net]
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

    # Within a leaf, run its units toward the next leaf
    set chain {}
    set count [llength $ordered]
    for {set position 0} {$position < $count} {incr position} {
      lassign [lindex $ordered $position] units x
      set next [expr {$position + 1 < $count ? $position + 1 : $position - 1}]
      set east [expr {$next < 0 || [lindex [lindex $ordered $next] 1] >= $x}]
      set units [lsort -real -index 1 {*}[expr {$east ? {} : {-decreasing}}] $units]
      foreach unit $units {
        lappend chain {*}[lindex $unit 0]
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
