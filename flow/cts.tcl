# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage_input $layout_dir/2_place.odb
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl
source $flow_dir/scan_order.tcl
source $flow_dir/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
set_wire_rc -clock -layer $clock_estimate_layer

# Take the SRAM clock pins off the core clock
set core_clock_net [[$block findBTerm $core_clock_port] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    if {[$pin getNet] eq $core_clock_net} {
      $pin disconnect
      lappend sram_pins $pin
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off $core_clock_port"

# Build the trunk along the centre line
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set blocked [macro_spans $block $trunk_clearance]
set root [trunk_buffer $block clock_trunk_root [expr {$core_x0 + 1.0}] $centre_y $blocked]
[$root findITerm A] connect $core_clock_net
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set pieces [trunk_pieces [expr {$centre_x - $core_x0}]]
set centre [trunk_segment $block $root $centre_x $centre_y $pieces $blocked clock_trunk_centre]
set taps [trunk_split $block $centre $core_x0 $core_x1 $centre_y $trunk_levels $blocked]
puts "cts: trunk of [llength [trunk_cells]] buffers, [llength $taps] taps"

# Move the core clock sinks to the nearest tap
set tap_nets [move_sinks_to_taps $block $core_clock_net $taps]
foreach net $tap_nets {
  puts "cts: tap net [$net getName] has [llength [$net getITerms]] pins"
}

# Size the clock gates for their registers and check that each keeps its
# test enable. Their outputs get no tree of their own, because the tree
# builder balances only what lies in one tree.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      error "cts: clock gate [$inst getName] has no test enable"
    }
    incr gates
  }
}
puts "cts: $gates clock gates sized to $clock_gate_master"

# Legalize the trunk before the tree is built around it
detailed_placement
foreach inst [trunk_cells] {
  $inst setPlacementStatus FIRM
}

# Build the leaves below the taps and the ahb_clk tree. The clock-path slew
# limit sets the tree's slew aim, and the tool's hook adds its own skew and
# sink slew limits where it has them.
set ahb_clock_net [[$block findBTerm $ahb_clock_port] getNet]
set tree_nets [concat [lmap net $tap_nets {$net getName}] [$ahb_clock_net getName]]
set_max_transition $clock_max_slew -clock_path [all_clocks]
set clock_tree_options {}
set tool_hook [file join [file dirname $flow_dir] tools layout_hooks.tcl]
if {[file exists $tool_hook]} {
  source $tool_hook
}
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $clock_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$clock_tree_options
report_cts

# Buffer the clock gates whose registers lie far apart, judged by the worst
# slew at their registers at the slow corner
estimate_parasitics -placement
set buffered 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    set slew 0.0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > $clock_gate_slew} {
      buffer_gate_output $block $inst
      incr buffered
    }
  }
}
puts "cts: $buffered clock gates buffered at their registers"
detailed_placement

# Build the tree again, so that it balances the gate buffers' delay
if {$buffered > 0} {
  clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf $clock_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$clock_tree_options
  report_cts
}

# Let each tap drive its tree's first level
puts "cts: [remove_tap_roots $block $tap_nets] tap root buffers taken out"

# Hang each SRAM clock pin on the register tree
set buffers [leaf_buffers $block]
foreach pin $sram_pins {
  set copy [hang_on_leaf $block $buffers $pin]
  puts "cts: [[$pin getInst] getName] clocked by [$copy getName]"
}
detailed_placement

# Order the scan chains by the tree's leaves
if {$scan_order_by_leaf} {
  restitch_by_leaf $block
}

# Keep the trunk as built
foreach inst [trunk_cells] {
  set_dont_touch [get_cells [$inst getName]]
}

# Time the tree with propagated clocks and port budgets from its mean
# arrival, in the functional and the shift mode. The tree is built with the
# functional constraints alone.
set ::clock_tree_built 1
read_modes
in_each_mode {
  set_max_transition $clock_max_slew -clock_path [all_clocks]
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_clock_latency -digits 1
foreach corner {slow fast} {
  puts "cts: clock skew at the $corner corner"
  report_clock_skew -corner $corner -digits 1
}

# Give the scan flops whose setup leaves room the slower flavour. Its longer
# clock-to-output holds the direct links from one flop to the next, scan
# links and shift registers, which at the fast corner miss the hold margin
# by a few ps even behind one clock gate.
if {$slow_flop_flavour ne ""} {
  set db [ord::get_db]
  set slow_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"
        || ![regexp {^(SDF[A-Za-z0-9]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> cell]} {
      continue
    }
    set slack [expr {min([get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max],
      [get_property [sta::db_to_sta_pin [$inst findITerm QN]] slack_max])}]
    if {$slack > $slow_flop_setup_slack} {
      lappend slow_flops $inst $cell
    }
  }
  foreach {inst cell} $slow_flops {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$slow_flop_flavour]
  }
  puts "cts: [expr {[llength $slow_flops] / 2}] scan flops given flavour $slow_flop_flavour"
  estimate_parasitics -placement
}
report_stage_timing "cts: before repair"

# Keep the tree before any repair, for the hold analysis of the store
write_db $layout_dir/3_1_tree.odb

# Repair setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
report_stage_timing "cts: after repair"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $layout_dir/3_cts_timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $layout_dir/3_cts_timing.rpt
report_design_area

# Write the stage
write_db $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def

exit
