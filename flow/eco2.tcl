# ECO 2: separate null fractions

set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc figure {name value} {
    puts $::figures "$name $value"
    puts "eco2: $name $value"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $::renamed_from $name]} {
            set name [dict get $::renamed_from $name]
        }
        lappend pins $name/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco2: [$inst getName] has no output"
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The net that a patch reference names: a port, the pin of a cell, a net of the database or a new net
proc reference_net {kind args} {
    set block $::block
    switch $kind {
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                error "eco2: no port [lindex $args 0]"
            }
            set net [$bterm getNet]
            # Take the input buffer's output where the port drives one buffer alone
            set iterms [$net getITerms]
            if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]] &&
                [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
                return [output_net [[lindex $iterms 0] getInst]]
            }
            return $net
        }
        pin {
            set iterm [[find_inst [lindex $args 0]] findITerm [lindex $args 1]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco2_net_q[incr ::output_nets]"]
                $iterm connect $net
            }
            return $net
        }
        net {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                error "eco2: no net [lindex $args 0]"
            }
            return $net
        }
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
            }
            return $net
        }
    }
    error "eco2: unknown reference $kind"
}

proc hook {inst_name pin kind args} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $inst_name has no pin $pin"
    }
    set net [reference_net $kind {*}$args]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The clock port that a clock net comes from, through the tree's buffers and clock gates
proc clock_domain {net} {
    if {[dict exists $::domains $net]} {
        return [dict get $::domains $net]
    }
    set domain ""
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        set domain [[lindex $bterms 0] getName]
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set domain [clock_domain [[$inst findITerm A] getNet]]
            } elseif {[string match "ICG*" $master]} {
                set domain [clock_domain [[$inst findITerm CLK] getNet]]
            }
        }
    }
    dict set ::domains $net $domain
    return $domain
}

# Read the ECO 1 database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
set figures [open $reports/eco2_patch_figures.txt w]
set output_nets 0
set domains {}
set renamed_from {}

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

# Note the clock nets and their leaves
# Every net that the tree builder made is named clknet_, so a buffer or inverter driving one is a clock cell.
set clock_nets {}
set leaves {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [output_net $inst]
    if {$output eq "NULL" || ![string match "clknet_*" [$output getName]]} continue
    set input [[$inst findITerm A] getNet]
    dict set clock_nets $input 1
    dict set clock_nets $output 1
    set sinks 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        dict set leaves $output [list $inst $input $sinks]
    }
}
puts "eco2: [dict size $clock_nets] clock nets, [dict size $leaves] leaf nets"

# Open the routes for edits
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -start_incremental

# Apply the gate-level patch
set new_cells {}
set new_registers {}
set renamed {}
set removed {}
set stream [open $::env(ECO2_PATCH)]
while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    set word [lindex $fields 0]
    switch $word {
        "#" {}
        summary {
            puts "eco2: patch [lrange $fields 1 end]"
        }
        remove {
            lappend removed [find_inst [lindex $fields 1]]
        }
        rename {
            set inst [find_inst [lindex $fields 1]]
            set old_name [$inst getName]
            $inst rename [db_name [lindex $fields 2]]
            dict set renamed_from [$inst getName] $old_name
            lappend renamed $inst
        }
        register {
            lassign $fields - name master clock_kind clock_name clock_pin
            if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
                error "eco2: no scan flop for $master"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] [db_name $name]]
            if {$clock_kind eq "port"} {
                set clock_root [[$block findBTerm $clock_name] getNet]
            } else {
                set clock_root [[[find_inst $clock_name] findITerm $clock_pin] getNet]
            }
            lappend new_registers [list $inst $clock_root]
            lappend new_cells $inst
        }
        cell {
            lassign $fields - name master
            set library_master [$db findMaster $master]
            if {$library_master eq "NULL"} {
                error "eco2: no cell $master"
            }
            lappend new_cells [odb::dbInst_create $block $library_master $name]
        }
        connect -
        reconnect {
            hook [lindex $fields 1] [lindex $fields 2] {*}[lrange $fields 3 end]
        }
        default {
            error "eco2: unparsed patch line: $line"
        }
    }
}
close $stream
figure cells_copied [expr {[llength $new_cells] - [llength $new_registers]}]
figure registers_added [llength $new_registers]
figure flops_renamed [llength $renamed]

