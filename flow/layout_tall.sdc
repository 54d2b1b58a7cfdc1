# Layout constraints of the 3:1 outline (rxbf_tall)

source $::env(PROJECT_DIR)/constraints/tall/rxbf_func.sdc

# Leave scan_en free in the layout, so that its network gets a buffer tree, which the repair skips on a
# constant net. The tree is bounded to 4 ns from the port, which with the port's own 4 ns fits the 100 MHz
# scan clock of shift mode. Its hold is timed in shift mode, against the scan clock, and has no check here,
# where its flops on cfg_clk would take the 15 ps between the two clock ports that test does not have.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside 0 [get_ports scan_en]
set_max_delay 4000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Time the scan ports against core_clk, in place of their functional false paths, so that the paths into
# the first and out of the last flop of each chain get hold repair with the rest of the chain
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
