# Scan shift mode of the 1.12 GHz speed grade, as the base's: the scan clock does not change with the grade

source [file join [file dirname [info script]] rxbf_periods.sdc]

# One 100 MHz scan clock drives both clock ports in phase
create_clock -name scan_clk -period 10000 [get_ports {core_clk cfg_clk}]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold both resets inactive, since no test resets the slice
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# Limits, and the interface delays counted against the scan clock
set core_clock scan_clk
set cfg_clock scan_clk
source [file join [file dirname [info script]] rxbf_common.sdc]

# Functional ports
# A capture cycle takes the functional inputs in as functional mode does, at a tenth of its rate, and the
# neighbouring slices take the functional outputs alike. Functional mode times these ports against the mean of
# their own clock's registers, where the neighbours count from. The mean of this mode spans the registers of
# both clocks and would shift their hold by a few ps, so the ports are left to functional mode.
set_false_path -from [concat $front_end $sequencer $axi_in $cascade_in]
set_false_path -to [concat $axi_out $east_out]

# Scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Scan enable
# scan_en is timed from its port, not held, so that setup and hold cover its tree to every scan flop and to the
# envelope clock gate's test enable. The layout holds that tree to 4 ns from the port, so 4 ns at the port
# leaves 2 ns of the period for the setup time, uncertainty and skew. The chip must not change scan_en before
# the scan clock edge has reached the slice's registers, as for scan_in.
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# Table write data
# In test the tables are written with whatever the chains hold, so what a table stores in this mode is never
# used, and the configuration writes the tables again after test. The hold check from the staging register
# to the table write data therefore guards nothing here, as in functional mode. Setup stays timed.
set_false_path -hold -to [get_pins {u_table_*.u_ram/wd_in[*]}]
