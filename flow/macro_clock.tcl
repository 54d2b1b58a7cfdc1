# Macro clock branches and tree balance

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_cells {}
set ::clock_nets {}

# Object helpers
proc location_um {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
    } elseif {[[[$object getInst] getMaster] isBlock]} {
        lassign [$object getAvgXY] found x y
        return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    } else {
        set box [[$object getInst] getBBox]
    }
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Buffer insertion and removal
# A new net takes the buffer's name with _output, because a parasitics file that names a net and an
# instance alike loses the wires of both.
proc add_buffer {name master input_net loads location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_output]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm A] connect $input_net
    lassign $location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::clock_cells $name
    lappend ::clock_nets ${name}_output
    return $inst
}

proc remove_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    foreach load [net_loads $net] {
        $load disconnect
        $load connect $input_net
    }
    set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells [$inst getName]]
    set ::clock_nets [lsearch -all -inline -not -exact $::clock_nets [$net getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Mean arrivals, slow late and fast early
proc mean_arrivals {pins} {
    estimate_parasitics -placement
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
        set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
        set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    }
    set count [expr {max(1, [llength $pins])}]
    list [expr {$slow / $count}] [expr {$fast / $count}]
}

# Register clock pins of a clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![[$inst getMaster] isBlock] && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
            lappend pins $pin
        }
    }
    return $pins
}

set core_pins [register_clock_pins core_clk]
set cfg_pins [register_clock_pins cfg_clk]

# Group SRAM clock pins by source
set sources {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend sources $net_name [[$block findInst $inst_name] findITerm $pin_name]
}

# Build one branch per source
# Pins spread over the pin channels hang on a tap at the port and get a tree of their own, whose leaves
# stand at the tops of the channels. The history register file is clocked from the free core_clk, so its two
# pins are leaves of that tree as well, and are trimmed against the row below. Pins of one source that lie
# within 15 um of each other get one driver beside them behind a small tap instead, because a 25 fF pin at
# the end of a long wire would break the 60 ps transition limit.
set branches {}
set branch_nets {}
set index 0
dict for {net_name pins} $sources {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    set xs [lmap pin $pins {lindex [location_um $pin] 0}]
    if {$driver eq "NULL"} {
        set source_place [location_um [lindex [$net getBTerms] 0]]
        set tap_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
            BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    } else {
        set source_place [location_um $driver]
        set tap_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    }
    set tap [add_buffer macro_clock_tap_$index [lindex $tap_sizes end] $net $pins $source_place]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 15.0} {
        lappend branch_nets macro_clock_tap_${index}_output
    } else {
        lassign [location_um [lindex $pins 0]] x y
        add_buffer macro_clock_driver_$index BUFx12f_ASAP7_75t_L [[$tap findITerm Y] getNet] $pins \
            [list [expr {$x - 2.0}] $y]
    }
    dict set branches $index [list $net $tap $tap_sizes [lmap iterm $pins {sta_pin $iterm}] $source_place]
    incr index
}
set tool_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : ""}]
clock_tree_synthesis -clk_nets $branch_nets -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size 2 {*}$tool_options
foreach inst [$block getInsts] {
    if {[string match clkbuf_*_macro_clock_tap_* [$inst getName]]} {
        lappend ::clock_cells [$inst getName]
        lappend ::clock_nets [[[$inst findITerm Y] getNet] getName]
    }
}

# Branch lead over the registers
proc branch_lead {macro_pins} {
    lassign [mean_arrivals $::core_pins] register_slow register_fast
    lassign [mean_arrivals $macro_pins] macro_slow macro_fast
    list [expr {$register_slow - $macro_slow}] [expr {$register_fast - $macro_fast}]
}

