# Stage reports

# Print setup and hold slack at each corner in one line per corner
proc report_stage_timing {label} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Count the markers in a router violation report
proc count_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {violation type} [read $channel]]
  close $channel
  return $count
}
