# Shannon-RXBF slice sign-off, release 1.1 on the production stepping (ECO 2)
include = "signoff/rxbf.limits.toml"
design = "$build/eco2/source/design.json"
patience = 4

# cfg_clk is divided from core_clk with aligned edges
related_clocks = [["core_clk", "cfg_clk"]]

# the build folder of the flow; ECO 2's patched design copy, synthesis and layout lie in its eco2 folder
[vars]
build = "build/flow"

# ECO 2 changes the function, so the synthesized netlist of the patched RTL is the reference
[files]
synth = "$build/eco2/synth/rxbf.v"
def = "$build/eco2/rxbf.def"
gds = "$build/eco2/rxbf.gds"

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

# the routed ECO 1 layout, with what the stepping freezes
[frozen]
start = "$build/eco/rxbf.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "eco2_clock_leaf_*", "u_regs.env_fraction[8]*", "u_regs.env_fraction[9]*", "u_regs.env_fraction[10]*",
    "u_regs.env_fraction[11]*", "u_regs.env_fraction[12]*", "u_regs.env_fraction[13]*",
    "u_regs.env_fraction[14]*", "u_regs.env_fraction[15]*", "u_regs.env_fraction[16]*",
    "u_frame.settings_fraction[8]*", "u_frame.settings_fraction[9]*", "u_frame.settings_fraction[10]*",
    "u_frame.settings_fraction[11]*", "u_frame.settings_fraction[12]*", "u_frame.settings_fraction[13]*",
    "u_frame.settings_fraction[14]*", "u_frame.settings_fraction[15]*", "u_frame.word_fraction[8]*",
    "u_frame.word_fraction[9]*", "u_frame.word_fraction[10]*", "u_frame.word_fraction[11]*",
    "u_frame.word_fraction[12]*", "u_frame.word_fraction[13]*", "u_frame.word_fraction[14]*",
    "u_frame.word_fraction[15]*", "u_envelope.frame_fraction[8]*", "u_envelope.frame_fraction[9]*",
    "u_envelope.frame_fraction[10]*", "u_envelope.frame_fraction[11]*", "u_envelope.frame_fraction[12]*",
    "u_envelope.frame_fraction[13]*", "u_envelope.frame_fraction[14]*", "u_envelope.frame_fraction[15]*",
    "u_envelope.result_fraction[8]*", "u_envelope.result_fraction[9]*", "u_envelope.result_fraction[10]*",
    "u_envelope.result_fraction[11]*", "u_envelope.result_fraction[12]*", "u_envelope.result_fraction[13]*",
    "u_envelope.result_fraction[14]*", "u_envelope.result_fraction[15]*", "u_envelope.null_a_magnitude*",
    "u_envelope.null_b_magnitude*", "u_envelope.null_b_low*", "u_envelope.null_b_high*",
    "u_envelope.null_low[0]*", "u_envelope.null_low[1]*", "u_envelope.null_low[2]*",
    "u_envelope.null_low[3]*", "u_envelope.null_total*", "spare_*_flop_*",
]
reason = "ECO 2 adds the registers of fraction_b and separate (ENV_FRACTION bits 16..8, their frame settings and envelope copies) and of the null A and null B magnitudes and null B products, whose flops are clock sinks; the 25 flops of the removed null_total register are taken over by null_a_magnitude and null_b_high[24] under those names; and the x10 leaf buffers eco2_clock_leaf_* drive the new envelope flops, one on each of the gated tree's four parent nets, because that tree's leaves already drive 26 to 42 flops; the spare flops spare_*_flop_* are new cells whose clock pins are tied low through their cluster's tie cell, so they join no clock net and no tree changes for them"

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

# ECO 2 keeps the pins, so its abstract and slice pin order, which make handoff-eco2 writes, must equal the
# release's ECO views committed under handoff/eco
[[rebuilt]]
committed = "handoff/eco/rxbf.lef"
built = "$build/eco2/handoff/rxbf.lef"

[[rebuilt]]
committed = "handoff/eco/rxbf_pins.txt"
built = "$build/eco2/handoff/rxbf_pins.txt"
