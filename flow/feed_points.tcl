# Bump feed points

# Lay each rail's bumps on its own grid, the second rail half a pitch along
# x, centred on the die. Each bump feeds the straps of its net that run under
# its pad, at the pad's centre line. Returns a dict of net to points
# {layer x y}, and counts bumps without a strap in the caller's failures.
proc bump_feed_points {block failures_name} {
  upvar $failures_name failures
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]

  # Collect the top straps of each supply net
  set straps {}
  foreach net_name [dict keys $::bump_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "feed_points: FAIL no net $net_name"
      incr failures
      continue
    }
    dict set straps $net_name {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $::bump_layer} {
          continue
        }
        dict lappend straps $net_name [list \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    puts "feed_points: $net_name has [llength [dict get $straps $net_name]] $::bump_layer shapes"
  }

  # Place the bumps and find the straps under each pad
  set columns [expr {int(floor(($die_x1 - $die_x0) / $::bump_pitch))}]
  set rows [expr {max(1, int(floor(($die_y1 - $die_y0) / $::bump_pitch)))}]
  set grid_x0 [expr {($die_x0 + $die_x1 - ($columns - 1) * $::bump_pitch) / 2.0}]
  set grid_y0 [expr {($die_y0 + $die_y1 - ($rows - 1) * $::bump_pitch) / 2.0}]
  puts [format "feed_points: bump pitch %.1f um per rail, pad %.1f um, %d x %d bumps per rail from (%.2f, %.2f)" \
    $::bump_pitch $::bump_pad $columns $rows $grid_x0 $grid_y0]
  set result {}
  dict for {net_name shift} $::bump_nets {
    set points {}
    if {![dict exists $straps $net_name]} {
      continue
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$grid_y0 + $row * $::bump_pitch}]
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$grid_x0 + ($column + $shift) * $::bump_pitch - $::bump_pitch / 4.0}]
        set fed 0
        foreach strap [dict get $straps $net_name] {
          lassign $strap x0 x1 y0 y1
          set centre [expr {($x0 + $x1) / 2.0}]
          if {abs($centre - $x) <= $::bump_pad / 2.0 && $y >= $y0 && $y <= $y1} {
            lappend points [list $::bump_layer $centre $y]
            incr fed
          }
        }
        if {$fed == 0} {
          puts [format "feed_points: FAIL %s bump at (%.2f, %.2f) has no strap under it" $net_name $x $y]
          incr failures
        }
      }
    }
    puts "feed_points: $net_name [llength $points] points"
    dict set result $net_name $points
  }
  return $result
}
