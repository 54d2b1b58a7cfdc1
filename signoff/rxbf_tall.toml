# Shannon-RXBF slice sign-off, 3:1 outline of the production stepping (rxbf_tall)
include = "signoff/rxbf_tall.limits.toml"
design = "$build/tall/source/design.json"
patience = 4

# cfg_clk is divided from core_clk with aligned edges
related_clocks = [["core_clk", "cfg_clk"]]

# the build folder of the flow; the derivative's design copy (release 1.2's), synthesis and layout lie in its
# tall folder
[vars]
build = "build/flow"

# release 1.2's patched RTL is the reference, synthesized in the derivative's folder
[files]
synth = "$build/tall/synth/rxbf.v"
def = "$build/tall/rxbf.def"
gds = "$build/tall/rxbf.gds"

# modes, at the production stepping's periods; the locked limits set the uncertainties and the data transition
[[mode]]
name = "func"
sdc = ["constraints/tall/rxbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tall/rxbf_shift.sdc"]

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

# scan enable in shift mode, against the scan clock, as the integration notes give it to the chip
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports with scan_out tied low"

# functional ports in shift mode, where scan_en is timed and no longer holds the scan muxes
[[crossing]]
scheme = "other"
from = ["fe_data", "fe_valid", "fe_first", "seq_start", "seq_depth", "axi_awaddr", "axi_awvalid", "axi_wdata", "axi_wstrb", "axi_wvalid", "axi_bready", "axi_araddr", "axi_arvalid", "axi_rready", "cas_in_valid", "cas_in_line", "cas_in_ref", "cas_in_null_a", "cas_in_null_b"]
modes = ["shift"]
reason = "a capture cycle takes these inputs in as the functional mode does, which times them against their own clock; the shift SDC leaves them to that mode, so here they show as unclocked"

# reset ports enter their synchronisers only
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port is synchronised in its own domain, assertion and release"

# lockup latches where a scan chain passes between the two clocks
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches inserted by the stitching where a chain passes between cfg_clk and core_clk flops"

# AXI4-Lite responses are OKAY (00) or SLVERR (10) only
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of each response is always 0"

# word-aligned AXI4-Lite addresses
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "address bits 1..0 are ignored, since every register is a 32-bit word"

# the derivative has an outline and pins of its own: its abstract and slice pin order, which make
# handoff-tall writes, must equal the views committed under handoff/tall
[[rebuilt]]
committed = "handoff/tall/rxbf.lef"
built = "$build/tall/handoff/rxbf.lef"

[[rebuilt]]
committed = "handoff/tall/rxbf_pins.txt"
built = "$build/tall/handoff/rxbf_pins.txt"
