# Crowding ahead of global routing

# Route a copy of the saved stage under the flow's layer adjustments, without timing, and print the tightest
# place as one figure line. laypnr's check_routability reports it in message GRT-9041.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source $::env(FLOW_DIR)/global_route_layers.tcl
set routable [check_routability]
puts "Crowding: routable $routable"
