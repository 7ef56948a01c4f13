# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Build the core grid: rails, M9 straps and an M8/M9 ring
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_ring -grid core -layers {M8 M9} -widths $strap_width -spacings $ring_spacing \
  -core_offset $ring_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch_m9 \
  -offset [expr {$strap_pitch_m9 / 4}] -spacing [expr {$strap_pitch_m9 / 2 - $strap_width}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch_m6_m7 -max_columns $stack_max_cuts \
  -dont_use_vias $wide_power_vias
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Find the SRAM masters and orientations
set sram_masters {}
set orientations {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
    lappend orientations [$inst getOrient]
  }
}
set sram_masters [lsort -unique $sram_masters]
set upright_orientations [lsort -unique [lmap orientation $orientations {
  expr {$orientation in {R0 MY MX R180} ? $orientation : [continue]}
}]]
set turned_orientations [lsort -unique [lmap orientation $orientations {
  expr {$orientation in {R90 R270 MXR90 MYR90} ? $orientation : [continue]}
}]]

# Upright SRAMs have horizontal M4 stripes: cross them with M5, then M8
if {[llength $upright_orientations]} {
  define_pdn_grid -macro -cells $sram_masters -orient $upright_orientations -name sram_upright \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid sram_upright -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}] -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
  add_pdn_stripe -grid sram_upright -layer M8 -width $strap_width -pitch $strap_pitch_m8 \
    -offset [expr {$strap_pitch_m8 / 4}] -spacing [expr {$strap_pitch_m8 / 2 - $strap_width}]
  add_pdn_connect -grid sram_upright -layers {M4 M5}
  add_pdn_connect -grid sram_upright -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_max_cuts \
    -dont_use_vias $wide_power_vias
  add_pdn_connect -grid sram_upright -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# Turned SRAMs have vertical M4 stripes: cross them with M8
if {[llength $turned_orientations]} {
  define_pdn_grid -macro -cells $sram_masters -orient $turned_orientations -name sram_turned \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid sram_turned -layer M8 -width $strap_width -pitch $strap_pitch_m8 \
    -offset [expr {$strap_pitch_m8 / 4}] -spacing [expr {$strap_pitch_m8 / 2 - $strap_width}]
  add_pdn_connect -grid sram_turned -layers {M4 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_max_cuts \
    -dont_use_vias $wide_power_vias
  add_pdn_connect -grid sram_turned -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
