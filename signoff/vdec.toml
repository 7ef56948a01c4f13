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
# under each 16 um pad. The sources are generated from the layout by make
# ir-feed-points, and make signoff fails when these differ from them.
[power]
sources.VDD = [["M9", 27.900, 31.835], ["M9", 22.900, 31.835], ["M9", 17.900, 31.835], ["M9", 12.900, 31.835], ["M9", 77.900, 31.835], ["M9", 72.900, 31.835], ["M9", 67.900, 31.835], ["M9", 62.900, 31.835], ["M9", 127.900, 31.835], ["M9", 122.900, 31.835], ["M9", 117.900, 31.835], ["M9", 112.900, 31.835], ["M9", 177.900, 31.835], ["M9", 172.900, 31.835], ["M9", 167.900, 31.835], ["M9", 162.900, 31.835], ["M9", 227.900, 31.835], ["M9", 222.900, 31.835], ["M9", 217.900, 31.835], ["M9", 212.900, 31.835], ["M9", 277.900, 31.835], ["M9", 272.900, 31.835], ["M9", 267.900, 31.835], ["M9", 262.900, 31.835], ["M9", 327.900, 31.835], ["M9", 322.900, 31.835], ["M9", 317.900, 31.835], ["M9", 312.900, 31.835], ["M9", 377.900, 31.835], ["M9", 372.900, 31.835], ["M9", 367.900, 31.835], ["M9", 362.900, 31.835], ["M9", 27.900, 81.835], ["M9", 22.900, 81.835], ["M9", 17.900, 81.835], ["M9", 12.900, 81.835], ["M9", 77.900, 81.835], ["M9", 72.900, 81.835], ["M9", 67.900, 81.835], ["M9", 62.900, 81.835], ["M9", 127.900, 81.835], ["M9", 122.900, 81.835], ["M9", 117.900, 81.835], ["M9", 112.900, 81.835], ["M9", 177.900, 81.835], ["M9", 172.900, 81.835], ["M9", 167.900, 81.835], ["M9", 162.900, 81.835], ["M9", 227.900, 81.835], ["M9", 222.900, 81.835], ["M9", 217.900, 81.835], ["M9", 212.900, 81.835], ["M9", 277.900, 81.835], ["M9", 272.900, 81.835], ["M9", 267.900, 81.835], ["M9", 262.900, 81.835], ["M9", 327.900, 81.835], ["M9", 322.900, 81.835], ["M9", 317.900, 81.835], ["M9", 312.900, 81.835], ["M9", 377.900, 81.835], ["M9", 372.900, 81.835], ["M9", 367.900, 81.835], ["M9", 362.900, 81.835]]
sources.VSS = [["M9", 50.400, 31.835], ["M9", 45.400, 31.835], ["M9", 40.400, 31.835], ["M9", 100.400, 31.835], ["M9", 95.400, 31.835], ["M9", 90.400, 31.835], ["M9", 150.400, 31.835], ["M9", 145.400, 31.835], ["M9", 140.400, 31.835], ["M9", 200.400, 31.835], ["M9", 195.400, 31.835], ["M9", 190.400, 31.835], ["M9", 250.400, 31.835], ["M9", 245.400, 31.835], ["M9", 240.400, 31.835], ["M9", 300.400, 31.835], ["M9", 295.400, 31.835], ["M9", 290.400, 31.835], ["M9", 350.400, 31.835], ["M9", 345.400, 31.835], ["M9", 340.400, 31.835], ["M9", 400.400, 31.835], ["M9", 395.400, 31.835], ["M9", 390.400, 31.835], ["M9", 50.400, 81.835], ["M9", 45.400, 81.835], ["M9", 40.400, 81.835], ["M9", 100.400, 81.835], ["M9", 95.400, 81.835], ["M9", 90.400, 81.835], ["M9", 150.400, 81.835], ["M9", 145.400, 81.835], ["M9", 140.400, 81.835], ["M9", 200.400, 81.835], ["M9", 195.400, 81.835], ["M9", 190.400, 81.835], ["M9", 250.400, 81.835], ["M9", 245.400, 81.835], ["M9", 240.400, 81.835], ["M9", 300.400, 81.835], ["M9", 295.400, 81.835], ["M9", 290.400, 81.835], ["M9", 350.400, 81.835], ["M9", 345.400, 81.835], ["M9", 340.400, 81.835], ["M9", 400.400, 81.835], ["M9", 395.400, 81.835], ["M9", 390.400, 81.835]]
