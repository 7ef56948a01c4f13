# Store clock gate check

# Every clock gate of the store must clock, directly or through one buffer,
# exactly the 16 stages of its own bit of its own entry, as one shift
# register. CHECK_BREAK=1 moves one stage to the next gate first, which must
# fail.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/scan.tcl
set label check_store_gates
set stages 16

set failures 0
proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "$::label: FAIL $message"
  }
}
proc finish {} {
  if {$::failures} {
    puts "$::label: FAILED ($::failures)"
    exit 1
  }
  puts "$::label: PASSED"
  exit 0
}

if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
  fail "no database"
  finish
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Collect the store's gates and stages by entry and bit
set gates {}
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_dpcm_store\.g_entry\[(\d+)\]\.g_bit\[(\d+)\]\.u_gate\.u_cell$} $name -> entry bit]} {
    dict set gates "$entry $bit" $inst
  } elseif {[regexp {u_dpcm_store\.g_entry\[(\d+)\]\.g_bit\[(\d+)\]\.stage\[(\d+)\]} $name -> entry bit stage]} {
    dict lappend flops "$entry $bit" [list $stage $inst]
  }
}
puts "$label: [dict size $gates] gates, [dict size $flops] bits with stages"
if {[dict size $gates] == 0} {
  fail "no clock gate in the store"
  finish
}

# Move one stage to the next gate, for the self-test
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
  set keys [lsort [dict keys $gates]]
  set victim [lindex [lindex [dict get $flops [lindex $keys 0]] 0] 1]
  set other [[[dict get $gates [lindex $keys 1]] findITerm GCLK] getNet]
  [$victim findITerm CLK] disconnect
  [$victim findITerm CLK] connect $other
  puts "$label: [$victim getName] moved to the gate of bit [lindex $keys 1]"
}

# Follow each gate to its flip-flops
set expected {}
for {set stage 0} {$stage < $stages} {incr stage} {
  lappend expected $stage
}
dict for {key gate} $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend sinks [$load getInst]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  if {![dict exists $flops $key]} {
    fail "gate of entry and bit $key has no stages"
    continue
  }
  set own [lsort [lmap pair [dict get $flops $key] {lindex $pair 1}]]
  set seen [lsort [lmap pair [dict get $flops $key] {lindex $pair 0}]]
  if {[llength $own] != $stages || [lsort -integer $seen] ne $expected} {
    fail "entry and bit $key has stages $seen"
  }
  if {[lsort $sinks] ne $own} {
    fail "gate of entry and bit $key clocks [llength $sinks] flip-flops, not its own $stages stages"
    continue
  }
  if {[llength [shift_order $own]] != $stages} {
    fail "stages of entry and bit $key do not form one shift register"
  }
}
finish
