# SRAM clock lead trim

# The SRAM branch is tuned on placement estimates at the clock tree stage, but routing moved single SRAM
# clock pins by -1 to +13 ps against the registers (route_05, route_06 trial), more than the 10 ps window
# allows. On the routed layout the branch's buffers are therefore set to the threshold voltage, among LVT,
# RVT and SLVT, that brings the pins below them nearest the aim. The three flavours of a cell have the same
# footprint and pins, so no wire changes.
set block [ord::get_db_block]
set db [ord::get_db]
set ::aim $::env(MACRO_CLOCK_TRIM_AIM_PS)

# Extract the routed wires and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_trim.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Mean core_clk register arrival at the slow corner
set sum 0.0
set count 0
foreach pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set ::register_mean [expr {$sum / $count}]

# Walk the branch from its taps: each buffer with the SRAM clock pins below it
proc branch_walk {inst depth} {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            lappend pins [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
        } elseif {[$load findITerm Y] ne "NULL" && [string match BUF* [[$load getMaster] getName]]} {
            lappend pins {*}[branch_walk $load [expr {$depth + 1}]]
        }
    }
    lappend ::branch [list $inst $depth $pins]
    return $pins
}
set ::branch {}
foreach inst [$block getInsts] {
    if {[regexp {^macro_clock_(tap|delay)_} [$inst getName]]} {
        set input [[[$inst findITerm A] getNet] getName]
        if {![regexp {^macro_clock_(tap|delay)_} $input]} {
            branch_walk $inst 0
        }
    }
}

# Swap a master of the branch, whose cells are held against repair
proc set_master {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
}

proc pin_leads {pins} {
    lmap pin $pins {expr {$::register_mean - [get_property $pin arrival_max_rise]}}
}

# Squared miss from the aim, with pins more than 4 ps off weighed a hundred times more, and any transition in
# the branch over the trim's limit weighed far more still
proc squared_miss {pins} {
    set total 0.0
    foreach lead [pin_leads $pins] {
        set miss [expr {abs($lead - $::aim)}]
        set total [expr {$total + $miss ** 2 + 100.0 * max(0.0, $miss - 4.0) ** 2}]
    }
    foreach pin $::branch_loads {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set total [expr {$total + 1.0e4 * max(0.0, $slew - $::slew_limit)}]
    }
    return $total
}

set all_pins [lsort -unique [concat {*}[lmap entry $::branch {lindex $entry 2}]]]
set ::slew_limit $::env(MACRO_CLOCK_TRIM_SLEW_PS)
set ::branch_loads {}
foreach entry $::branch {
    foreach iterm [[[[lindex $entry 0] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend ::branch_loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set before [pin_leads $all_pins]
puts [format "SRAM lead trim: %d buffers over %d pins, leads %.1f to %.1f ps before, aim %.1f ps" \
    [llength $::branch] [llength $all_pins] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $::aim]

# Set each buffer from the taps down, twice, to the flavour with the least miss below it
set swapped 0
for {set round 0} {$round < 2} {incr round} {
    foreach entry [lsort -integer -index 1 $::branch] {
        lassign $entry inst depth pins
        if {[llength $pins] == 0} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} continue
        set best $master
        set best_miss [squared_miss $pins]
        foreach other {L R SL} {
            set candidate [$db findMaster $stem$other]
            if {$other eq $flavour || $candidate eq "NULL"} continue
            set_master $inst $candidate
            set miss [squared_miss $pins]
            if {$miss < $best_miss - 0.01} {
                set best_miss $miss
                set best $stem$other
            }
        }
        set_master $inst [$db findMaster $best]
        if {$best ne $master} {
            incr swapped
            puts "SRAM lead trim: [$inst getName] $master to $best"
        }
    }
}

# Search every flavour of the buffers above the pin furthest from the aim together, while that pin stays
# outside the aim's 4 ps band. The single steps above are too coarse where one flavour moves a pin by 10 ps.
proc ancestors {pin} {
    set chain {}
    foreach entry $::branch {
        if {[lsearch -exact [lindex $entry 2] $pin] >= 0} {
            lappend chain $entry
        }
    }
    lrange [lsort -integer -decreasing -index 1 $chain] 0 4
}

proc flavour_search {chain pins} {
    if {[llength $chain] == 0} {
        return [list [squared_miss $pins] {}]
    }
    set rest [lassign $chain entry]
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    set best ""
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
        return [flavour_search $rest $pins]
    }
    foreach other {L R SL} {
        set candidate [[ord::get_db] findMaster $stem$other]
        if {$candidate eq "NULL"} continue
        set_master $inst $candidate
        lassign [flavour_search $rest $pins] miss choice
        if {$best eq "" || $miss < [lindex $best 0] - 0.01} {
            set best [list $miss [concat [list $inst $stem$other] $choice]]
        }
    }
    set_master $inst [[ord::get_db] findMaster $master]
    return $best
}

for {set round 0} {$round < 6} {incr round} {
    set worst ""
    foreach pin $all_pins lead [pin_leads $all_pins] {
        set miss [expr {abs($lead - $::aim)}]
        if {$worst eq "" || $miss > [lindex $worst 1]} {
            set worst [list $pin $miss]
        }
    }
    if {[lindex $worst 1] <= 4.0} break
    lassign [flavour_search [ancestors [lindex $worst 0]] $all_pins] miss choice
    foreach {inst master} $choice {
        if {[[$inst getMaster] getName] ne $master} {
            puts "SRAM lead trim: [$inst getName] [[$inst getMaster] getName] to $master"
            set_master $inst [$db findMaster $master]
            incr swapped
        }
    }
}

set after [pin_leads $all_pins]
foreach pin $all_pins lead $after {
    puts [format "SRAM lead trim: %s %.1f ps" [get_full_name $pin] $lead]
}
set worst_slew 0.0
foreach pin $::branch_loads {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "SRAM lead trim: %d swaps, leads %.1f to %.1f ps after, worst transition in the branch %.1f ps" \
    $swapped [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $worst_slew]
file delete $spef
