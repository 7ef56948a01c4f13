# Placed design checks

set database $::env(CHECK_DATABASE)
set sdc_file $::env(CHECK_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner and the placed database
puts "CHECK-SECTION read"
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $database
set block [ord::get_db_block]

# Read the constraints alone, so that every warning here is theirs
puts "CHECK-SECTION sdc"
read_sdc $sdc_file
puts "CHECK-SECTION check_setup"
check_setup -verbose

# Check macros: placed, fixed, inside the core and apart from each other
puts "CHECK-SECTION macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "CHECK-FAULT macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK-FAULT macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "CHECK-FAULT macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "CHECK-COUNT macros [llength $macros]"

# Check that every supply pin is on a supply net
puts "CHECK-SECTION supply"
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "CHECK-FAULT supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
puts "CHECK-COUNT supply_pins $supply_pins"

# Check placement legality
puts "CHECK-SECTION placement"
if {[catch {check_placement -verbose} message]} {
  puts "CHECK-FAULT placement: $message"
}
puts "CHECK-SECTION end"
