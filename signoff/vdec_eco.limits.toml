# VDEC kit-update ECO limits, from the specification: the same targets as the frozen design

kind = "block"
kit = "asap7"

# ceiling, about twice the planned size corrected at the first synthesis (74,000)
cells = 150000

[limits]
ir_drop_pct = 3.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# stream input, demux next door
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# pixel output
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# one 8x8 block per 16 cycles is 4,000 samples per 1,000 cycles, on the workload of
# 64 coded coefficients in every block; 0.5% allows for the run's drain
[[goal]]
figure = "bench_samples_per_kcycle"
min = 3980

# one block per 16 cycles on all-DPCM content: the dpcm run, 256-beat slices;
# 0.5% allows for the run's start and drain
[[goal]]
figure = "bench_dpcm_samples_per_kcycle"
min = 3980

# outline of the DPCM store's RTL freeze: 4:1 die of 516.24 x 129.06 um at 50%
# starting utilization of its synthesized netlist
[[goal]]
figure = "die_area_um2"
max = 66626
