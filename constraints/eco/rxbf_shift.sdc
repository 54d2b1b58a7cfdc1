# Scan shift mode, production stepping

source [file join [file dirname [info script]] .. rxbf_shift.sdc]

# Hold uncertainty
# The production stepping raises hold uncertainty from 5 to 10 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# Data transition
# Data nets are held to 110 ps in place of 160. Clock nets keep their 60 ps from the base constraints.
set_max_transition 110 [current_design]