# Tune each branch to its lead
# Delay cells go ahead of the tap until the lead at the slow corner is within 5 ps of the set one, and then
# the tap and the last delay cell are sized together. One delay cell moves the lead by more than the 10 ps
# window, so the sizes take in RVT and SLVT cells too.
set ::core_pins $core_pins
set lead $::env(MACRO_CLOCK_LEAD_PS)
dict for {index branch} $branches {
    lassign $branch net tap tap_sizes macro_pins source_place
    set branch_input [$tap findITerm A]
    set last ""
    set count 0
    while {[lindex [branch_lead $macro_pins] 0] > $lead + 5.0 && $count < 12} {
        set last [add_buffer macro_clock_delay_${index}_$count BUFx2_ASAP7_75t_L $net [list $branch_input] \
            $source_place]
        set branch_input [$last findITerm A]
        incr count
    }
    set last_sizes [expr {$last eq "" ? {""} : {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
        BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL}}]
    set best_miss ""
    foreach tap_size $tap_sizes {
        $tap swapMaster [$db findMaster $tap_size]
        foreach last_size $last_sizes {
            if {$last ne ""} {
                $last swapMaster [$db findMaster $last_size]
            }
            set miss [expr {abs([lindex [branch_lead $macro_pins] 0] - $lead)}]
            if {$best_miss eq "" || $miss < $best_miss} {
                set best_miss $miss
                set best [list $tap_size $last_size]
            }
        }
    }
    $tap swapMaster [$db findMaster [lindex $best 0]]
    if {$last ne ""} {
        $last swapMaster [$db findMaster [lindex $best 1]]
    }
    lassign [branch_lead $macro_pins] lead_slow lead_fast
    puts [format "Macro clock: branch %d from %s, %d pins, %d delay cells, %.1f ps early slow, %.1f ps early fast" \
        $index [$net getName] [llength $macro_pins] $count $lead_slow $lead_fast]
}

# Trim the history register file against the row
# The register file is the one SRAM in the logic band, and the branch's tree reaches it a level higher than
# the row, from a buffer at the end of a long wire, so it led the row by 4 to 5 ps once routed (route_05). It
# gets two buffers of its own: one beside the tree buffer that feeds it, which drives the long wire, and one
# beside its pins. The level they hang on and their sizes keep the register file and the row nearest the set
# lead at the slow corner, with every transition on the way under the trial limit. The second buffer also
# gives the trim on the routed layout steps fine enough for the window (sram_lead_trim.tcl).
proc group_leads {first_pins second_pins} {
    set leads {}
    foreach pins [list $first_pins $second_pins] {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        lappend leads [expr {$sum / [llength $pins]}]
    }
    set sum 0.0
    foreach pin $::core_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set register [expr {$sum / [llength $::core_pins]}]
    lmap arrival $leads {expr {$register - $arrival}}
}

