# Hold buffers of a layout database by place, endpoint pin and mode
#
# Reads a layout database (CHECK_DATABASE), follows each hold buffer of the
# repair (instances named hold<N>) back through buffers to the register,
# logic or port that drives it and forward through buffers to the pins it
# serves, and counts the buffers by place (scripts/hold_common.tcl) and pin.
# With CHECK_PATHS, the table of scripts/hold_paths.tcl, a buffer's mode is
# that of its endpoints under the margin before repair: func, shift, both,
# or later when none of them was (a repair after the clock tree's, or an
# endpoint behind logic). Writes the counts to CHECK_TABLE. Fails when it
# finds no hold buffer or cannot place one.
#
# CHECK_BREAK=1 cuts one buffer's output off first: the count must then fail.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/hold_common.tcl
set label hold_buffers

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

foreach key {CHECK_DATABASE CHECK_TABLE} {
  if {![info exists ::env($key)]} {
    fail "$key is not set"
    finish
  }
}
foreach key {CHECK_DATABASE CHECK_PATHS} {
  if {[info exists ::env($key)] && ![file exists $::env($key)]} {
    fail "no file at $::env($key)"
    finish
  }
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Endpoints under the margin before repair, with the modes that missed
set before {}
if {[info exists ::env(CHECK_PATHS)]} {
  set channel [open $::env(CHECK_PATHS)]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string match endpoint\t* $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      fail "unparsed line in $::env(CHECK_PATHS): $line"
      continue
    }
    lassign $fields key place kind func shift
    dict set before $key [expr {$func ne "" && $shift ne "" ? "both" : ($func ne "" ? "func" : "shift")}]
  }
  close $channel
  if {[dict size $before] == 0} {
    fail "no endpoint in $::env(CHECK_PATHS)"
  }
}

# A buffer is a one-input, one-output cell whose master says so
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The instance that drives a buffer through other buffers, "" for a port,
# NULL when the chain is broken
proc buffer_source {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set input [input_iterm $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return ""
        }
      }
      return NULL
    }
    if {![is_buffer $driver]} {
      return $driver
    }
    set inst $driver
  }
  return NULL
}

# The pins that a buffer serves through other buffers
proc buffer_loads {inst {depth 0}} {
  set output [output_iterm $inst]
  if {$output eq "" || [$output getNet] eq "NULL" || $depth > 256} {
    return {}
  }
  set loads {}
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      lappend loads {*}[buffer_loads [$iterm getInst] [expr {$depth + 1}]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads port:[$bterm getName]
  }
  return $loads
}

set buffers [lmap inst [$block getInsts] {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] ? $inst : [continue]}
}]
puts "$label: [llength $buffers] hold buffers in [$block getName]"
if {[llength $buffers] == 0} {
  fail "no hold buffer"
  finish
}

if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
  set victim [lindex $buffers 0]
  [output_iterm $victim] disconnect
  puts "$label: output of [$victim getName] cut off"
}

set counts {}
set unplaced 0
foreach inst $buffers {
  set source [buffer_source $inst]
  set loads [buffer_loads $inst]
  if {$source eq "NULL" || [llength $loads] == 0} {
    incr unplaced
    if {$unplaced <= 10} {
      fail "cannot place [$inst getName]: [expr {$source eq "NULL" ? "no source" : "no load"}]"
    }
    continue
  }
  set places {}
  set kinds {}
  set modes {}
  foreach load $loads {
    if {[string match port:* $load]} {
      lappend places rest
      lappend kinds port
      set key $load
    } else {
      lappend places [hold_place $source $load]
      lappend kinds [hold_pin_kind $load]
      set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    if {[dict exists $before $key]} {
      lappend modes [dict get $before $key]
    }
  }
  # a buffer counts once, at the first of its places in report order
  set place [lindex [lmap candidate $::hold_places {
    expr {$candidate in $places ? $candidate : [continue]}
  }] 0]
  set kind [join [lsort -unique $kinds] +]
  set modes [lsort -unique $modes]
  if {[dict size $before] == 0} {
    set mode unmeasured
  } elseif {[llength $modes] == 0} {
    set mode later
  } elseif {"both" in $modes || ("func" in $modes && "shift" in $modes)} {
    set mode both
  } else {
    set mode [lindex $modes 0]
  }
  dict incr counts "$place $kind $mode"
}
if {$unplaced} {
  fail "$unplaced buffers could not be placed"
}

set table [open $::env(CHECK_TABLE) w]
puts $table "# hold buffers of [file tail $::env(CHECK_DATABASE)] by place, pin and mode;\
  written by scripts/hold_buffers.tcl"
puts $table "place\tpin\tmode\tbuffers"
set totals {}
foreach line [lsort [dict keys $counts]] {
  lassign $line place kind mode
  set count [dict get $counts $line]
  puts $table "$place\t$kind\t$mode\t$count"
  puts "$label: count $place $kind $mode $count"
  dict incr totals $place $count
}
close $table
foreach place $::hold_places {
  set count [expr {[dict exists $totals $place] ? [dict get $totals $place] : 0}]
  puts "$label: total [dict get $::hold_place_text $place]: $count"
}
finish
