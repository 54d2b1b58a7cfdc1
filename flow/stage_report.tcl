# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_figures.txt w]

proc figure {name value} {
    puts $::report "$name $value"
    puts "Stage report: $name $value"
}

# Load parasitics for the stage
set_propagated_clock [all_clocks]
if {[string match 4_* $stage]} {
    estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
    estimate_parasitics -global_routing
} else {
    # Read the extraction once for each corner, since one reading leaves fast-corner hold a few ps off
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stage.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
}

# Setup at the slow corner, hold at the fast corner
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_hold.rpt
report_checks -path_delay max -format full_clock_expanded >> $::env(REPORTS_DIR)/${stage}_setup.rpt
report_checks -path_delay min -format full_clock_expanded >> $::env(REPORTS_DIR)/${stage}_hold.rpt

# Count slew, capacitance and fanout misses
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]
figure fanout_violations [sta::max_fanout_violation_count]

# Sum cell, macro and hold buffer area
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
figure cells $cell_count
figure cell_area_um2 [format %.0f $cell_area]
figure utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure hold_buffers $hold_count

# Count the hold buffers that end at an SRAM input
set sram_hold 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set reaches_sram 0
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set reaches_sram 1
            } elseif {[string match hold* [[$iterm getInst] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    incr sram_hold $reaches_sram
}
figure hold_buffers_to_sram $sram_hold
figure hold_buffer_area_um2 [format %.1f $hold_area]
figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

# Clock latency, spread and transition
set worst_clock_slew 0.0
foreach clock {core_clk cfg_clk} {
    set slow {}
    set fast {}
    foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [get_property [get_cells -of_objects $pin] is_clock_gate]} continue
        lappend slow [get_property $pin arrival_max_rise]
        lappend fast [get_property $pin arrival_min_rise]
        set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max_rise])}]
    }
    foreach corner {slow fast} {
        set values [lsort -real [set $corner]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        figure ${clock}_latency_${corner}_ps [format "%.1f %.1f %.1f" [lindex $values 0] $mean [lindex $values end]]
        figure ${clock}_spread_${corner}_ps [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]
        dict set means $clock $corner $mean
    }
}
figure cfg_minus_core_slow_ps [format %.1f [expr {[dict get $means cfg_clk slow] - [dict get $means core_clk slow]}]]
figure cfg_minus_core_fast_ps [format %.1f [expr {[dict get $means cfg_clk fast] - [dict get $means core_clk fast]}]]
figure register_clock_slew_ps [format %.1f $worst_clock_slew]

# Each SRAM clock pin: transition and lead over the core_clk registers
set worst_macro_slew 0.0
set leads_slow {}
set leads_fast {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![sta::is_clock $pin] || ![$iterm isInputSignal]} continue
        set slew [get_property $pin slew_max_rise]
        set lead_slow [expr {[dict get $means core_clk slow] - [get_property $pin arrival_max_rise]}]
        set lead_fast [expr {[dict get $means core_clk fast] - [get_property $pin arrival_min_rise]}]
        puts $report [format "macro_clock_pin %s slew %.1f lead_slow %.1f lead_fast %.1f" \
            [get_full_name $pin] $slew $lead_slow $lead_fast]
        set worst_macro_slew [expr {max($worst_macro_slew, $slew)}]
        lappend leads_slow $lead_slow
        lappend leads_fast $lead_fast
    }
}
figure macro_clock_pins [llength $leads_slow]
figure macro_clock_slew_ps [format %.1f $worst_macro_slew]
figure macro_lead_slow_ps [format "%.1f %.1f" [tcl::mathfunc::min {*}$leads_slow] [tcl::mathfunc::max {*}$leads_slow]]
figure macro_lead_fast_ps [format "%.1f %.1f" [tcl::mathfunc::min {*}$leads_fast] [tcl::mathfunc::max {*}$leads_fast]]
report_clock_skew > $::env(REPORTS_DIR)/${stage}_skew.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/${stage}_skew.rpt
report_clock_latency >> $::env(REPORTS_DIR)/${stage}_skew.rpt

# Scan chains: pin-to-pin length, and the buffers and hold buffers on the links
# A link runs from a flop's QN (or a lockup latch's Q, or scan_in) through buffers and inverters to the next SI (or
# latch D, or scan_out). The functional loads on QN are left aside.
proc scan_link {net} {
    set frontier [list [list $net {}]]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net cells
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port $bterm $cells]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDF* $master]} {
                    return [list flop $inst $cells]
                } elseif {$pin eq "D" && [string match DLL* $master]} {
                    return [list latch $inst $cells]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output [concat $cells [list $inst]]]
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

proc centre_um {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set chain_length 0.0
set longest_link 0.0
set scan_buffers 0
set scan_hold_buffers 0
set traced_flops 0
set traced_chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set from [centre_um $bterm]
    for {set step 0} {$step < 20000} {incr step} {
        set link [scan_link $net]
        if {$link eq ""} break
        lassign $link kind object cells
        set to [centre_um $object]
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set chain_length [expr {$chain_length + $length}]
        set longest_link [expr {max($longest_link, $length)}]
        incr scan_buffers [llength $cells]
        foreach cell $cells {
            if {[string match hold* [$cell getName]]} { incr scan_hold_buffers }
        }
        if {$kind eq "port"} {
            incr traced_chains
            break
        }
        if {$kind eq "flop"} {
            incr traced_flops
            set net [[$object findITerm QN] getNet]
        } else {
            set net [[$object findITerm Q] getNet]
        }
        set from $to
    }
}
figure scan_chains_traced $traced_chains
figure scan_flops_traced $traced_flops
figure scan_chain_length_um [format %.0f $chain_length]
figure scan_longest_link_um [format %.1f $longest_link]
figure scan_link_buffers $scan_buffers
figure scan_link_hold_buffers $scan_hold_buffers

# Global route overflow, from the congestion report of the stage's last global route
if {[string match 5_* $stage] || [string match 6_* $stage]} {
    set overflow 0
    set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
    if {[file exists $congestion]} {
        set stream [open $congestion]
        set overflow [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
    figure overflow_edges $overflow
}

# Violations left by the detailed router
if {[string match 5_route* $stage] || [string match 6_* $stage]} {
    set violations 0
    set drc $::env(REPORTS_DIR)/5_route_drc.rpt
    if {[file exists $drc]} {
        set stream [open $drc]
        set violations [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
    figure router_violations $violations
}
close $report

# Keep a DEF for the picture. The final stage writes its own.
if {$stage ne "6_final"} {
    write_def $::env(RESULTS_DIR)/$stage.def
}