# Place each new cell at the mean of the pins it connects, a few rounds, then legalize below
# Nets of more than 40 pins (scan enable, resets, clocks) are left out, because they pull every cell to the
# middle of the die.
set positions {}
foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getITermCount] > 40 || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $positions $neighbour]} {
                    lassign [dict get $positions $neighbour] px py
                } elseif {[$neighbour isPlaced]} {
                    lassign [centre $neighbour] px py
                } else {
                    continue
                }
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
        }
        if {$count > 0} {
            dict set positions $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $positions $inst]} {
        error "eco2: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $positions $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Hang the new flops on the clock
# Flops on a clock gate's tree get leaf buffers of their own, a buffer for up to 24 flops, since that tree's
# leaves already drive 26 to 42 flops. A buffer takes the master and input net of the nearest leaf buffer. Flops
# on a port's tree join the nearest leaf, at most two more to a leaf.
set added_leaves 0
set by_root {}
foreach entry $new_registers {
    lassign $entry inst root
    dict lappend by_root $root $inst
}
foreach root [dict keys $by_root] {
    set flops [dict get $by_root $root]
    set root_leaves {}
    dict for {leaf info} $leaves {
        set up $leaf
        while {$up ne "NULL"} {
            if {[$up getName] eq [$root getName]} {
                lappend root_leaves $leaf
                break
            }
            set driver_term [$up getFirstOutput]
            if {$driver_term eq "NULL" || ![is_buffer [$driver_term getInst]]} break
            set up [[[$driver_term getInst] findITerm A] getNet]
        }
    }
    if {[llength $root_leaves] == 0} {
        error "eco2: no leaf found under [$root getName]"
    }
    puts "eco2: [llength $flops] new flops under [$root getName], [llength $root_leaves] leaves"
    if {[llength [$root getBTerms]] == 0} {
        set groups [expr {([llength $flops] + 23) / 24}]
        set sorted [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $sorted [expr {$group * [llength $sorted] / $groups}] \
                [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
            set x 0
            set y 0
            foreach flop $members {
                lassign [centre $flop] fx fy
                set x [expr {$x + $fx}]
                set y [expr {$y + $fy}]
            }
            set point [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
            set nearest ""
            foreach leaf $root_leaves {
                set driver [lindex [dict get $leaves $leaf] 0]
                set gap [distance [centre $driver] $point]
                if {$nearest eq "" || $gap < $best} {
                    set nearest $driver
                    set best $gap
                }
            }
            set buffer [odb::dbInst_create $block [$nearest getMaster] "eco2_clock_leaf_$added_leaves"]
            set leaf_net [odb::dbNet_create $block "eco2_clknet_leaf_$added_leaves"]
            foreach iterm [$nearest getITerms] {
                if {[$iterm isInputSignal]} {
                    [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            [output_iterm $buffer] connect $leaf_net
            $buffer setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            foreach flop $members {
                [$flop findITerm CLK] connect $leaf_net
            }
            puts "eco2: leaf buffer [$buffer getName] beside [$nearest getName], [llength $members] flops"
            incr added_leaves
        }
    } else {
        set added {}
        foreach flop $flops {
            set nearest ""
            foreach leaf $root_leaves {
                if {[dict exists $added $leaf] && [dict get $added $leaf] >= 2} continue
                set gap [distance [centre [lindex [dict get $leaves $leaf] 0]] [centre $flop]]
                if {$nearest eq "" || $gap < $best} {
                    set nearest $leaf
                    set best $gap
                }
            }
            [$flop findITerm CLK] connect $nearest
            dict incr added $nearest
        }
        puts "eco2: [llength $flops] flops joined [dict size $added] leaves of [$root getName]"
    }
}
figure clock_leaves_added $added_leaves

# Trace each scan chain from its input port
# A link runs from an element's output net, through any hold buffers, to the next element's scan input: SI of a
# flop, D of a lockup latch, or the scan output port.
proc scan_successor {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match "SDF*" $master] && $pin eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[string match "DLL*" $master] && $pin eq "D"} {
                lappend found [list lockup $iterm]
            } elseif {[regexp {^(BUF|HB|INV)} $master] && ![string match "clknet_*" [[output_net $inst] getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $found
}

proc trace_chains {} {
    set chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set elements {}
        while {1} {
            set next [scan_successor $net]
            set scan [lsearch -all -inline -not -index 0 $next port]
            set ports [lsearch -all -inline -index 0 $next port]
            set ports [lsearch -all -inline -regexp $ports {scan_out\\?\[}]
            if {[llength $scan] + [llength $ports] != 1} {
                error "eco2: chain $chain forks or ends after [llength $elements] elements ([llength $next] successors)"
            }
            if {[llength $ports] == 1} break
            lassign [lindex $scan 0] kind iterm
            set inst [$iterm getInst]
            lappend elements [list $inst $kind $net $iterm]
            set net [output_net $inst]
        }
        lappend chains $elements
    }
    return $chains
}

proc link_cost {from flop to} {
    return [expr {[distance $from $flop] + [distance $flop $to] - [distance $from $to]}]
}

proc flop_domain {inst} {
    return [clock_domain [[$inst findITerm CLK] getNet]]
}

set chains [trace_chains]
set total 0
set lengths {}
foreach elements $chains {
    set count [llength [lsearch -all -index 1 $elements flop]]
    lappend lengths $count
    incr total $count
}
puts "eco2: ECO 1 chains hold $total flops, [join $lengths /]"

# Bypass each removed flop in its chain
foreach inst $removed {
    set found 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set elements [lindex $chains $chain]
        set index [lsearch -index 0 $elements $inst]
        if {$index < 0} continue
        if {$index == [llength $elements] - 1} {
            error "eco2: removed flop [$inst getName] ends chain $chain"
        }
        lassign [lindex $elements $index] - - in_net
        lassign [lindex $elements $index+1] next kind - iterm
        $iterm disconnect
        $iterm connect $in_net
        lset elements $index+1 [list $next $kind $in_net $iterm]
        lset chains $chain [lreplace $elements $index $index]
        set found 1
    }
    if {!$found} {
        error "eco2: removed flop [$inst getName] is in no chain"
    }
    odb::dbInst_destroy $inst
}

# Share the new flops out among the chains
# No chain may hold more than the new mean plus one flop, so each chain takes new flops up to that length. Each
# flop goes where the detour through it costs least, onto a link between two flops of its own clock domain, and
# the cheapest pairs are taken first.
set flops {}
set new_flop {}
foreach entry $new_registers {
    lappend flops [lindex $entry 0]
    dict set new_flop [lindex $entry 0] 1
}
set total [expr {$total - [llength $removed] + [llength $flops]}]
set longest [expr {int(floor($total / 16.0 + 1))}]
set room {}
for {set chain 0} {$chain < 16} {incr chain} {
    dict set room $chain [expr {$longest - [llength [lsearch -all -index 1 [lindex $chains $chain] flop]]}]
}
proc best_link {elements flop} {
    set point [centre $flop]
    set domain [flop_domain $flop]
    set best ""
    set best_index -1
    for {set index 1} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements $index-1] previous previous_kind
        lassign [lindex $elements $index] current kind
        if {$kind ne "flop" || $previous_kind ne "flop"} continue
        if {[flop_domain $previous] ne $domain || [flop_domain $current] ne $domain} continue
        set cost [link_cost [centre $previous] $point [centre $current]]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set best_index $index
        }
    }
    return [list $best $best_index]
}
set offers {}
foreach flop $flops {
    for {set chain 0} {$chain < 16} {incr chain} {
        lassign [best_link [lindex $chains $chain] $flop] cost index
        if {$index >= 0} {
            lappend offers [list $cost $flop $chain]
        }
    }
}
set assigned {}
foreach offer [lsort -integer -index 0 $offers] {
    lassign $offer cost flop chain
    if {[dict exists $assigned $flop] || [dict get $room $chain] <= 0} continue
    dict set assigned $flop $chain
    dict incr room $chain -1
}
if {[dict size $assigned] != [llength $flops]} {
    error "eco2: [expr {[llength $flops] - [dict size $assigned]}] new flops found no chain with room"
}

# Hang each new flop's scan enable on the net of the nearest old flop
set old_flops {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]] && ![dict exists $new_flop $inst]} {
        lappend old_flops [list $inst [centre $inst]]
    }
}
foreach flop $flops {
    set point [centre $flop]
    set nearest ""
    foreach entry $old_flops {
        set gap [distance [lindex $entry 1] $point]
        if {$nearest eq "" || $gap < $best} {
            set nearest [lindex $entry 0]
            set best $gap
        }
    }
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
}

