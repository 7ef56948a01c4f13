# IR-drop feed points

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/feed_points.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/final.def"}]
if {![file exists $def_file]} {
  puts "ir_feed_points: FAIL no layout at $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Write the sources for the power table
set failures 0
set points [bump_feed_points [ord::get_db_block] failures]
puts "ir_feed_points: for the \[power\] table"
dict for {net_name net_points} $points {
  set items [lmap point $net_points {format {["%s", %.3f, %.3f]} {*}$point}]
  puts "sources.$net_name = \[[join $items {, }]\]"
}
if {$failures} {
  puts "ir_feed_points: FAILED ($failures)"
  exit 1
}
exit 0
