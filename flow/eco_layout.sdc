# ECO layout constraints

source $::env(PROJECT_DIR)/flow/layout.sdc

# Hold uncertainty and data transition of the production stepping, as in constraints/eco/rxbf_func.sdc
set_clock_uncertainty -hold 10 [all_clocks]
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -hold 25 -from $launch -to $capture
}
set_max_transition 110 [current_design]