# Insert each new flop on its chain's cheapest link
set link_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set link_buffer_distance [expr {20 * [$block getDbUnitsPerMicron]}]
set link_buffers 0
set scan_detour 0
dict for {flop chain} $assigned {
    set elements [lindex $chains $chain]
    lassign [best_link $elements $flop] cost index
    set scan_detour [expr {$scan_detour + $cost}]
    lassign [lindex $elements $index] current kind in_net iterm
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "eco2_net_q[incr output_nets]"]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $in_net
    $iterm disconnect
    $iterm connect $output
    set elements [lreplace $elements $index $index [list $flop flop $in_net [$flop findITerm SI]] \
        [list $current $kind $output $iterm]]
    lset chains $chain $elements
}
figure scan_detour_um [format %.1f [expr {$scan_detour / double([$block getDbUnitsPerMicron])}]]

# Drive each long link out of a new flop through a buffer of its own, so that the flop's functional net keeps
# its small load
foreach elements $chains {
    for {set index 1} {$index < [llength $elements]} {incr index} {
        set previous [lindex $elements $index-1 0]
        lassign [lindex $elements $index] current kind in_net iterm
        if {![dict exists $new_flop $previous]} continue
        if {[distance [centre $previous] [centre $current]] <= $link_buffer_distance} continue
        set buffer [odb::dbInst_create $block $link_buffer "eco2_scan_link_[incr link_buffers]"]
        set link [odb::dbNet_create $block "eco2_scan_link_net_$link_buffers"]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $link
        lassign [centre $previous] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        $iterm disconnect
        $iterm connect $link
    }
}
figure scan_link_buffers $link_buffers

