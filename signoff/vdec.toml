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

# Scan ports, a fifth of the faster chain clock in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.235]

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
reason = "both resets are asserted asynchronously and released through two-stage synchronizers of their own domain"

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
# under each bump (written by make ir-feed-points)
[power]
sources.VDD = [["M9", 25.380, 31.835], ["M9", 14.580, 31.835], ["M9", 68.580, 31.835], ["M9", 122.580, 31.835], ["M9", 176.580, 31.835], ["M9", 165.780, 31.835], ["M9", 219.780, 31.835], ["M9", 273.780, 31.835], ["M9", 262.980, 31.835], ["M9", 327.780, 31.835], ["M9", 316.980, 31.835], ["M9", 370.980, 31.835], ["M9", 25.380, 81.835], ["M9", 14.580, 81.835], ["M9", 68.580, 81.835], ["M9", 122.580, 81.835], ["M9", 176.580, 81.835], ["M9", 165.780, 81.835], ["M9", 219.780, 81.835], ["M9", 273.780, 81.835], ["M9", 262.980, 81.835], ["M9", 327.780, 81.835], ["M9", 316.980, 81.835], ["M9", 370.980, 81.835]]
sources.VSS = [["M9", 52.380, 31.835], ["M9", 41.580, 31.835], ["M9", 95.580, 31.835], ["M9", 149.580, 31.835], ["M9", 138.780, 31.835], ["M9", 192.780, 31.835], ["M9", 246.780, 31.835], ["M9", 300.780, 31.835], ["M9", 289.980, 31.835], ["M9", 343.980, 31.835], ["M9", 397.980, 31.835], ["M9", 52.380, 81.835], ["M9", 41.580, 81.835], ["M9", 95.580, 81.835], ["M9", 149.580, 81.835], ["M9", 138.780, 81.835], ["M9", 192.780, 81.835], ["M9", 246.780, 81.835], ["M9", 300.780, 81.835], ["M9", 289.980, 81.835], ["M9", 343.980, 81.835], ["M9", 397.980, 81.835]]
