# Shannon-RXBF slice sign-off
include = "signoff/rxbf.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is divided from core_clk with aligned edges
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/rxbf.v"
def = "build/flow/final/rxbf.def"
gds = "build/flow/final/rxbf.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rxbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_shift.sdc"]

# own behavioural models of the SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports with scan_out tied low"

# reset ports enter their synchronisers only
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port is synchronised in its own domain, assertion and release"
