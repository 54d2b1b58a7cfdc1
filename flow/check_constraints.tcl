# Constraint check of one mode on the placed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
    read_lef $lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$sram.lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{L,R,SL}VT_SS_nldm_2*] {
    read_liberty $lib
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Make every query that finds nothing an error, so that a constraint on a missing object stops the check.
# Queries with -quiet come from the timer's own commands and may find nothing.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}

set ::clock_tree_built 0
if {[catch {read_sdc $::env(MODE_SDC)} message]} {
    puts "Constraint check $::env(MODE): failed reading [file tail $::env(MODE_SDC)]: $message"
    exit 1
}

# Every register clocked and no loop for the timer to cut. Endpoints are judged on the layout constraints,
# which time every path, because each mode leaves the paths of the other mode's ports to that mode.
# OpenSTA passes no edge through a clock gate whose test enable is held high, so in shift mode the registers
# behind the envelope's gate have no clock here. Sign-off times them.
if {$::env(MODE) eq "shift"} {
    set checks {-multiple_clock -loops -generated_clocks}
} else {
    set checks {-no_clock -multiple_clock -loops -generated_clocks}
}
source [file join [file dirname [info script]] timing_checks.tcl]
set report $::env(REPORTS_DIR)/constraints_$::env(MODE).rpt
set findings [audit_constraints $report $checks]
if {$findings} {
    puts "Constraint check $::env(MODE): check_setup found $findings kinds of unconstrained or unclocked logic, see [file tail $report]"
    exit 1
}
puts "Constraint check $::env(MODE): passed"
