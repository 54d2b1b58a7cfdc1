# Placement checks

set block [ord::get_db_block]
set ::failures {}

proc fail {message} {
    puts "Placement check failed: $message"
    lappend ::failures $message
}

# Legal placement of every instance
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place_legality.rpt} message]} {
    fail "placement is not legal: $message"
}

# Macros: placed and held, in the core, R0 or MY, apart from each other
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is oriented [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# Every supply pin on the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_place_grid_$net.rpt} message]} {
        fail "power grid $net: $message"
    }
}

# Every endpoint constrained and every register clocked
source $::env(FLOW_DIR)/timing_checks.tcl
set report $::env(REPORTS_DIR)/3_place_check_setup.rpt
set findings [audit_constraints $report {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
if {$findings} {
    fail "check_setup found $findings kinds of unconstrained or unclocked logic, see [file tail $report]"
}

# Keep a DEF of the placed design for the floorplan check, the picture and sign-off
write_def $::env(RESULTS_DIR)/3_place.def

if {[llength $::failures]} {
    error "Placement checks: [llength $::failures] failed"
}
puts "Placement checks: all passed"
