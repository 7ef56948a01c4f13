# Hold paths under the flow's margin on the clock tree before any repair, by
# place, endpoint pin and mode, at the fast corner
#
# Reads the tree's database (CHECK_DATABASE), times it as the clock-tree
# stage does before its repair (propagated clocks, placement parasitics,
# clock wires estimated on the clock layer, functional and shift modes),
# writes every endpoint under the margin in either mode to CHECK_TABLE and
# the worst path of each place and pin, clocks expanded, to CHECK_REPORT.
# Fails when it finds no endpoint, cannot place one, or its worst slack is
# not the timer's.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/hold_common.tcl
set label hold_paths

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

foreach key {CHECK_DATABASE CHECK_TABLE CHECK_REPORT} {
  if {![info exists ::env($key)]} {
    fail "$key is not set"
    finish
  }
}
if {![file exists $::env(CHECK_DATABASE)]} {
  fail "no database at $::env(CHECK_DATABASE)"
  finish
}

# Time the tree as the clock-tree stage does ahead of its repair
set stage_input $::env(CHECK_DATABASE)
set ::clock_tree_built 1
set with_shift_mode 1
source $root/flow/setup.tcl
in_each_mode {
  set_max_transition $clock_max_slew -clock_path [all_clocks]
  set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set block [ord::get_db_block]

set scenes {fast func shift_fast shift}
foreach {scene mode} $scenes {
  puts [format "%s: %s worst hold slack %.1f ps" $label $scene [worst_slack -min -scene $scene]]
}

# Every endpoint under the margin, with its slack in each mode
set endpoints {}
foreach {scene mode} $scenes {
  set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
    -group_path_count 10000000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      # an output port: no buffer of the store, counted with the rest
      set name [get_full_name [get_property $end endpoint]]
      set key "port:$name"
      set place rest
      set kind port
    } else {
      set start [sta::sta_to_db_pin [get_property $end startpoint]]
      set source [expr {$start eq "NULL" || $start eq "" ? "" : [$start getInst]}]
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set place [hold_place $source $iterm]
      set kind [hold_pin_kind $iterm]
    }
    if {![dict exists $endpoints $key]} {
      dict set endpoints $key [dict create place $place kind $kind func "" shift ""]
    }
    dict set endpoints $key $mode $slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "$label: $scene: [llength $ends] endpoints under the margin of $hold_margin ps"
  if {$worst ne "" && abs($worst - [worst_slack -min -scene $scene]) > 0.05} {
    fail "$scene: worst endpoint slack $worst is not the timer's [worst_slack -min -scene $scene]"
  }
}
if {[dict size $endpoints] == 0} {
  fail "no endpoint under the margin"
  finish
}

# Write the table and count by place, pin and mode
set table [open $::env(CHECK_TABLE) w]
puts $table "# endpoints under the hold margin of $hold_margin ps at the fast corner before repair;\
  written by scripts/hold_paths.tcl"
puts $table "endpoint\tplace\tpin\tfunc_slack_ps\tshift_slack_ps"
set counts {}
set worst_of {}
dict for {key entry} $endpoints {
  dict with entry {
    puts $table [join [list $key $place $kind $func $shift] "\t"]
    set modes [expr {$func ne "" && $shift ne "" ? "both" : ($func ne "" ? "func" : "shift")}]
    dict incr counts "$place $kind $modes"
    set slack [expr {$func eq "" ? $shift : ($shift eq "" ? $func : min($func, $shift))}]
    set scene [expr {$func ne "" && ($shift eq "" || $func <= $shift) ? "fast" : "shift_fast"}]
    if {![dict exists $worst_of "$place $kind"] || $slack < [lindex [dict get $worst_of "$place $kind"] 1]} {
      dict set worst_of "$place $kind" [list $key $slack $scene]
    }
  }
}
close $table
foreach line [lsort [dict keys $counts]] {
  puts "$label: count $line [dict get $counts $line]"
}

# The worst path of each place and pin, with both clock paths expanded
set report [open $::env(CHECK_REPORT) w]
puts $report "# worst hold path of each place and pin at the fast corner before repair;\
  written by scripts/hold_paths.tcl"
close $report
foreach place_kind [lsort [dict keys $worst_of]] {
  lassign [dict get $worst_of $place_kind] key slack scene
  puts [format "%s: worst %s at %s: %.1f ps (%s)" $label $place_kind $key $slack $scene]
  set report [open $::env(CHECK_REPORT) a]
  puts $report "\n## $place_kind: $key in scene $scene"
  close $report
  if {[string match port:* $key]} {
    set target [get_ports [string range $key 5 end]]
  } else {
    set iterm [$block findITerm $key]
    if {$iterm eq "NULL"} {
      fail "cannot find $key"
      continue
    }
    set target [sta::db_to_sta_pin $iterm]
  }
  report_checks -path_delay min -scenes $scene -to $target -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 2 >> $::env(CHECK_REPORT)
}
finish
