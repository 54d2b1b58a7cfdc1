# After global placement

# Stitch the chains on the final global placement, so that repair and legalization see the chain links as
# they will be routed
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/channels_release.tcl
