# Functional mode, production stepping

source [file join [file dirname [info script]] .. rxbf_func.sdc]

# Hold uncertainty
# The production stepping raises hold uncertainty by 5 ps, from 5 to 10 ps within each clock and from 20 to
# 25 ps between the two, where the chip's 15 ps between the clock ports stays on top.
set_clock_uncertainty -hold 10 [all_clocks]
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -hold 25 -from $launch -to $capture
}

# Data transition
# Data nets are held to 110 ps in place of 160. Clock nets keep their 60 ps from the base constraints.
set_max_transition 110 [current_design]
