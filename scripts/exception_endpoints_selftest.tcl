# Exception endpoint count selftest

set root [file dirname [file dirname [file normalize [info script]]]]
lassign $argv runner database spef work_dir
file mkdir $work_dir
set checker $root/scripts/exception_endpoints.tcl
set sdc $root/constraints/vdec_func.sdc

proc run_check {sdc} {
  global runner checker database spef
  set env_args [list CHECK_MODE=func CHECK_SDC=$sdc CHECK_DATABASE=$database CHECK_SPEF=$spef CHECK_THREADS=2]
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
  set failed [regexp {exception_endpoints: func: FAILED} $output]
  if {$case eq "good"} {
    set ok [expr {$code == 0 && !$failed && [regexp {exception_endpoints: func: PASSED} $output]}]
  } else {
    set ok [expr {$code != 0 && $failed && [regexp -line -- $pattern $output]}]
  }
  foreach line [split $output \n] {
    if {[regexp {^exception_endpoints: func: (FAIL|PASSED|\d+ endpoints)} $line]} {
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

set channel [open $sdc]
set constraints [read $channel]
close $channel

# Count the constraints as they are
puts "selftest: good constraints"
lassign [run_check $sdc] code output
expect good $code $output {}

# Misspell an option of one exception
puts "selftest: misspelt option"
set line {set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_clk]}
if {[string first $line $constraints] < 0} {
  error "selftest: no line '$line' in $sdc"
}
write_file $work_dir/misspelt.sdc [string map [list $line [string map {-from -form} $line]] $constraints]
lassign [run_check $work_dir/misspelt.sdc] code output
expect misspelt $code $output {FAIL line \d+ \(set_false_path\): not parsed, unknown option -form}

# Hide an exception behind another command on its line
puts "selftest: hidden exception"
write_file $work_dir/hidden.sdc "$constraints\n# Drop the setup check from the AHB side as a test.\nset spare 0; set_false_path -setup -from \[get_clocks ahb_clk\] -to \[get_clocks clk\]\n"
lassign [run_check $work_dir/hidden.sdc] code output
expect hidden $code $output {FAIL line \d+: set_false_path inside another command, not parsed}

# Bound a path that does not exist
puts "selftest: exception without endpoints"
write_file $work_dir/empty.sdc "$constraints\n# Bound the pixel ready input into the AHB side as a test.\nset_max_delay 500 -from \[get_ports pix_ready\] -to \[get_clocks ahb_clk\]\n"
lassign [run_check $work_dir/empty.sdc] code output
expect empty $code $output {FAIL line \d+ \(set_max_delay\) matches no endpoint}

# Tighten one crossing bound below what the layout meets
puts "selftest: missed bound"
set line {set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ahb_clk]}
if {[string first $line $constraints] < 0} {
  error "selftest: no line '$line' in $sdc"
}
write_file $work_dir/tight.sdc [string map [list $line [string map {$clk_period 100} $line]] $constraints]
lassign [run_check $work_dir/tight.sdc] code output
expect tight $code $output {FAIL line \d+: bound missed by}

if {$failures} {
  puts "selftest: FAILED ($failures)"
  exit 1
}
puts "selftest: PASSED"
