# Power by part of the block

# Reads the final database (CHECK_DATABASE), its typical parasitics
# (CHECK_SPEF) and a workload's switching activity (CHECK_ACTIVITY, one
# activity and duty per pin, as the sign-off run's activity step writes it),
# and splits the layout tool's power at the typical corner into the clock
# tree, the store, the hold buffers and the rest. Fails when a part is empty,
# a pin of a cell has no activity, or the parts do not add up to the total.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set label power_split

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

foreach key {CHECK_DATABASE CHECK_SPEF CHECK_ACTIVITY CHECK_SDC CHECK_TABLE} {
  if {![info exists ::env($key)]} {
    fail "$key is not set"
    finish
  }
  if {$key ne "CHECK_TABLE" && ![file exists $::env($key)]} {
    fail "no file at $::env($key)"
    finish
  }
}

# Read the typical corner
set_thread_count $thread_count
foreach vt $lib_vts {
  foreach group $lib_groups {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Annotate the workload's activity
# The activity file gives transitions per second; the timer counts them per
# time unit of the libraries, ps
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
source $::env(CHECK_ACTIVITY)
set missing 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  if {[lindex [get_property $pin activity] 2] ni {user clock}} {
    incr missing
    if {$missing <= 5} {
      fail "no activity on [get_full_name $pin]"
    }
  }
}
if {$missing} {
  fail "$missing pins without activity"
}

# Sum the instances' power by part
set parts {clock_buffers store_gates other_gates store hold_buffers rest}
set part_text {
  clock_buffers {clock tree buffers}
  store_gates   {clock gates of the store}
  other_gates   {other clock gates}
  store         {store flip-flops and logic}
  hold_buffers  {hold buffers}
  rest          {rest of the block}
}
foreach part $parts {
  set power($part) {0.0 0.0 0.0 0.0}
  set count($part) 0
}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  if {[string match $clock_gate_pattern $cell]} {
    set part [expr {[string match *u_dpcm_store.* $name] ? "store_gates" : "other_gates"}]
  } elseif {[regexp {^(clock_trunk|clkbuf_)} $name] || ([string match *_buffer $name] && $cell eq $clock_gate_buffer)} {
    set part clock_buffers
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set part hold_buffers
  } elseif {[string match *u_dpcm_store.* $name]} {
    set part store
  } else {
    set part rest
  }
  set values [sta::instance_power $inst $scene]
  set sum {}
  foreach old $power($part) new $values {
    lappend sum [expr {$old + $new}]
  }
  set power($part) $sum
  incr count($part)
}

# Report in mW, and hold the parts to the tool's total
set table [open $::env(CHECK_TABLE) w]
puts $table "# power at TT on the workload's activity by part, mW; written by scripts/power_split.tcl"
puts $table "part\tinstances\tinternal\tswitching\tleakage\ttotal"
set total 0.0
foreach part $parts {
  lassign $power($part) internal switching leakage sum
  if {$count($part) == 0} {
    fail "no instance in [dict get $part_text $part]"
  }
  set total [expr {$total + $sum}]
  puts $table [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $part $count($part) \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
  puts [format "%s: %-28s %7d instances %8.3f mW" $label [dict get $part_text $part] $count($part) [expr {$sum * 1e3}]]
}
close $table
report_power > $::env(CHECK_TABLE).report
set channel [open $::env(CHECK_TABLE).report]
set report [read $channel]
close $channel
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> tool_total]} {
  fail "no total in the power report"
} elseif {abs($tool_total - $total) > 1e-3 * abs($tool_total)} {
  fail "parts add up to $total W, the report's total is $tool_total W"
}
puts [format "%s: total %.3f mW" $label [expr {$total * 1e3}]]
finish
