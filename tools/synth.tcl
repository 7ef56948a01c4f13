# VDEC synthesis

if {[llength $argv] < 4} {
  error "usage: tools/synth.tcl OUT_DIR N_LANES SDC SOURCES.."
}
lassign $argv out_dir lanes sdc_file
set sources [lrange $argv 3 end]
puts "synth: $lanes lanes, [llength $sources] sources, constraints $sdc_file, into $out_dir"

# Pin the thread count so that runs repeat byte for byte
set_thread_count 4

# Read the slow corner, LVT first for its units, SLVT after it, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Bar cells that the layout cannot scan or resize. DFFHQx4, the negative-edge
# and the set/reset flops have no scan twin, and the fractional drives are on
# the layout's own dont_use list.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
}

# Read the RTL, giving each value that the language leaves open at once, as
# the word-level reference of the equivalence proof needs
read_rtl -top vdec -parameter N_LANES=$lanes -ignore_assertions -undefined fixed $sources

# Keep registers by name and value, so that equivalence and sign-off pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

# Build, with the stages and the word-level reference for the equivalence proof
file mkdir $out_dir
synthesize -stages $out_dir/stages -words $out_dir/words.v

# Reports
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# Netlist
write_netlist -flat $out_dir/vdec.v
puts "synth: wrote $out_dir/vdec.v"
