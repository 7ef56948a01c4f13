# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set view $::env(VIEW)
set views_dir $layout_dir/views
file mkdir $views_dir

# Load one corner only, because with several loaded a timing model takes
# the slow corner's clock-to-output at the fast one too.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corner_tags [list $corner [dict get $view_corner_tags $corner]]
set stage_input $layout_dir/5_final.odb
set ::clock_tree_built 1
if {[info exists ::env(VIEW_SDC)]} {
  set sdc_file $::env(VIEW_SDC)
}
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]

switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }
  corner {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/${design}_$corner.spef
    read_spef -corner $corner $views_dir/${design}_$corner.spef
    write_timing_model -scene $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  }
  mode {
    write_sdc -no_timestamp $views_dir/${design}_$::env(VIEW_MODE).sdc
  }
  default {
    error "views: unknown view $view"
  }
}

exit
