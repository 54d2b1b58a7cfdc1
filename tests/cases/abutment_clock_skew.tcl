# East slice clocked 500 ps late
# expect: slow hold, fast hold

# Delay the wires from the clock port into the east slice
foreach pin [get_pins -of_objects [get_nets east/core_clk] -filter "direction == input"] {
    set_assigned_delay -net -from [get_ports core_clk] -to $pin 500
}