# Write the record of the chains in the stitching log's form
set record [open $::env(ECO2_SCAN_RECORD) w]
set flop_count 0
set lockups 0
foreach elements $chains {
    incr flop_count [llength [lsearch -all -index 1 $elements flop]]
    incr lockups [llength [lsearch -all -index 1 $elements lockup]]
}
puts $record "Scan stitch: $flop_count flops in 16 chains"
for {set chain 0} {$chain < 16} {incr chain} {
    set count [llength [lsearch -all -index 1 [lindex $chains $chain] flop]]
    puts $record "Scan stitch: chain $chain holds $count flops"
    puts "eco2: chain $chain holds $count flops"
}
puts $record "Scan stitch: $lockups lockup latches"
close $record

set is_new {}
foreach inst $new_cells {
    dict set is_new $inst 1
}

# Remove the logic that nothing reads any more
# A cell goes when none of its outputs has a load or a port. Registers, latches, clock gates, macros and cells
# without outputs (taps) stay.
set swept 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} continue
        set outputs 0
        set read 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0 || [$net getITermCount] > 1} {
                set read 1
            }
        }
        if {$outputs == 0 || $read} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && [$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        if {[dict exists $is_new $inst]} {
            error "eco2: new cell [$inst getName] drives nothing"
        }
        odb::dbInst_destroy $inst
        incr swept
        set changed 1
    }
}
figure cells_swept $swept

# Legalize the new cells with every other cell locked
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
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
set moved 0
foreach inst $new_cells {
    if {[dict exists $positions $inst]} {
        lassign [dict get $positions $inst] x y
        lassign [$inst getLocation] lx ly
        set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
    }
}
figure legalization_largest_move_um [format %.1f [expr {$moved / double([$block getDbUnitsPerMicron])}]]

# Repair the new logic on placement estimates
# Every old cell and every net without a new cell is held, so that only new cells are sized and only new nets
# buffered. The repair stage that follows times the routed result on its extraction.
set ::clock_tree_built 1
read_sdc $::env(ECO2_SDC)
estimate_parasitics -placement
figure placed_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set marked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend marked $inst
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set reaches_new 0
    foreach iterm [$net getITerms] {
        if {[dict exists $is_new [$iterm getInst]]} {
            set reaches_new 1
            break
        }
    }
    if {!$reaches_new} {
        $net setDoNotTouch 1
        lappend marked $net
    }
}
set count_before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -skip_pin_swap -verbose
figure repaired_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure repair_cells_added [expr {[llength [$block getInsts]] - $count_before}]
foreach object $marked {
    $object setDoNotTouch 0
}

# Legalize the repair's cells and the new cells with every old cell locked
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![dict exists $renamed_from [$inst getName]]} continue
    if {[dict exists $is_new $inst]} continue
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

# Destroy the wires of every net whose pins changed or whose cells are new
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set clock_touched 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[dict exists $clock_nets $net]} {
        incr clock_touched
        puts "eco2: clock net $name rerouted"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
figure nets_rerouted [dict size $touched]
figure clock_nets_rerouted $clock_touched

# Route the touched nets globally
global_route -end_incremental -congestion_report_file $reports/congestion_eco2_patch.rpt

# Route in detail with the untouched clock leaf nets held
# As in the production-stepping ECO, clock nets without a non-default rule are marked special while the router
# runs, which holds their wires as they are. Clock nets that gained or lost a pin are routed again.
set held {}
foreach net [dict keys $clock_nets] {
    if {[$net getNonDefaultRule] eq "NULL" && ![dict exists $touched [$net getName]]} {
        $net setSpecial
        lappend held $net
    }
}
puts "eco2: [llength $held] clock nets held in detailed routing"
detailed_route -output_drc $reports/eco2_patch_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Route again where violations are left
# A held clock wire can cross the pin of a new cell, which leaves a short that the router cannot mend. The nets of
# each violation lose their wires, held clock nets are released, and the router runs again.
foreach round {1 2} {
    set stream [open $reports/eco2_patch_drc.rpt]
    set report [read $stream]
    close $stream
    set violations [regexp -all {violation type:} $report]
    figure route_${round}_violations $violations
    if {$violations == 0} break
    foreach name [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL"} continue
        if {[$net isSpecial]} {
            $net clearSpecial
            set held [lsearch -all -inline -not -exact $held $net]
            puts "eco2: clock net [$net getName] released and routed again"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $reports/eco2_patch_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
foreach net $held {
    $net clearSpecial
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Hold every register and latch for the repair stage, which sizes only combinational cells, so that no clock
# net changes there
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

close $figures
write_db $out/6_0_patch.odb
