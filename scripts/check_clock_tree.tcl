# Clock tree check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set label "check_clock_tree: $mode $corner"

set failures 0
proc fail {message} {
  incr ::failures
  puts "$::label: FAIL $message"
}
proc finish {} {
  if {$::failures} {
    puts "$::label: FAILED ($::failures)"
    exit 1
  }
  puts "$::label: PASSED"
  exit 0
}

# Read one corner's libraries, so that every figure is that corner's
set_thread_count $thread_count
if {![dict exists $view_corner_tags $corner]} {
  fail "unknown corner $corner"
  finish
}
set tag [dict get $view_corner_tags $corner]
define_corners $corner
foreach vt $lib_vts {
  foreach group $lib_groups {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    if {![llength $files]} {
      fail "no $group $vt library at $tag"
      finish
    }
    read_liberty -corner $corner [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}

# Read the layout and its parasitics
foreach {key kind} {CHECK_DATABASE database CHECK_DEF layout CHECK_SPEF parasitics} {
  if {[info exists ::env($key)] && ![file exists $::env($key)]} {
    fail "no $kind at $::env($key)"
    finish
  }
}
if {[info exists ::env(CHECK_DATABASE)]} {
  read_db $::env(CHECK_DATABASE)
} elseif {[info exists ::env(CHECK_DEF)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  fail "no layout given"
  finish
}
set block [ord::get_db_block]

# Catch the clock-path slew limit while the constraints are read
set sdc_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::sdc_slew_limit [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1.4e-01
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "$label: parasitics from $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "$label: parasitics estimated from the placement"
}
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$sdc_slew_limit ne ""} {
  set slew_limit $sdc_slew_limit
  puts "$label: clock slew limit $slew_limit ps from the constraints"
} else {
  set slew_limit $clock_slew_limit
  puts "$label: the constraints set no clock-path slew limit, judged against $slew_limit ps"
}

# Collect the clock network from each clock port: buffers, inverters, gates
# and the clock pins of registers and SRAMs
proc clock_network {block port} {
  set pins {}
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [[$other getMTerm] getName] in {Y GCLK}} {
          set output $other
        }
      }
      if {$output ne ""} {
        lappend nets [$output getNet]
      } else {
        lappend sinks $name
      }
    }
  }
  return [list $pins $sinks]
}

# Measure insertion delay and skew over the sinks of each clock, midway
# between early and late arrival, as the port budgets count them
foreach clock [dict keys $clock_ports] {
  set port [dict get $clock_ports $clock]
  lassign [clock_network $block $port] pins sinks
  if {[llength $sinks] == 0} {
    fail "$clock has no sinks"
    continue
  }
  set head "($clock ^) r "
  set arrivals {}
  foreach name $sinks {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      fail "$clock has no arrival at $name"
      continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set skew [expr {$last - $first}]
  puts [format "%s: %s sinks %d insertion %.1f ps (%s) earliest %.1f ps (%s) skew %.1f ps" \
    $label $clock [llength $arrivals] $last $last_pin $first $first_pin $skew]
  set skew_limit [dict get $clock_skew_limit $clock]
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
  }
  set insertion_limit [dict get $clock_insertion_limit $clock]
  if {$last > $insertion_limit} {
    fail [format "%s insertion %.1f ps over %.1f ps" $clock $last $insertion_limit]
  }

  # Slew at every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        fail [format "%s slew %.1f ps at %s over %.1f ps" $clock $slew $name $slew_limit]
      }
    }
  }
  puts [format "%s: %s pins %d worst slew %.1f ps (%s), %d over %.1f ps" \
    $label $clock [llength $pins] $worst $worst_pin $over $slew_limit]
}

finish
