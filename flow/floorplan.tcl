# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc region_of {name} {
  foreach {rule region} $::region_rules {
    if {[regexp $rule $name -> index]} {
      return [expr {$region eq "lane" ? "lane$index" : $region}]
    }
  }
  return ""
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
set inst_region {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict set inst_region $inst [region_of [$inst getName]]
  }
}

# Synthesis names only registers by their module, so other cells join the
# group that most of their neighbours belong to, over a few passes.
for {set pass 0} {$pass < 4} {incr pass} {
  set votes {}
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] > 16 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set regions {}
    set pending {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![dict exists $inst_region $inst]} {
        continue
      }
      set region [dict get $inst_region $inst]
      if {$region eq ""} {
        lappend pending $inst
      } else {
        lappend regions $region
      }
    }
    foreach inst $pending {
      foreach region $regions {
        dict incr votes "$inst $region"
      }
    }
  }
  set best {}
  dict for {key count} $votes {
    lassign $key inst region
    if {![dict exists $best $inst] || [lindex [dict get $best $inst] 1] < $count} {
      dict set best $inst [list $region $count]
    }
  }
  dict for {inst choice} $best {
    dict set inst_region $inst [lindex $choice 0]
  }
}
foreach region $region_order {
  dict set region_area $region 0.0
}
dict for {inst region} $inst_region {
  if {$region eq ""} {
    set region west
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
foreach region $region_order {
  puts [format "floorplan: region %-8s %9.1f um2" $region [dict get $region_area $region]]
}

# Derive the die from the target utilization. The die has the aspect ratio
# and the core lies the ring margin inside it, so the die height solves
# (ratio * height - 2 * margin) * (height - 2 * margin) = core area.
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set sides [expr {2.0 * $core_margin * ($aspect_ratio + 1)}]
set constant [expr {4.0 * $core_margin * $core_margin - $core_area}]
set exact_height [expr {($sides + sqrt($sides * $sides - 4.0 * $aspect_ratio * $constant)) / (2.0 * $aspect_ratio)}]

# Snap the core to whole rows and the die width to whole sites
set core_height [snap [expr {$exact_height - 2 * $core_margin}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [snap [expr {$die_height * $aspect_ratio}] $site_width]
set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.6f (%+.2e off %.1f)" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width / $die_height - $aspect_ratio}] $aspect_ratio]
puts [format "floorplan: core %.3f x %.3f um, %.1f um2 against %.1f um2 needed, utilization %.2f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the die of the released boundary, which integration has taken
set boundary_file $flow_dir/boundary.tcl
if {[file exists $boundary_file]} {
  source $boundary_file
  lassign $boundary_die die_x0 die_y0 die_x1 die_y1
  puts [format "floorplan: die %.3f x %.3f um kept from the released boundary, against %.3f x %.3f derived" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_width $die_height]
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Sort the macros by role
set slice_buffers {}
set coef_buffers {}
set tile_buffers {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $slice_buffer_master} {
    regexp {lane[^0-9]*([0-9]+)} $name -> lane
    lappend slice_buffers [list $lane $inst]
  } elseif {$master eq $small_buffer_master && [regexp $coef_buffer_rule $name]} {
    lappend coef_buffers $inst
  } elseif {$master eq $small_buffer_master && [regexp $tile_buffer_rule $name]} {
    lappend tile_buffers $inst
  } else {
    error "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
set slice_buffers [lmap pair [lsort -integer -index 0 $slice_buffers] {lindex $pair 1}]
puts "floorplan: slice buffers [lmap inst $slice_buffers {$inst getName}]"
puts "floorplan: coefficient buffers [lmap inst $coef_buffers {$inst getName}]"
puts "floorplan: tile buffers [lmap inst $tile_buffers {$inst getName}]"
if {[llength $coef_buffers] != 2 || [llength $tile_buffers] != 2} {
  error "floorplan: expected two coefficient and two tile buffers"
}

# Choose macro orientation from the core height
set big_width [expr {[[[lindex $slice_buffers 0] getMaster] getWidth] / double($dbu)}]
set big_height [expr {[[[lindex $slice_buffers 0] getMaster] getHeight] / double($dbu)}]
set small_width [expr {[[[lindex $coef_buffers 0] getMaster] getWidth] / double($dbu)}]
set small_height [expr {[[[lindex $coef_buffers 0] getMaster] getHeight] / double($dbu)}]
set upright [expr {$core_height >= $upright_min_height}]
set stack_gap [expr {2 * $macro_halo}]
set stacked [expr {$core_height >= 2 * $small_height + $stack_gap}]
puts "floorplan: slice buffers [expr {$upright ? {upright} : {turned along the long edges}}],\
  small buffers [expr {$stacked ? {stacked} : {side by side}}]"

# Share the logic width between the regions by cell area
set column [expr {$small_width + 2 * $macro_halo}]
set small_columns [expr {$stacked ? 2 : 4}]
set big_columns [expr {$upright ? [llength $slice_buffers] : 0}]
set logic_width [expr {$core_width - ($big_columns + $small_columns) * $column}]
set total_area [tcl::mathop::+ {*}[dict values $region_area]]
set fixed_width 0.0
set free_area $total_area
foreach region {west output} {
  set width [expr {$logic_width * [dict get $region_area $region] / $total_area}]
  if {$width < $min_region_width} {
    dict set region_width $region $min_region_width
    set fixed_width [expr {$fixed_width + $min_region_width}]
    set free_area [expr {$free_area - [dict get $region_area $region]}]
  }
}
foreach region $region_order {
  if {![dict exists $region_width $region]} {
    dict set region_width $region \
      [expr {($logic_width - $fixed_width) * [dict get $region_area $region] / $free_area}]
  }
}

# Turned slice buffers lie in pairs along the north and south edges, so the
# lanes need at least two buffer lengths. The other regions give up the rest.
if {!$upright} {
  set lanes [lsearch -all -inline -glob $region_order lane*]
  set span [expr {[llength $lanes] / 2 * ($big_height + 2 * $macro_halo)}]
  set lanes_width [tcl::mathop::+ {*}[lmap region $lanes {dict get $region_width $region}]]
  if {$lanes_width < $span} {
    set others [expr {$logic_width - $fixed_width - $lanes_width}]
    set scale [expr {($others - ($span - $lanes_width)) / $others}]
    foreach region $region_order {
      if {$region in $lanes} {
        dict set region_width $region [expr {$span / [llength $lanes]}]
      } elseif {$region ni {west output} || [dict get $region_width $region] > $min_region_width} {
        dict set region_width $region [expr {[dict get $region_width $region] * $scale}]
      }
    }
  }
}
foreach region $region_order {
  puts [format "floorplan: region %-8s %7.2f um wide" $region [dict get $region_width $region]]
}

# Put macros on the site grid, with their M4 pins on tracks (0.432 um in x and
# 2.16 um in y are common multiples of the site, row and track pitches).
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {floor($x / 0.432 + 1e-6) * 0.432}]
  set y [expr {floor($y / 2.16 + 1e-6) * 2.16}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Place macros west to east along the data flow
set core_x0 $core_margin
set core_y0 $core_margin
set core_y1 [expr {$core_margin + $core_height}]
set x [expr {$core_x0 + [dict get $region_width west]}]
set big_y [expr {$core_y0 + ($core_height - $big_height) / 2.0}]
set lane 0
set lanes_x $x
foreach inst $slice_buffers {
  if {$upright} {
    place_at $inst [expr {$x + $macro_halo}] $big_y MY
    set x [expr {$x + $column}]
  } else {
    set pair_x [expr {$lanes_x + $lane / 2 * ($big_height + 2 * $macro_halo) + $macro_halo}]
    if {$lane % 2 == 0} {
      place_at $inst $pair_x [expr {$core_y1 - $big_width}] R90
    } else {
      place_at $inst $pair_x $core_y0 R270
    }
  }
  set x [expr {$x + [dict get $region_width lane$lane]}]
  incr lane
}
foreach region {staging backend pool} {
  set x [expr {$x + [dict get $region_width $region]}]
}

proc place_pair {pair x} {
  global core_height core_y0 small_height stack_gap stacked macro_halo column
  if {$stacked} {
    set y [expr {$core_y0 + ($core_height - 2 * $small_height - $stack_gap) / 2.0}]
    place_at [lindex $pair 0] [expr {$x + $macro_halo}] $y R0
    place_at [lindex $pair 1] [expr {$x + $macro_halo}] [expr {$y + $small_height + $stack_gap}] R0
    return [expr {$x + $column}]
  }
  set y [expr {$core_y0 + ($core_height - $small_height) / 2.0}]
  place_at [lindex $pair 0] [expr {$x + $macro_halo}] $y R0
  place_at [lindex $pair 1] [expr {$x + $column + $macro_halo}] $y R0
  return [expr {$x + 2 * $column}]
}
set x [place_pair $coef_buffers $x]
set x [expr {$x + [dict get $region_width store]}]
set x [place_pair $tile_buffers $x]

# Put the macros where the released boundary has them
if {[info exists boundary_macros]} {
  set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  foreach {name master x y orientation} $boundary_macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "floorplan: the released boundary's macro $name ($master) is not in the netlist"
    }
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $orientations $orientation]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s kept at %.3f %.3f %s" $name $x $y $orientation]
  }
}

# Keep the rows beside each SRAM pin edge for hold buffers
set buffer_master [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
foreach inst $macros {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set orientation [$inst getOrient]
  if {$orientation in {R90 R270}} {
    set edge [expr {($x1 - $x0) / double($dbu)}]
  } else {
    set edge [expr {($y1 - $y0) / double($dbu)}]
  }
  set band [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($edge * $hold_band_density)}]
  set band [expr {int(round(max($band, $site_width) * $dbu))}]
  set halo [expr {int(round($macro_halo * $dbu))}]
  switch $orientation {
    R0 { set area [list [expr {$x0 - $halo - $band}] $y0 [expr {$x0 - $halo}] $y1] }
    MY { set area [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $band}] $y1] }
    R90 { set area [list $x0 [expr {$y0 - $halo - $band}] $x1 [expr {$y0 - $halo}]] }
    R270 { set area [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $band}]] }
  }
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setSoft
  puts [format "floorplan: %s hold band %.3f um beside its %d inputs" [$inst getName] \
    [expr {$band / double($dbu)}] $inputs]
}

# Insert taps, cutting the rows inside the halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by interface group, or where the released boundary has them
if {[info exists boundary_pins]} {
  set tech [[ord::get_db] getTech]
  foreach {name layer x0 y0 x1 y1} $boundary_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the released boundary's pin $name is not a port"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
  }
  puts "floorplan: [expr {[llength $boundary_pins] / 6}] pins kept from the released boundary"
} else {
  foreach {edge groups} [list left $pin_groups_west right $pin_groups_east] {
    foreach {group range} $groups {
      lassign $range low high patterns
      set names {}
      foreach pattern $patterns {
        foreach port [get_ports $pattern] {
          lappend names [get_name $port]
        }
      }
      set from [format %.3f [expr {$core_y0 + $low * $core_height}]]
      set to [format %.3f [expr {$core_y0 + $high * $core_height}]]
      puts "floorplan: pins $group on $edge $from-$to um ([llength $names])"
      set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    }
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude top:* -exclude bottom:*
}

# Swap in scan flops
swap_scan_flops $block

# Build the power grid
source $flow_dir/pdn.tcl

# Write the stage
file mkdir $layout_dir
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
report_design_area

exit
