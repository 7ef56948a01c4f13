# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cell density under the macros, since cells are smaller than a pixel,
# or the signal wiring of a routed design
proc draw {} {
  if {![info exists ::env(PICTURE_ROUTED)]} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
  exit
}

# Draw from the window's own event loop, because saving before it runs writes nothing.
gui::show draw false
