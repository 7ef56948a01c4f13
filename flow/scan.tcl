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

# Split scan units into bands of equal flop count from south to north, a
# unit at a band's edge in two, and order each band.
proc split_chains {units count} {
  set sorted [lsort -real -index 2 $units]
  set total [unit_flops $sorted]
  set chains {}
  set band {}
  set taken 0
  set index 0
  foreach unit $sorted {
    lassign $unit flops x y
    while {$index < $count - 1 && $taken + [llength $flops] >= ($index + 1) * $total / $count} {
      set head [expr {($index + 1) * $total / $count - $taken}]
      if {$head > 0} {
        lappend band [list [lrange $flops 0 [expr {$head - 1}]] $x $y]
        set flops [lrange $flops $head end]
        incr taken $head
      }
      lappend chains [order_band $band]
      set band {}
      incr index
    }
    if {[llength $flops]} {
      lappend band [list $flops $x $y]
      incr taken [llength $flops]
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
