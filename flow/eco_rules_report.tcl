# Routed base under the production stepping's rules

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_eco_rules.txt w]

proc figure {name value} {
    puts $::report "$name $value"
    puts "ECO rules: $name $value"
}

# Extract once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${stage}_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_eco.spef
}

# Read the layout constraints with the tree built
# The stage's own SDC is not read, because write_sdc fixed its port budgets to the reference registers
# chosen after the clock tree on placement estimates. Read after the extraction, as in sign-off and the ECO,
# the budgets count from the register nearest the routed mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Apply the production rules
# Hold uncertainty rises by 5 ps, within each clock and between the two, and data nets are held to 110 ps.
set_clock_uncertainty -hold 10 [all_clocks]
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -hold 25 -from $launch -to $capture
}
set_max_transition 110 [current_design]
set_max_transition -clock_path 60 [all_clocks]

figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure slew_violations [sta::max_slew_violation_count]

# Note masters and places
set before {}
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    dict set before [$inst getName] [list [$master getName] [$inst getLocation]]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

# Repair slew and hold, and count the changes
# The session saves nothing, so the base stays as it is. Every added cell counts as a hold buffer.
repair_design
repair_timing -hold -hold_margin 0
set added 0
set added_area 0.0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        set added_area [expr {$added_area +
            [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    lassign [dict get $before $name] old_master old_location
    if {[$master getName] ne $old_master} {
        incr resized
    } elseif {[$inst getLocation] ne $old_location} {
        incr moved
    }
}
figure trial_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure trial_slew_violations [sta::max_slew_violation_count]

set instances [dict size $before]
figure predicted_cells_added $added
figure predicted_instances_resized $resized
figure predicted_instances_moved $moved
figure predicted_instances_touched_pct [format %.2f [expr {100.0 * ($resized + $moved) / $instances}]]
figure predicted_hold_buffer_area_pct [format %.2f [expr {100.0 * ($hold_area + $added_area) / ($cell_area + $added_area)}]]
close $report
