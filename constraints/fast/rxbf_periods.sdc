# Periods of the 1.12 GHz speed grade, in ps, and the figures derived from them
#
# The grade is signed off at 0.892 ns, the 1.12 GHz period rounded down so that it is never looser than the
# grade's name, and cfg_clk at twice that (doc/plan.rst, Speed grade).

set core_period 892
set cfg_period [expr {2 * $core_period}]

# Setup uncertainty within a clock, and between the two clock ports, which the chip delivers up to 15 ps apart
set setup_uncertainty 28
set port_skew 15

# Production-stepping hold uncertainty within a clock
set hold_uncertainty 10
