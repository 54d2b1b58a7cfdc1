# Worst paths by clock pair

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Estimate the placed wires with ideal clocks, or extract the routed ones with the tree propagated
if {[string match 3_* $stage]} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/${stage}_paths.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_paths.spef
    }
}

# List the worst endpoints of each pair, then the worst path in full
foreach {launch capture} {cfg_clk core_clk core_clk core_clk core_clk cfg_clk cfg_clk cfg_clk} {
    puts "Clock pair: $launch to $capture"
    set from [all_registers -clock $launch]
    set to [all_registers -clock $capture]
    report_checks -path_delay max -from $from -to $to -group_path_count 10 -format end
    report_checks -path_delay max -from $from -to $to -fields {fanout}
}

# Show the zone lookup on its own
puts "Zone lookup: paths into u_frame.zone_base"
report_checks -path_delay max -to [get_pins {u_frame.zone_base*/D}] -group_path_count 5 -format end
report_checks -path_delay max -to [get_pins {u_frame.zone_base*/D}] -fields {fanout}
