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

# The centre of a flop, noted once, since the chains are stitched before the new cells are legalized
proc flop_centre {inst} {
    if {![dict exists $::flop_centres $inst]} {
        dict set ::flop_centres $inst [centre $inst]
    }
    return [dict get $::flop_centres $inst]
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
set flop_centres {}
set flop_domains {}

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

# Spread the new cells by global placement from those places, every old cell locked until the end of the repair
# The mean places alone heap the new cells, so that the legalizer strings full adders out over 20 to 50 um and
# their single drive strength misses the transition limit.
set statuses {}
set is_new {}
foreach inst $new_cells {
    dict set is_new $inst 1
}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_placement -skip_initial_place -density $::env(ECO2_PLACE_DENSITY)

# Hang the new flops on the clock
# Flops on a clock gate's tree get leaf buffers of their own, since that tree's leaves already drive 26 to 42
# flops. The flops are halved along the longer side of their box until each group holds at most 26, and each
# group's buffer, an x10 with about half the input of the tree's x12f leaves, hangs on the parent net of the
# nearest leaf buffer whose parent has no new buffer yet, so that no parent's transition grows by more than one
# buffer's input. It is placed beside that leaf buffer, since a first run placed it among its flops and the
# parent's longer wire made that parent's other leaves 5.3 ps later. Flops on a port's tree join the leaf with
# the nearest pin, one to a leaf, because two new sinks 12 um apart made a leaf's own flops 5.1 ps later.
proc bisect {flops largest} {
    if {[llength $flops] <= $largest} {
        return [list $flops]
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [centre $flop] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
    }} $axis] $flops]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $largest] [bisect [lrange $sorted $half end] $largest]]
}

set added_leaves 0
set used_parents {}
set leaf_master [$db findMaster $::env(ECO2_LEAF_BUFFER)]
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
        foreach members [bisect $flops 26] {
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
                lassign [dict get $leaves $leaf] driver parent
                if {[dict exists $used_parents $parent]} continue
                set gap [distance [centre $driver] $point]
                if {$nearest eq "" || $gap < $best} {
                    set nearest $driver
                    set nearest_parent $parent
                    set best $gap
                }
            }
            if {$nearest eq ""} {
                error "eco2: every parent net under [$root getName] has a new leaf buffer already"
            }
            dict set used_parents $nearest_parent 1
            set buffer [odb::dbInst_create $block $leaf_master "eco2_clock_leaf_$added_leaves"]
            set leaf_net [odb::dbNet_create $block "eco2_clknet_leaf_$added_leaves"]
            [$buffer findITerm A] connect $nearest_parent
            [output_iterm $buffer] connect $leaf_net
            lassign [$nearest getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            dict set is_new $buffer 1
            foreach flop $members {
                [$flop findITerm CLK] connect $leaf_net
            }
            puts "eco2: leaf buffer [$buffer getName] on [$nearest_parent getName] beside [$nearest getName],\
                [llength $members] flops"
            incr added_leaves
        }
    } else {
        set added {}
        foreach flop $flops {
            set nearest ""
            foreach leaf $root_leaves {
                if {[dict exists $added $leaf]} continue
                set gap [distance [centre [lindex [dict get $leaves $leaf] 0]] [centre $flop]]
                foreach iterm [$leaf getITerms] {
                    set gap [expr {min($gap, [distance [centre [$iterm getInst]] [centre $flop]])}]
                }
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
    if {![dict exists $::flop_domains $inst]} {
        dict set ::flop_domains $inst [clock_domain [[$inst findITerm CLK] getNet]]
    }
    return [dict get $::flop_domains $inst]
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

# Collect the new flops
set flops {}
set new_flop {}
foreach entry $new_registers {
    lappend flops [lindex $entry 0]
    dict set new_flop [lindex $entry 0] 1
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

# Insert and take out flops on the chains
# A link is the pair of neighbouring elements in a chain. A flop goes only between two flops of its own clock
# domain, on the link where the detour through it is shortest.
proc best_link {elements flop} {
    set point [flop_centre $flop]
    set domain [flop_domain $flop]
    set best ""
    set best_index -1
    for {set index 1} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements $index-1] previous previous_kind
        lassign [lindex $elements $index] current kind
        if {$kind ne "flop" || $previous_kind ne "flop"} continue
        if {[flop_domain $previous] ne $domain || [flop_domain $current] ne $domain} continue
        set cost [link_cost [flop_centre $previous] $point [flop_centre $current]]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set best_index $index
        }
    }
    return [list $best $best_index]
}

proc insert_flop {chain flop} {
    set elements [lindex $::chains $chain]
    lassign [best_link $elements $flop] cost index
    if {$index < 0} {
        error "eco2: chain $chain has no link in the domain of [$flop getName]"
    }
    lassign [lindex $elements $index] current kind in_net iterm
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $::block "eco2_net_q[incr ::output_nets]"]
        [$flop findITerm QN] connect $output
    }
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
    }
    $scan_input connect $in_net
    $iterm disconnect
    $iterm connect $output
    lset ::chains $chain [lreplace $elements $index $index [list $flop flop $in_net $scan_input] \
        [list $current $kind $output $iterm]]
    return $cost
}

