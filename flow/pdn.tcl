# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Build the core grid: rails, M9 straps with via stacks down to the rails,
# and an M8/M9 ring
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_ring -grid core -layers {M8 M9} -widths $strap_width -spacings $ring_spacing \
  -core_offset $ring_offset

# Put two M9 straps of each rail's net under every bump pad, half a strap
# pitch either side of the pad's centre. The bumps of a rail lie a whole
# number of strap pitches apart, so every pad sees the same two straps.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set first_bump [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0 - $bump_pitch / 4.0}]
set first_strap [expr {$first_bump + $strap_pitch_m9 / 2.0 - [$core xMin] / double($dbu)}]
set m9_offset [expr {fmod($first_strap, $strap_pitch_m9)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pitch_m9 -starts_with POWER \
  -offset $m9_offset -spacing [expr {$strap_pitch_m9 / 2 - $m9_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch_m6_m7 -max_columns $rail_stack_cuts \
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

# Upright SRAMs have horizontal M4 supply pins: cross them with M5, which
# the M8 mesh joins later
if {[llength $upright_orientations]} {
  define_pdn_grid -macro -cells $sram_masters -orient $upright_orientations -name sram_upright \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid sram_upright -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}] -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
  add_pdn_connect -grid sram_upright -layers {M4 M5}
}

# Turned SRAMs have vertical M4 supply pins, which the M8 mesh joins later
set mesh_joins {M5 M8}
if {[llength $turned_orientations]} {
  lappend mesh_joins M4 M8
}

pdngen

# Lay the M8 mesh over the whole core, macros included, one strap centred on
# each rail and of the rail's net. The grid generator would lay no strap
# across the rails' via stacks, so the straps are drawn here and joined in a
# second pass over the wires already there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m8 [[ord::get_db_tech] findLayer M8]
set mesh_half [expr {round($mesh_width_m8 * $dbu / 2)}]
set rail_step [expr {round($rail_pitch * $dbu / 2)}]
set rail_nets {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$row getOrient] eq "R0"} {
    dict set rail_nets [$box yMin] VSS
    dict set rail_nets [$box yMax] VDD
  } else {
    dict set rail_nets [$box yMin] VDD
    dict set rail_nets [$box yMax] VSS
  }
}
set mesh_wires {}
foreach net_name {VDD VSS} {
  dict set mesh_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set first_rail [lindex [lsort -integer [dict keys $rail_nets]] 0]
set first_net [dict get $rail_nets $first_rail]
set straps 0
for {set y $first_rail} {$y <= [$core yMax]} {incr y $rail_step} {
  set index [expr {($y - $first_rail) / $rail_step}]
  set net_name [expr {($index % 2 == 0) == ($first_net eq "VSS") ? "VSS" : "VDD"}]
  if {[dict exists $rail_nets $y] && [dict get $rail_nets $y] ne $net_name} {
    error "pdn: rail at $y is not of $net_name"
  }
  odb::dbSBox_create [dict get $mesh_wires $net_name] $m8 [$core xMin] [expr {$y - $mesh_half}] \
    [$core xMax] [expr {$y + $mesh_half}] STRIPE
  incr straps
}
puts "pdn: $straps M8 mesh straps of $mesh_width_m8 um"

# Join the mesh to the M9 straps and to the SRAMs' grids
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
foreach {lower upper} $mesh_joins {
  add_pdn_connect -grid mesh -layers [list $lower $upper] -cut_pitch $cut_pitch_m6_m7 \
    -max_rows $stack_max_cuts -dont_use_vias $wide_power_vias
}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
