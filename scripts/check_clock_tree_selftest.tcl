# Clock tree check selftest

set root [file dirname [file dirname [file normalize [info script]]]]
lassign $argv runner good_def spef work_dir
file mkdir $work_dir
set checker $root/scripts/check_clock_tree.tcl
set sdc $root/constraints/vdec_func.sdc

proc run_check {def spef sdc {settings ""}} {
  global runner checker
  set env_args [list CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=$sdc CHECK_DEF=$def CHECK_SPEF=$spef]
  if {$settings ne ""} {
    lappend env_args CHECK_SETTINGS=$settings
  }
  set status [catch {exec env {*}$env_args {*}$runner $checker 2>@1} output]
  set code [expr {$status ? [lindex $::errorCode 2] : 0}]
  if {$code eq ""} {
    set code 1
  }
  return [list $code $output]
}

proc write_file {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

set failures 0
proc expect {case code output pattern} {
  global failures
  set failed [regexp {check_clock_tree: \S+ \S+: FAILED} $output]
  if {$case eq "good"} {
    set ok [expr {$code == 0 && !$failed && [regexp {check_clock_tree: \S+ \S+: PASSED} $output]}]
  } else {
    set ok [expr {$code != 0 && $failed && [regexp -line -- $pattern $output]}]
  }
  set shown 0
  foreach line [split $output \n] {
    if {[string match "check_clock_tree:*" $line] && [incr shown] <= 8} {
      puts "  $line"
    }
  }
  if {$ok} {
    puts "selftest: $case as expected"
  } else {
    incr failures
    puts "selftest: $case NOT as expected (exit $code)"
    puts [join [lrange [split $output \n] end-15 end] \n]
  }
}

# Run the check on the good layout
puts "selftest: good layout"
lassign [run_check $good_def $spef $sdc] code output
expect good $code $output {}

# Hold the tree to a skew limit that no tree meets
puts "selftest: skew limit"
write_file $work_dir/skew.tcl "set clock_skew_limit {clk 1 ahb_clk 1}\n"
lassign [run_check $good_def $spef $sdc $work_dir/skew.tcl] code output
expect skew $code $output {FAIL clk skew}

# Hold the tree to a clock-path slew limit in the constraints
puts "selftest: slew limit from the constraints"
set channel [open $sdc]
set constraints [read $channel]
close $channel
write_file $work_dir/slew.sdc "$constraints\nset_max_transition 5 -clock_path \[all_clocks\]\n"
lassign [run_check $good_def $spef $work_dir/slew.sdc] code output
expect slew $code $output {FAIL clk slew .* over 5\.0 ps}

# Weaken the leaf buffers below one tap of the core clock trunk to the
# smallest buffer
puts "selftest: weak leaf buffers"
set channel [open $good_def]
set def [read $channel]
close $channel
set pattern {(- clkbuf_leaf_\d+_clock_trunk_centre_east_east_east_out )BUFx\d+f?_ASAP7_75t_(\w+)}
if {![regsub -all -- $pattern $def {\1BUFx2_ASAP7_75t_\2} bad]} {
  error "selftest: no leaf clock buffer in $good_def"
}
write_file $work_dir/weak_leaves.def $bad
lassign [run_check $work_dir/weak_leaves.def $spef $sdc] code output
expect weak_leaves $code $output {FAIL clk slew}

# Leave the parasitics out
puts "selftest: missing parasitics"
lassign [run_check $good_def $work_dir/missing.spef $sdc] code output
expect missing $code $output {FAIL no parasitics}

if {$failures} {
  puts "selftest: FAILED ($failures)"
  exit 1
}
puts "selftest: PASSED"