# Take a flop out of its chain, joining its neighbours; the last element of a chain is never taken
proc remove_flop {chain index} {
    set elements [lindex $::chains $chain]
    lassign [lindex $elements $index] flop - in_net
    lassign [lindex $elements $index+1] next kind - iterm
    $iterm disconnect
    $iterm connect $in_net
    set elements [lreplace $elements $index+1 $index+1 [list $next $kind $in_net $iterm]]
    lset ::chains $chain [lreplace $elements $index $index]
    return $flop
}

proc chain_length {chain} {
    return [llength [lsearch -all -index 1 [lindex $::chains $chain] flop]]
}

# Put each new flop on the chain of its own stripe
set scan_detour 0
foreach flop $flops {
    set best ""
    for {set chain 0} {$chain < 16} {incr chain} {
        lassign [best_link [lindex $chains $chain] $flop] cost index
        if {$index >= 0 && ($best eq "" || $cost < $best)} {
            set best $cost
            set best_chain $chain
        }
    }
    set scan_detour [expr {$scan_detour + [insert_flop $best_chain $flop]}]
}

# Balance the chains by handing flops across the stripe boundaries
# The chains run in stripes across the die. Taken from east to west, each chain passes its excess over its
# target to the next stripe's chain, or takes its shortfall from it, always the flops nearest that stripe, so
# that every new link is short. Targets differ by one flop at most, the longer ones in the east.
set stripes {}
for {set chain 0} {$chain < 16} {incr chain} {
    set sum 0
    set count 0
    foreach element [lindex $chains $chain] {
        if {[lindex $element 1] ne "flop"} continue
        set sum [expr {$sum + [lindex [flop_centre [lindex $element 0]] 0]}]
        incr count
    }
    lappend stripes [list $chain [expr {$sum / $count}]]
}
set stripes [lsort -real -index 1 $stripes]
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
    incr total [chain_length $chain]
}
set base [expr {$total / 16}]
set longer [expr {$total % 16}]
set targets {}
for {set position 0} {$position < 16} {incr position} {
    dict set targets [lindex $stripes $position 0] [expr {$base + ($position >= 16 - $longer ? 1 : 0)}]
}
set handed 0
for {set position 15} {$position > 0} {incr position -1} {
    set east [lindex $stripes $position 0]
    set west [lindex $stripes $position-1 0]
    set excess [expr {[chain_length $east] - [dict get $targets $east]}]
    if {$excess == 0} continue
    if {$excess > 0} {
        set from $east
        set to $west
    } else {
        set from $west
        set to $east
    }
    set towards [lindex $stripes [expr {$from == $east ? $position - 1 : $position}] 1]
    for {set move 0} {$move < abs($excess)} {incr move} {
        # Take the flop nearest the other stripe whose moving costs least
        set elements [lindex $chains $from]
        set candidates {}
        for {set index 1} {$index < [llength $elements] - 1} {incr index} {
            lassign [lindex $elements $index] flop kind
            if {$kind ne "flop" || [lindex [lindex $elements $index+1] 1] ne "flop"} continue
            lappend candidates [list [expr {abs([lindex [flop_centre $flop] 0] - $towards)}] $index]
        }
        set best ""
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
            set index [lindex $candidate 1]
            set flop [lindex $elements $index 0]
            lassign [best_link [lindex $chains $to] $flop] cost link
            if {$link < 0} continue
            set previous [flop_centre [lindex $elements $index-1 0]]
            set next [flop_centre [lindex $elements $index+1 0]]
            set cost [expr {$cost - [link_cost $previous [flop_centre $flop] $next]}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set best_index $index
            }
        }
        if {$best eq ""} {
            error "eco2: no flop of chain $from can join chain $to"
        }
        set scan_detour [expr {$scan_detour + $best}]
        insert_flop $to [remove_flop $from $best_index]
        incr handed
    }
}
figure scan_flops_handed $handed
figure scan_detour_um [format %.1f [expr {$scan_detour / double([$block getDbUnitsPerMicron])}]]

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

# Legalize the new cells with every old cell locked
detailed_placement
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
write_db $out/6_0_placed.odb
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
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -skip_last_gasp -verbose
figure repaired_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure repair_cells_added [expr {[llength [$block getInsts]] - $count_before}]
foreach object $marked {
    $object setDoNotTouch 0
}

# Stop on any old cell that the repair moved or changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $renamed_from $name]} {
        set name [dict get $renamed_from $name]
    }
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        error "eco2: the repair changed old cell [$inst getName] from $master $location $orient to\
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
}

# Legalize the repair's cells and the new cells, then release the old cells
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
# A held clock wire can cross the pin of a new cell, which leaves a short that the router cannot mend. The held
# clock nets of each violation are released, with their wires kept, and the router runs again. Wires are not
# destroyed here, because a net outside the incremental global route has no guides, and the router leaves it
# open.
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
            puts "eco2: clock net [$net getName] released"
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
