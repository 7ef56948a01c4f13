# Static IR-drop estimate of a placed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] feed_points.tcl]
set_thread_count $thread_count
set estimate_db $::env(IR_DB)
set estimate_dir $::env(IR_DIR)
set supply_volts 0.7
file mkdir $estimate_dir

# Read the typical libraries, the design and the layer resistances
foreach vt $lib_vts {
  foreach group $lib_groups {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $estimate_db
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance: take M7's sheet resistance, the
# higher of the values at hand, for both
set tech [ord::get_db_tech]
set m7_sheet [expr {1.25311e-02 * [[$tech findLayer M7] getWidth] / double([$tech getDbUnitsPerMicron])}]
foreach layer {M8 M9} {
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  set_layer_rc -layer $layer -resistance [expr {$m7_sheet / $width}]
}

# Set instance powers: the specification's macro figures on top of the
# computed ones, and the rest from a table of an earlier run if given,
# scaled to its total, else from the timer's default activity
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_watts {fakeram_256x128 0.003 fakeram_256x64 0.002}
set table {}
set logic_total 0.0
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
  set stream [open $::env(IR_POWER)]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set table [lindex $fields 0] [lindex $fields end]
    if {![dict exists $macro_watts [lindex $fields 1]]} {
      set logic_total [expr {$logic_total + [lindex $fields end]}]
    }
  }
  close $stream
}
set matched 0.0
set powers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $table $name]} {
    set watts [dict get $table $name]
    if {[dict exists $macro_watts $master]} {
      dict set powers $name [expr {$watts + [dict get $macro_watts $master]}]
    } else {
      dict set powers $name $watts
      set matched [expr {$matched + $watts}]
    }
  }
}
set scale [expr {$matched > 0 ? $logic_total / $matched : 1.0}]
set total 0.0
dict for {name watts} $powers {
  if {![dict exists $macro_watts [[[$block findInst $name] getMaster] getName]]} {
    set watts [expr {$watts * $scale}]
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
puts [format "ir_estimate: %d instance powers set, %.2f mW in all, logic scaled by %.3f" \
  [dict size $powers] [expr {$total * 1e3}] $scale]
if {![dict size $powers]} {
  report_power
}

# Feed each rail at its bump sites and solve. Each source is a square of
# the narrowest strap width, whatever the strap under it.
set source_size 1.6
set failures 0
set points [bump_feed_points $block failures]

# To split the drop into its parts, feed instead every top strap along its
# whole length, which leaves only the drop below the straps, or with
# IR_DENSE_FED only the straps under a bump, which leaves out the drop along
# them
if {[info exists ::env(IR_DENSE)] && $::env(IR_DENSE) ne ""} {
  set core [$block getCoreArea]
  set step $::env(IR_DENSE)
  foreach net_name {VDD VSS} {
    set dense {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {[info exists ::env(IR_DENSE_FED)] && $::env(IR_DENSE_FED) ne ""} {
          set fed 0
          foreach point [dict get $points $net_name] {
            if {abs([lindex $point 1] - $x) < 0.01} {
              set fed 1
            }
          }
          if {!$fed} {
            continue
          }
        }
        for {set y [expr {[$core yMin] / double($dbu)}]} {$y <= [$core yMax] / double($dbu)} {set y [expr {$y + $step}]} {
          lappend dense [list $bump_layer $x $y]
        }
      }
    }
    dict set points $net_name $dense
    puts "ir_estimate: $net_name fed along its straps, [llength $dense] points"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  set source_file $estimate_dir/$net_name.vsrc
  set stream [open $source_file w]
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0}]
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    puts $stream [format "%.3f, %.3f, %.3f, %s" $x $y $source_size $volts]
  }
  close $stream
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $estimate_dir/$net_name.voltage.csv

  # Report the worst drop and where
  set stream [open $estimate_dir/$net_name.voltage.csv]
  gets $stream header
  set worst 0.0
  set where {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $x $y $inst]
    }
  }
  close $stream
  puts [format "ir_estimate: %s worst drop %.1f mV (%.2f%%) at (%.1f, %.1f) %s" $net_name \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_volts}] {*}$where]
}
if {$failures} {
  puts "ir_estimate: FAILED ($failures bumps without a strap)"
  exit 1
}
exit 0
