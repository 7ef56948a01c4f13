# Timing exception endpoints

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set label "exception_endpoints: $mode"
if {[info exists ::env(CHECK_THREADS)]} {
  set thread_count $::env(CHECK_THREADS)
}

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

# Read the slow corner's libraries
set_thread_count $thread_count
define_corners slow
foreach vt $lib_vts {
  foreach group $lib_groups {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {![llength $files]} {
      fail "no $group $vt library at SS"
      finish
    }
    read_liberty -corner slow [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty -corner slow $platform_dir/lib/NLDM/$macro.lib
}

# Read the routed database and its parasitics
foreach {key kind} {CHECK_DATABASE database CHECK_SPEF parasitics CHECK_SDC constraints} {
  if {![info exists ::env($key)] || ![file exists $::env($key)]} {
    fail "no $kind given or found ([expr {[info exists ::env($key)] ? $::env($key) : "unset"}])"
    finish
  }
}
read_db $::env(CHECK_DATABASE)
source $platform_dir/setRC.tcl
read_spef $::env(CHECK_SPEF)
puts "$label: database $::env(CHECK_DATABASE), parasitics $::env(CHECK_SPEF)"

# Find every exception command in the text of the constraints. One that
# stands inside another command cannot be matched to its line, so it fails.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
  set_case_analysis set_disable_timing create_generated_clock}
set keyword_pattern "\\m([join $exception_commands |])\\M"
set channel [open $sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set written {}
set command ""
set line_number 0
foreach line $sdc_lines {
  incr line_number
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  set name [lindex [regexp -inline {^\S+} $text] 0]
  if {$name in $exception_commands} {
    if {[regexp $keyword_pattern [string range $text [string length $name] end] -> inner]} {
      fail "line $first_line: $inner inside $name, not parsed"
    }
    lappend written [list $first_line $name [regsub -all {\s*\\\n\s*|\s+} $text " "]]
  } elseif {[regexp $keyword_pattern $text -> inner]} {
    fail "line $first_line: $inner inside another command, not parsed"
  }
}
if {$command ne ""} {
  fail "line $first_line: command not complete at the end of the file, not parsed"
}
puts "$label: [llength $written] exception commands written in $sdc"

# Capture the exceptions while the constraints are read. Case analysis holds
# at once, so that the paths are counted in this mode. The path exceptions
# are held back until their paths are counted.
set captured {}
foreach name $exception_commands {
  rename $name ::sdc_$name
  proc $name {args} [format {
    lappend ::captured [list %1$s $args]
    if {"%1$s" eq "set_case_analysis"} {
      ::sdc_%1$s {*}$args
    }
  } $name]
}
if {[catch {read_sdc $sdc} message]} {
  fail "constraints not read, not parsed: $message"
  finish
}
set_propagated_clock [all_clocks]
if {[llength $captured] != [llength $written]} {
  fail "[llength $written] exception commands written, [llength $captured] reached the timer"
  finish
}

# Read each exception's options
set point_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set flag_options {
  set_false_path {-setup -hold -rise -fall -reset_path}
  set_max_delay {-rise -fall -ignore_clock_latency -reset_path}
  set_min_delay {-rise -fall -ignore_clock_latency -reset_path}
  set_multicycle_path {-setup -hold -rise -fall -start -end -reset_path}
  set_clock_groups {-logically_exclusive -physically_exclusive -asynchronous -allow_paths}
  set_case_analysis {}
}
set value_options {
  set_false_path {-comment}
  set_max_delay {-comment}
  set_min_delay {-comment}
  set_multicycle_path {-comment}
  set_clock_groups {-name -group -comment}
  set_case_analysis {}
}
set positional_counts {
  set_false_path 0 set_max_delay 1 set_min_delay 1 set_multicycle_path 1 set_clock_groups 0 set_case_analysis 2
}

proc parse_exception {name arguments} {
  if {![dict exists $::flag_options $name]} {
    error "$name is not handled by this count"
  }
  set flags [dict get $::flag_options $name]
  set values [concat $::point_options [dict get $::value_options $name]]
  set parsed [dict create flags {} points {} groups {} positional {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      dict lappend parsed flags $word
    } elseif {$word in $values} {
      incr index
      if {$index >= [llength $arguments]} {
        error "$word has no value"
      }
      set value [lindex $arguments $index]
      if {$word in $::point_options} {
        if {![llength $value]} {
          error "$word matches no object"
        }
        dict lappend parsed points $word $value
      } elseif {$word eq "-group"} {
        dict lappend parsed groups $value
      }
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "unknown option $word"
    } else {
      dict lappend parsed positional $word
    }
  }
  set count [llength [dict get $parsed positional]]
  if {$count != [dict get $::positional_counts $name]} {
    error "$count plain arguments where $name takes [dict get $::positional_counts $name]"
  }
  return $parsed
}

# Name the delay check that an exception covers
proc path_delay {name flags} {
  switch $name {
    set_max_delay {set delay max}
    set_min_delay {set delay min}
    set_multicycle_path {set delay [expr {"-hold" in $flags ? "min" : "max"}]}
    default {
      if {"-setup" in $flags && "-hold" ni $flags} {
        set delay max
      } elseif {"-hold" in $flags && "-setup" ni $flags} {
        set delay min
      } else {
        set delay min_max
      }
    }
  }
  if {"-rise" in $flags && $delay ne "min_max"} {
    append delay _rise
  } elseif {"-fall" in $flags && $delay ne "min_max"} {
    append delay _fall
  }
  return $delay
}

# Collect the endpoints of the paths through the given points
proc path_endpoints {point_lists delay} {
  set endpoints {}
  set ends [find_timing_paths {*}$point_lists -path_delay $delay -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
  }
  return [dict keys $endpoints]
}

proc worst_slack {point_lists delay} {
  set worst ""
  foreach end [find_timing_paths {*}$point_lists -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Name endpoints by register and pin, without bit indices
proc endpoint_groups {endpoints} {
  set groups {}
  foreach endpoint $endpoints {
    regsub -all {\\?\[[0-9]+\\?\]} $endpoint "" name
    regsub {\$_[A-Za-z0-9_]+_/} $name "/" name
    dict incr groups $name
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $groups]
}

# Count the endpoints that each exception reaches
set table {}
set total 0
foreach entry $written call $captured {
  lassign $entry line name text
  lassign $call called arguments
  set where "line $line ($name)"
  if {$called ne $name} {
    fail "$where: the timer ran $called where the text has $name"
    continue
  }
  if {[catch {parse_exception $name $arguments} parsed]} {
    fail "$where: not parsed, $parsed"
    continue
  }
  set flags [dict get $parsed flags]
  if {$name eq "set_case_analysis"} {
    set objects [lindex [dict get $parsed positional] 1]
    if {![llength $objects]} {
      fail "$where: holds no object"
      continue
    }
    set endpoints [lsort -unique [lmap pin [get_fanout -from $objects -endpoints_only -trace_arcs all] {
      get_full_name $pin
    }]]
    set kind "held constant"
  } elseif {$name eq "set_clock_groups"} {
    set groups [dict get $parsed groups]
    if {[llength $groups] < 2} {
      fail "$where: fewer than two clock groups"
      continue
    }
    set endpoints {}
    foreach from $groups {
      foreach to $groups {
        if {$from ne $to} {
          set endpoints [concat $endpoints [path_endpoints [list -from $from -to $to] min_max]]
        }
      }
    }
    set endpoints [lsort -unique $endpoints]
    set kind "between groups"
  } else {
    set endpoints [path_endpoints [dict get $parsed points] [path_delay $name $flags]]
    set kind [path_delay $name $flags]
    set total [expr {$total + [llength $endpoints]}]
  }
  set count [llength $endpoints]
  puts "$label: $where $count endpoints ($kind): $text"
  set shown 0
  foreach {group number} [endpoint_groups $endpoints] {
    if {[incr shown] > 8} {
      puts "$label:     ..."
      break
    }
    puts "$label:     $number $group"
  }
  if {$count == 0} {
    fail "$where matches no endpoint"
  }
  lappend table [list $mode [file tail $sdc] $line $name $count $text [join $endpoints " "]]
}
puts "$label: $total endpoints under path exceptions"
if {$failures} {
  finish
}

# Apply the path exceptions, then see that each one took hold and that each
# delay bound is met
foreach entry $written call $captured {
  lassign $entry line name text
  lassign $call called arguments
  if {$name ni {set_case_analysis} && $called eq $name} {
    ::sdc_$name {*}$arguments
  }
}
foreach entry $written call $captured {
  lassign $entry line name text
  lassign $call called arguments
  if {$name ni {set_false_path set_max_delay set_min_delay} || [catch {parse_exception $name $arguments} parsed]} {
    continue
  }
  set delay [path_delay $name [dict get $parsed flags]]
  set slack [worst_slack [dict get $parsed points] $delay]
  if {$name eq "set_false_path"} {
    if {$slack ne ""} {
      fail "line $line: paths still timed after set_false_path"
    }
    continue
  }
  if {$slack eq ""} {
    fail "line $line: no path under the bound"
  } else {
    puts [format "%s: line %d (%s) worst slack %.1f ps" $label $line $name $slack]
    if {$slack < 0} {
      fail [format "line %d: bound missed by %.1f ps" $line [expr {-$slack}]]
    }
  }
}

# Write the table for the summary across modes
if {[info exists ::env(CHECK_TABLE)]} {
  set channel [open $::env(CHECK_TABLE) w]
  foreach row $table {
    puts $channel [join $row \t]
  }
  close $channel
}

finish
