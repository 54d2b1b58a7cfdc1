# Worst paths by clock pair

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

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