proc worst_slew {nets} {
    set worst 0.0
    foreach net $nets {
        foreach iterm [net_loads $net] {
            set pin [sta_pin $iterm]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

set history_pins {}
set row_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set pin [sta::find_pin $inst_name/$pin_name]
    if {[[[$block findInst $inst_name] getMaster] getName] eq "fakeregfile_128x64"} {
        lappend history_pins $pin
    } else {
        lappend row_pins $pin
    }
}
set history_iterms [lmap pin $history_pins {sta::sta_to_db_pin $pin}]
set leaf_net [[lindex $history_iterms 0] getNet]
lassign [location_um [lindex $history_iterms 0]] x y
set history_driver [add_buffer macro_clock_history_driver BUFx4_ASAP7_75t_L $leaf_net $history_iterms \
    [list [expr {$x - 2.0}] $y]]
set history_input [add_buffer macro_clock_history_input BUFx6f_ASAP7_75t_L $leaf_net \
    [list [$history_driver findITerm A]] [list [expr {$x - 3.0}] $y]]
set history_wire [[$history_input findITerm Y] getNet]
set history_net [[$history_driver findITerm Y] getNet]

# Gather the tree's nets from the driver up to the branch tap
set net $leaf_net
set sources [list $net]
while {true} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match macro_clock_tap_* [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend sources $net
}
set slew_limit $::env(MACRO_CLOCK_TRIAL_SLEW_PS)
set best ""
foreach source $sources {
    [$history_input findITerm A] disconnect
    [$history_input findITerm A] connect $source
    lassign [location_um [net_driver $source]] source_x source_y
    $history_input setLocation [ord::microns_to_dbu $source_x] [ord::microns_to_dbu [expr {$source_y - 1.0}]]
    foreach input_size {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
        $history_input swapMaster [$db findMaster $input_size]
        foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
            BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
            $history_driver swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            lassign [group_leads $history_pins $row_pins] history_lead row_lead
            set miss [expr {max(abs($history_lead - $lead), abs($row_lead - $lead))}]
            set slew [worst_slew [list $source $history_wire $history_net]]
            set trial [list [expr {$slew > $slew_limit}] $miss $source $input_size $size $slew]
            if {$best eq "" || [lindex $trial 0] < [lindex $best 0] ||
                ([lindex $trial 0] == [lindex $best 0] && $miss < [lindex $best 1])} {
                set best $trial
            }
        }
    }
}
lassign $best over best_miss source input_size size slew
[$history_input findITerm A] disconnect
[$history_input findITerm A] connect $source
lassign [location_um [net_driver $source]] source_x source_y
$history_input setLocation [ord::microns_to_dbu $source_x] [ord::microns_to_dbu [expr {$source_y - 1.0}]]
$history_input swapMaster [$db findMaster $input_size]
$history_driver swapMaster [$db findMaster $size]
if {$over} {
    puts [format "Macro clock: history branch transition %.1f ps over the trial limit of %s ps" $slew $slew_limit]
}

# Remove the branch buffers left without a load
set removed 1
while {$removed} {
    set removed 0
    foreach name $::clock_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match clkbuf_*macro_clock_tap_* $name]} continue
        if {[llength [net_loads [[$inst findITerm Y] getNet]]] == 0} {
            remove_buffer $inst
            set removed 1
        }
    }
}
lassign [branch_lead $history_pins] history_slow history_fast
lassign [branch_lead $row_pins] row_slow row_fast
puts [format "Macro clock: history buffers %s and %s on %s, %.1f ps transition, %.1f ps early slow, %.1f ps fast; row %.1f ps slow, %.1f ps fast" \
    $input_size $size [$source getName] $slew $history_slow $history_fast $row_slow $row_fast]

# Balance the two trees
# Every path between cfg_clk and core_clk is timed as synchronous. The earlier tree gets buffers right after
# its port, as many as keep the larger of the slow and fast corner gaps smallest.
lassign [mean_arrivals $core_pins] core_slow core_fast
lassign [mean_arrivals $cfg_pins] cfg_slow cfg_fast
puts [format "Clock balance: core_clk mean %.1f ps slow, %.1f ps fast, cfg_clk mean %.1f ps slow, %.1f ps fast" \
    $core_slow $core_fast $cfg_slow $cfg_fast]
if {$core_slow < $cfg_slow} {
    set early_clock core_clk
    set early_pins $core_pins
    set late_pins $cfg_pins
} else {
    set early_clock cfg_clk
    set early_pins $cfg_pins
    set late_pins $core_pins
}
set port [$block findBTerm $early_clock]
set port_net [$port getNet]
set gap [expr {max(abs($core_slow - $cfg_slow), abs($core_fast - $cfg_fast))}]
set count 0
while {$count < 12} {
    set cell [add_buffer clock_balance_${early_clock}_$count BUFx2_ASAP7_75t_L $port_net [net_loads $port_net] \
        [location_um $port]]
    lassign [mean_arrivals $early_pins] early_slow early_fast
    lassign [mean_arrivals $late_pins] late_slow late_fast
    set trial [expr {max(abs($late_slow - $early_slow), abs($late_fast - $early_fast))}]
    if {$trial >= $gap} {
        remove_buffer $cell
        break
    }
    set gap $trial
    incr count
}
lassign [mean_arrivals $core_pins] core_slow core_fast
lassign [mean_arrivals $cfg_pins] cfg_slow cfg_fast
puts [format "Clock balance: %d buffers after the %s port, cfg_clk minus core_clk %.1f ps slow, %.1f ps fast" \
    $count $early_clock [expr {$cfg_slow - $core_slow}] [expr {$cfg_fast - $core_fast}]]

# Freeze the hand-built cells
set_dont_touch [get_cells $::clock_cells]
set_dont_touch [get_nets $::clock_nets]
global_connect
