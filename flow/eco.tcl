# Production-stepping ECO

set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc figure {name value} {
    puts $::figures "$name $value"
    puts "eco: $name $value"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc timing_figures {when} {
    figure ${when}_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    figure ${when}_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    figure ${when}_hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    figure ${when}_slew_violations [sta::max_slew_violation_count]
    figure ${when}_capacitance_violations [sta::max_capacitance_violation_count]
}

# Read the routed base
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set figures [open $reports/eco_figures.txt w]

# Extract the base once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_0_base.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/6_0_base.spef
}

# Read the ECO constraints with the tree built
# The constraints are read only after the extraction, as sign-off reads them. The port budgets take as their
# reference the register nearest the mean clock arrival at the moment they are read, and before read_spef the
# timer sees no wires. Read first, they counted the front-end inputs from a register 7 ps early at FF, and
# the base's hold slack came out 5 ps low.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
timing_figures before
report_check_types -max_slew -violators > $reports/eco_slew_before.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/eco_hold_before.rpt

# Keep the clock tree as built
# Only the cells and nets that are not marked already get the mark, and lose it again after routing.
set clock_nets {}
foreach name {core_clk cfg_clk} {
    dict set clock_nets [[$block findBTerm $name] getNet] 1
}
set clock_cells 0
set marked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            dict set clock_nets [$iterm getNet] 1
            incr clock_cells
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend marked $inst
            }
            break
        }
    }
}
foreach net [dict keys $clock_nets] {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked $net
    }
}
puts "eco: $clock_cells clock tree cells and [dict size $clock_nets] clock nets kept"

# Note every instance and the pins of every net
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Open the routes for edits
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -start_incremental

# Repair transitions, then hold
# Transitions are repaired to 15% under the limit and hold to 2 ps over it, for the new wires that detailed
# routing has yet to draw. Sign-off read one inverter's net on the first eco_02 at 112.7 ps where this session
# read 100.8 ps (12% more), so 5% left it over the 110 ps limit. Cells stay where they are, so that only new
# and resized cells are placed.
repair_design -slew_margin 15 -verbose
repair_timing -hold -hold_margin 2 -skip_cell_moves -verbose
timing_figures repaired
if {[sta::worst_slack_cmd max] < 0} {
    puts "eco: setup slack negative after hold repair, repairing setup"
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_cell_moves -verbose
}

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}
puts "eco: [dict size $changed] cells new or resized"

# Legalize with every unchanged cell locked
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or whose cells changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name]} {
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[dict exists $clock_nets $net]} {
        error "eco: clock net $name was changed"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
figure nets_rerouted $rerouted

# Route the touched nets globally
# The congestion report takes the name that flow/stage_report.tcl reads for the last global route.
global_route -end_incremental -congestion_report_file $reports/congestion_post_recover_power.rpt

# Route in detail with the clock leaf nets held, then release the clock tree
# The router moves sound wires of other nets to make way, and moved three clock leaf nets in a first run.
# Clock nets without a non-default rule are therefore marked special while it runs, which holds their
# wires as they are. The trunk nets stay as they are, so that the router keeps their wider spacing. Marked
# special too, they lost it, and half of the registers were clocked up to 3.3 ps later.
set held {}
foreach net [dict keys $clock_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        $net setSpecial
        lappend held $net
    }
}
puts "eco: [llength $held] clock nets held in detailed routing"
detailed_route -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
foreach net $held {
    $net clearSpecial
}
foreach object $marked {
    $object setDoNotTouch 0
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

close $figures

write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
file copy -force $out/6_1_fill.sdc $out/6_final.sdc
