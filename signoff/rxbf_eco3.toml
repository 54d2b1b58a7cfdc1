# Shannon-RXBF slice sign-off, release 1.2 on the production stepping (ECO 3)
include = "signoff/rxbf.limits.toml"
design = "$build/eco3/source/design.json"
patience = 4

# cfg_clk is divided from core_clk with aligned edges
related_clocks = [["core_clk", "cfg_clk"]]

# the build folder of the flow; ECO 3's patched design copy, synthesis and layout lie in its eco3 folder
[vars]
build = "build/flow"

# ECO 3 changes the function, so the synthesized netlist of release 1.2's patched RTL is the reference
[files]
synth = "$build/eco3/synth/rxbf.v"
def = "$build/eco3/rxbf.def"
gds = "$build/eco3/rxbf.gds"

# modes, under the production stepping's hold uncertainty and transition limit
[[mode]]
name = "func"
sdc = ["constraints/eco/rxbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/rxbf_shift.sdc"]

# the production stepping's targets: data transition and least clock uncertainties (hold, setup); the
# locked limits set the periods
[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "core_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.010, 0.028]

# the routed ECO 2 layout, with what the metal-only change freezes
[frozen]
start = "$build/eco2/rxbf.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1"]
except = [
    "spare_band13_flop_0", "spare_band13_flop_1", "spare_band15_flop_0", "spare_band19_flop_0",
    "spare_band19_flop_1", "spare_cascade_flop_1", "spare_regs_flop_2", "spare_status_flop_2",
]
reason = "ECO 3 takes these eight spare flops for its new registers (clip registers, status bits, clear requests and clear edges); their clock pins leave their cluster's tie-low net and join existing ungated leaf nets of core_clk and cfg_clk in metal, one new sink to a leaf, so they are new sinks of the clock tree; no clock cell or other sink changes"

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

# ECO 3 keeps the pins, so its abstract and slice pin order, which make handoff-eco3 writes, must equal the
# release's ECO views committed under handoff/eco
[[rebuilt]]
committed = "handoff/eco/rxbf.lef"
built = "$build/eco3/handoff/rxbf.lef"

[[rebuilt]]
committed = "handoff/eco/rxbf_pins.txt"
built = "$build/eco3/handoff/rxbf_pins.txt"
