# VDEC sign-off configuration

include = "signoff/vdec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vdec.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_shift.sdc"]

# Scan ports in the functional mode, a fifth of the chain's clock: ahb_clk
# for chain 8, clk for chains 0 to 7. The first entry that matches binds.
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.235]

# Scan ports in the shift mode, a fifth of the 10 ns shift clock
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Scan enable, held in func and timed in shift, a fifth of the shift period
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "both resets are asserted and released synchronously through two-stage synchronizers of plain flip-flops in their own domain and in the other one, with both clocks running"

# In the shift mode scan_en is timed, not held at 1, so the synchronizers
# sample the resets whenever it is low
[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_rst_n"]
modes = ["shift"]
reason = "in the shift mode the reset synchronizers sample the resets whenever scan_en is low, and test_mode holds their outputs released"

# The slave serves SEQ like NONSEQ and BUSY like IDLE, so only htrans[1]
# decides whether a transfer is taken
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ are served alike, and BUSY like IDLE, so bit 0 of htrans is not needed"

# AHB request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
reason = "the four-phase request level enters the core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "the four-phase acknowledge level enters the AHB side through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr", "u_ahb.wdata", "u_ahb.write"]
reason = "address, write data and direction are held stable while the request is raised"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.resp_err"]
reason = "read data and the error flag are held stable while the acknowledge is raised"

# Feed points at the SoC bumps, 50 um pitch for each rail, on the M9 straps
# under each 16 um pad. The sources are generated from the layout by make
# ir-feed-points, and make signoff fails when these differ from them.
[power]
sources.VDD = [["M9", 28.120, 39.530], ["M9", 23.120, 39.530], ["M9", 18.120, 39.530], ["M9", 13.120, 39.530], ["M9", 78.120, 39.530], ["M9", 73.120, 39.530], ["M9", 68.120, 39.530], ["M9", 63.120, 39.530], ["M9", 128.120, 39.530], ["M9", 123.120, 39.530], ["M9", 118.120, 39.530], ["M9", 113.120, 39.530], ["M9", 178.120, 39.530], ["M9", 173.120, 39.530], ["M9", 168.120, 39.530], ["M9", 163.120, 39.530], ["M9", 228.120, 39.530], ["M9", 223.120, 39.530], ["M9", 218.120, 39.530], ["M9", 213.120, 39.530], ["M9", 278.120, 39.530], ["M9", 273.120, 39.530], ["M9", 268.120, 39.530], ["M9", 263.120, 39.530], ["M9", 328.120, 39.530], ["M9", 323.120, 39.530], ["M9", 318.120, 39.530], ["M9", 313.120, 39.530], ["M9", 378.120, 39.530], ["M9", 373.120, 39.530], ["M9", 368.120, 39.530], ["M9", 363.120, 39.530], ["M9", 428.120, 39.530], ["M9", 423.120, 39.530], ["M9", 418.120, 39.530], ["M9", 413.120, 39.530], ["M9", 478.120, 39.530], ["M9", 473.120, 39.530], ["M9", 468.120, 39.530], ["M9", 463.120, 39.530], ["M9", 28.120, 89.530], ["M9", 23.120, 89.530], ["M9", 18.120, 89.530], ["M9", 13.120, 89.530], ["M9", 78.120, 89.530], ["M9", 73.120, 89.530], ["M9", 68.120, 89.530], ["M9", 63.120, 89.530], ["M9", 128.120, 89.530], ["M9", 123.120, 89.530], ["M9", 118.120, 89.530], ["M9", 113.120, 89.530], ["M9", 178.120, 89.530], ["M9", 173.120, 89.530], ["M9", 168.120, 89.530], ["M9", 163.120, 89.530], ["M9", 228.120, 89.530], ["M9", 223.120, 89.530], ["M9", 218.120, 89.530], ["M9", 213.120, 89.530], ["M9", 278.120, 89.530], ["M9", 273.120, 89.530], ["M9", 268.120, 89.530], ["M9", 263.120, 89.530], ["M9", 328.120, 89.530], ["M9", 323.120, 89.530], ["M9", 318.120, 89.530], ["M9", 313.120, 89.530], ["M9", 378.120, 89.530], ["M9", 373.120, 89.530], ["M9", 368.120, 89.530], ["M9", 363.120, 89.530], ["M9", 428.120, 89.530], ["M9", 423.120, 89.530], ["M9", 418.120, 89.530], ["M9", 413.120, 89.530], ["M9", 478.120, 89.530], ["M9", 473.120, 89.530], ["M9", 468.120, 89.530], ["M9", 463.120, 89.530]]
sources.VSS = [["M9", 50.620, 39.530], ["M9", 45.620, 39.530], ["M9", 40.620, 39.530], ["M9", 100.620, 39.530], ["M9", 95.620, 39.530], ["M9", 90.620, 39.530], ["M9", 150.620, 39.530], ["M9", 145.620, 39.530], ["M9", 140.620, 39.530], ["M9", 200.620, 39.530], ["M9", 195.620, 39.530], ["M9", 190.620, 39.530], ["M9", 250.620, 39.530], ["M9", 245.620, 39.530], ["M9", 240.620, 39.530], ["M9", 300.620, 39.530], ["M9", 295.620, 39.530], ["M9", 290.620, 39.530], ["M9", 350.620, 39.530], ["M9", 345.620, 39.530], ["M9", 340.620, 39.530], ["M9", 400.620, 39.530], ["M9", 395.620, 39.530], ["M9", 390.620, 39.530], ["M9", 450.620, 39.530], ["M9", 445.620, 39.530], ["M9", 440.620, 39.530], ["M9", 500.620, 39.530], ["M9", 495.620, 39.530], ["M9", 490.620, 39.530], ["M9", 50.620, 89.530], ["M9", 45.620, 89.530], ["M9", 40.620, 89.530], ["M9", 100.620, 89.530], ["M9", 95.620, 89.530], ["M9", 90.620, 89.530], ["M9", 150.620, 89.530], ["M9", 145.620, 89.530], ["M9", 140.620, 89.530], ["M9", 200.620, 89.530], ["M9", 195.620, 89.530], ["M9", 190.620, 89.530], ["M9", 250.620, 89.530], ["M9", 245.620, 89.530], ["M9", 240.620, 89.530], ["M9", 300.620, 89.530], ["M9", 295.620, 89.530], ["M9", 290.620, 89.530], ["M9", 350.620, 89.530], ["M9", 345.620, 89.530], ["M9", 340.620, 89.530], ["M9", 400.620, 89.530], ["M9", 395.620, 89.530], ["M9", 390.620, 89.530], ["M9", 450.620, 89.530], ["M9", 445.620, 89.530], ["M9", 440.620, 89.530], ["M9", 500.620, 89.530], ["M9", 495.620, 89.530], ["M9", 490.620, 89.530]]

# The extended top-level bench (make bench-more-source builds its source from
# the top-level bench and tb/more/vdec_tb_more.patch): CTRL.enable cleared at a
# slice start, 30 trials on the slices of 3 to 12 beats of case random_a.
[[extra_bench]]
top = "vdec_tb_more"
files = ["build/bench/more/vdec_tb_more.sv"]
plusargs = ["+test=enable_clear +case=random_a +seed=11"]
