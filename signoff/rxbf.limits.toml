# Shannon-RXBF slice: sign-off limits from the specification

kind = "block"
kit = "asap7"

# planned size 48,000 cells, held at twice that while synthesis settles
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the static IR-drop analysis
[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram_256x128 = 2.6
macro_mw.fakeregfile_128x64 = 0.4

# functional clocks; the uncertainties differ between the base and its ECO, so each configuration sets its own
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886

# scan shift, both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# north edge, receive front end
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.380]

# south edge, line sequencer
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# south edge, AXI4-Lite on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# west edge, cascade from the previous slice
[[timing.port]]
name = "cas_in_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# east edge, cascade and envelope to the next slice
[[timing.port]]
name = ["cas_out_*", "env_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# south edge, scan chains in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outline fixed at RTL freeze: the die area for 46% utilization; the specification's 4.5:1 is the die's aspect
[[goal]]
figure = "die_area_um2"
min = 67780
max = 68463

# throughput and cascade latency, from the workload run
[[goal]]
figure = "bench_sums_per_frame"
min = 24

[[goal]]
figure = "bench_frame_cycles"
max = 21

[[goal]]
figure = "bench_read_cycles"
max = 16

[[goal]]
figure = "bench_cascade_latency_cycles"
max = 4
