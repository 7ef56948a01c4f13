# VDEC sign-off configuration

include = "signoff/vdec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vdec.v"
def = "build/layout/2_place.def"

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

[[crossing]]
scheme = "other"
from = ["rst_n", "ahb_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets released during shift"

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
