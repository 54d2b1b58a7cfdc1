# Functional mode

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name cfg_clk -period 1886 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# cfg_clk is core_clk divided by two in the chip's clock unit, with rising edges aligned, and every path
# between the two is timed as synchronous. The chip delivers the two ports up to 15 ps apart, so those
# paths carry that much more uncertainty.
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -setup 43 -from $launch -to $capture
    set_clock_uncertainty -hold 20 -from $launch -to $capture
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low, since functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# Limits and interface budgets
set core_clock core_clk
set cfg_clock cfg_clk
source [file join [file dirname [info script]] rxbf_common.sdc]

# Resets
# Both resets are asynchronous and reach only the first stage of their own synchroniser. Bound each to one
# period of that synchroniser's clock, and drop the hold check, which no asynchronous input can keep.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1886 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Table write data
# The six tables' write data come straight from the staging register on cfg_clk, which changes only on a
# granted AXI write. No write is granted while a commit's request is raised. The delay tables are written with
# the acknowledge and the apodization tables five core cycles later, and the first write that the slave can
# take after the commit's response changes the staging register seven core cycles after the acknowledge at the
# earliest (doc/interface.rst, Table loads), so the data stand still for at least one core cycle on both sides
# of every write edge and a hold check there guards nothing. Setup stays timed. The RTL check make stage-hold-check asserts this
# steadiness in every testbench run.
set_false_path -hold -to [get_pins {u_table_*.u_ram/wd_in[*]}]

# Scan ports
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside 0 $scan_ports_in
set_output_delay {*}$core_outside 0 $scan_ports_out

# scan_in and scan_out move data only in shift mode, where they have their budgets. With scan_en low no
# register takes scan_in, and scan_out carries nothing, so here they are only bounded, by the cfg_clk period,
# and have no hold check. A false path would leave unbounded the chains that start or end on cfg_clk flops.
set_max_delay -ignore_clock_latency 1886 -from $scan_ports_in
set_max_delay -ignore_clock_latency 1886 -to $scan_ports_out
set_false_path -hold -from $scan_ports_in
set_false_path -hold -to $scan_ports_out
