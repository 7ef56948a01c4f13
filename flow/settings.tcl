# Layout settings

# Kit and threads
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set lib_groups {AO INVBUF OA SEQ SIMPLE}
set lib_vts {LVT RVT SLVT}
set corner_tags {slow SS fast FF}
set thread_count 4

# Netlist and constraints
set design vdec
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/vdec.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "build/synth/vdec.sdc"}]
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/vdec_shift.sdc"}]

# Floorplan
set site asap7sc7p5t
set target_utilization 0.50
# Width over height of the die, not of the core
set aspect_ratio 4.0
# Leave room outside the core for the M8/M9 ring (2 um offset, two 1.6 um
# rings 1 um apart), in whole rows and sites.
set core_margin 6.48
set upright_min_height 90.0
set macro_halo 2.0
set min_region_width 15.0
set slice_buffer_master fakeram_256x128
set coef_buffer_rule {coef_pool}
set tile_buffer_rule {tile}
set small_buffer_master fakeram_256x64

# Unit groups in data-flow order, west to east. An instance joins the group of
# the first rule whose expression matches its name, and a lane rule takes the
# lane number from its capture. Layout names escape the brackets. The lanes'
# staging buffers and the back end sit west of the coefficient buffers,
# because both buses into the back end start there: the coefficient buffers'
# read port and the staging read ports. The DPCM store is one large block of
# registers with 52- and 64-bit ports, so it takes the span between the
# coefficient and tile buffers, which the tile write bus crosses.
set region_order {west lane0 lane1 lane2 lane3 staging backend pool store output}
set region_rules {
  {g_lane\\?\[[0-9]+\\?\]\.u_lane\.(g_buffer|mask|blk_rd_data|tag_|full)} staging
  {dpcm_store} store
  {g_lane\\?\[([0-9]+)\\?\]} lane
  {coef_pool|mb_sched} pool
  {tile|pixel_out} output
  {back_end|matrix|dequant|idct|dpcm} backend
  {stream_in|ahb|regs|sync} west
}

# Hold buffer rows beside SRAM pin edges
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_L
set hold_band_density 0.5

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_groups_west {
  stream {0.03 0.45 {s_axis_*}}
  test   {0.45 0.50 {scan_in* scan_out* scan_en test_mode}}
  clocks {0.50 0.55 {clk rst_n ahb_clk ahb_rst_n}}
  ahb    {0.55 0.97 {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}}
}
set pin_groups_east {
  pixel  {0.25 0.75 {pix_*}}
}

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width 1.6
set mesh_width_m8 0.2
set ring_spacing 1.0
set ring_offset 2.0
set strap_pitch_m9 5.0
set m9_width 1.4
set macro_strap_width 0.312
set macro_strap_pitch 3.84
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# M6 and M7 allow at most 640 nm across a shape, so via stacks through them
# keep to seven cuts, and the wide power via rule spaces V6 cuts 34 nm apart
# where the deck wants 45
set stack_max_cuts 7

# A rail's via stack to M9 takes at most four cuts a level. Where a rail ends
# under the edge of an M9 strap, the stack gets fewer, and five cuts make an
# M5 pad of 0.336 um, an even multiple of the minimum width, which rule
# M5.W.3 forbids
set rail_stack_cuts 4
set wide_power_vias {.*widePWR.*}

# Scan
set scan_chains_clk 8
set scan_chains_ahb 1
set scan_clock_main clk
set scan_clock_ahb ahb_clk
set scan_enable_port scan_en
set scan_sync_pattern *sync*
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
# Threshold voltage of the scan flops by instance name, first match; others
# keep the synthesized flop's
set scan_flop_flavours {}
# Order the chains again by the clock tree's leaves once it is built
set scan_order_by_leaf 1

# Placement
set place_density 0.60
set setup_margin 0.0
set max_fanout 24
set port_buffer_master BUFx4_ASAP7_75t_L

# Clock tree
set core_clock_port clk
set ahb_clock_port ahb_clk
set sram_clock_pin clk
set clock_gate_pattern ICG*
set clock_gate_master ICGx5_ASAP7_75t_L
set clock_gate_slew 50
set clock_gate_buffer BUFx8_ASAP7_75t_L
set clock_estimate_layer M5
set trunk_buffer_master BUFx16f_ASAP7_75t_L
set trunk_span 100.0
set trunk_levels 3
set trunk_clearance 1.0
set clock_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_clock_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set hold_margin 15
# Flavour of the scan flops with this much setup slack (ps) at the slow
# corner once the tree is built; empty keeps them as synthesized
set slow_flop_flavour R
set slow_flop_setup_slack 60

# Tree limits: the slew aim goes on the clock paths, the skew and sink
# slew limits through the tool's hook where it has them
set clock_max_skew 40
set clock_max_slew 45
set clock_max_sink_slew 55

# Routing
# A shared machine can run the router on fewer threads (ROUTE_THREADS)
set route_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set route_end_iteration 64
set eco_rounds 2
set eco_setup_target 15
set eco_hold_target 15

# Sign-off's extraction reads routed slews up to 5% above the layout tool's,
# so the ECO holds them 10% under the library's 320 ps
set eco_max_slew 288.0
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SoC bumps for the IR-drop feed points: pitch per rail and pad size in um,
# and each rail's shift along x in pitches
set bump_nets {VDD 0.0 VSS 0.5}
set bump_layer M9
set bump_pitch 50.0
set bump_pad 16.0

# Clock tree limits, by clock, in ps. The slew limit holds where the
# constraints set no clock-path limit of their own.
set clock_ports {clk clk ahb_clk ahb_clk}
set clock_skew_limit {clk 60 ahb_clk 60}
set clock_insertion_limit {clk 450 ahb_clk 450}
set clock_slew_limit 60
set view_corner_tags {slow SS typical TT fast FF}

# A trial's own settings, read last
if {[info exists ::env(LAYOUT_TRIAL_SETTINGS)]} {
  source $::env(LAYOUT_TRIAL_SETTINGS)
}
