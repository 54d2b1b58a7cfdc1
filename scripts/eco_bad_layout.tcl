# Bad ECO layouts for the ECO check test

read_db $::env(DATABASE)
set block [ord::get_db_block]
set case $::env(BAD_CASE)

# Read the reference listing, when given, so that only cells of the reference are changed
set reference {}
set reference_clock {}
set reference_sinks {}
if {[info exists ::env(REFERENCE_LISTING)]} {
    set listing [open $::env(REFERENCE_LISTING)]
    while {[gets $listing line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            inst {
                if {[lindex $fields 7] ne "macro"} {
                    dict set reference [lindex $fields 1] 1
                }
            }
            clock {
                dict set reference_clock [lindex $fields 1] [lindex $fields 2]
            }
            sink {
                dict set reference_sinks [lindex $fields 1] [lindex $fields 2]
            }
        }
    }
    close $listing
    puts "eco_bad: reference holds [dict size $reference] cells and [dict size $reference_clock] clock tree cells"
}

proc in_reference {name} {
    expr {![dict size $::reference] || [dict exists $::reference $name]}
}

# Route the nets of the given instances and nets again, so that the copy extracts without open nets
proc reroute {insts nets} {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0
    puts "eco_bad: [llength [lsort -unique $nets]] nets routed again"
}

# Legalize the given instances with every other cell locked, fillers removed
proc legalize {insts} {
    remove_fillers
    set statuses {}
    foreach other [$::block getInsts] {
        if {$other in $insts} continue
        dict set statuses $other [$other getPlacementStatus]
        $other setPlacementStatus LOCKED
    }
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    dict for {other status} $statuses {
        $other setPlacementStatus $status
    }
}

# Open the routes for edits when a case asks for it
if {$case in {clock_buffer_moved register_leaf_moved cells_swapped plain_register_added spare_moved cell_resized
        connection_swapped spare_flop_gated}} {
    source $::env(FASTROUTE_TCL)
    source $::env(FLOW_DIR)/global_route_layers.tcl
    global_route -start_incremental
}

# Resize one clock tree buffer
if {$case eq "clock_buffer_resized"} {
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[string match clkbuf_* [$candidate getName]] && [[$candidate getMaster] getName] eq "BUFx4_ASAP7_75t_L"
                && [in_reference [$candidate getName]]} {
            set inst $candidate
            break
        }
    }
    if {$inst eq "NULL"} {
        error "eco_bad: no clock buffer BUFx4_ASAP7_75t_L"
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    puts "eco_bad: [$inst getName] resized from BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L"
    puts "eco_bad: expect: clock tree cells changed 1 of"

# Move one clock tree leaf buffer to a legal place nearby
} elseif {$case eq "clock_buffer_moved"} {
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[string match clkbuf_leaf_* [$candidate getName]] && [in_reference [$candidate getName]]} {
            set inst $candidate
            break
        }
    }
    if {$inst eq "NULL"} {
        error "eco_bad: no clock leaf buffer"
    }
    # Offer it ten sites away and legalize it there with every other cell locked
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set before [$inst getLocation]
    $inst setDoNotTouch 0
    $inst setLocation [expr {[lindex $before 0] + 10 * $site}] [lindex $before 1]
    legalize [list $inst]
    if {[$inst getLocation] eq $before} {
        error "eco_bad: [$inst getName] was legalized back to its place"
    }
    reroute [list $inst] {}
    filler_placement $::env(FILL_CELLS)
    puts "eco_bad: [$inst getName] moved from $before to [$inst getLocation]"
    puts "eco_bad: expect: clock tree cells changed 1 of"

# Hang a kept core_clk register from the earliest leaf net on the latest
} elseif {$case eq "register_leaf_moved"} {
    if {![dict size $reference_clock]} {
        error "eco_bad: $case needs REFERENCE_LISTING"
    }
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)

    # Time the output of every reference clock cell whose net reaches reference core_clk registers
    set core_pins {}
    foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set core_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    set leaves {}
    dict for {name net_name} $reference_clock {
        set inst [$block findInst $name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} continue
        set register NULL
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $reference_sinks $pin] && [dict get $reference_sinks $pin] eq "register"
                    && [dict exists $core_pins $pin]} {
                set register $iterm
                break
            }
        }
        if {$register eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
                set arrival [get_property [sta::find_pin $name/[[$iterm getMTerm] getName]] arrival_max_rise]
                lappend leaves [list $arrival $net $register]
            }
        }
    }
    if {[llength $leaves] < 2} {
        error "eco_bad: fewer than two leaf nets with registers"
    }
    set leaves [lsort -real -index 0 $leaves]
    lassign [lindex $leaves 0] early_arrival early_net register
    lassign [lindex $leaves end] late_arrival late_net

    # Move the register and route both nets again. The ECO may leave its dont-touch marks on, which would
    # refuse the change.
    foreach object [list [$register getInst] $early_net $late_net] {
        $object setDoNotTouch 0
    }
    $register disconnect
    $register connect $late_net
    reroute {} [list $early_net $late_net]
    puts "eco_bad: [[$register getInst] getName] moved from [$early_net getName] to [$late_net getName],\
        driven at [format %.1f $early_arrival] and [format %.1f $late_arrival] ps without parasitics"
    puts "eco_bad: expect: clock nets with sinks changed beyond new and removed registers"
    puts "eco_bad: expect: clock arrival shift"

# Add a flop without scan beside a leaf buffer, clocked by it, with its output fed back to its data input
} elseif {$case eq "plain_register_added"} {
    set driver NULL
    foreach candidate [$block getInsts] {
        if {[string match clkbuf_leaf_* [$candidate getName]] && [in_reference [$candidate getName]]} {
            set driver $candidate
            break
        }
    }
    if {$driver eq "NULL"} {
        error "eco_bad: no clock leaf buffer"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] eco_bad_plain_flop]
    set net [odb::dbNet_create $block eco_bad_plain_flop_q]
    [[$driver findITerm Y] getNet] setDoNotTouch 0
    [$inst findITerm CLK] connect [[$driver findITerm Y] getNet]
    [$inst findITerm QN] connect $net
    [$inst findITerm D] connect $net
    $inst setLocation {*}[$driver getLocation]
    legalize [list $inst]
    reroute [list $inst] {}
    filler_placement $::env(FILL_CELLS)
    puts "eco_bad: [$inst getName] added on [[[$driver findITerm Y] getNet] getName]"
    puts "eco_bad: expect: new registers without scan 1 of"

# Move 3.1% of the instances by one site
} elseif {$case eq "cells_moved"} {
    set instances 0
    set buffers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr instances
        if {[string match hold* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    set count [expr {int(ceil(0.031 * $instances))}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    if {[llength $buffers] < $count} {
        error "eco_bad: only [llength $buffers] hold buffers, $count needed"
    }
    foreach inst [lrange $buffers 0 [expr {$count - 1}]] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site}] $y
    }
    puts "eco_bad: $count hold buffers of $instances instances moved by one site"
    puts "eco_bad: expect: instances resized or moved"

# Move 3.1% of the reference's instances by swapping the places of neighbouring hold buffers of one master,
# which keeps the placement legal
} elseif {$case eq "cells_swapped"} {
    set instances 0
    set buffers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr instances
        if {[string match hold* [$inst getName]] && [in_reference [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend buffers [list [$master getName] $y $x $inst]
        }
    }
    set instances [expr {max($instances, [dict size $reference])}]
    set count [expr {int(ceil(0.031 * $instances))}]
    set swapped {}
    set previous {}
    foreach entry [lsort -index 2 -integer [lsort -index 1 -integer [lsort -index 0 $buffers]]] {
        if {[llength $swapped] >= $count} break
        if {$previous ne "" && [lindex $previous 0] eq [lindex $entry 0]} {
            set first [lindex $previous 3]
            set second [lindex $entry 3]
            set place [list [$first getLocation] [$first getOrient]]
            $first setOrient [$second getOrient]
            $first setLocation {*}[$second getLocation]
            $second setOrient [lindex $place 1]
            $second setLocation {*}[lindex $place 0]
            lappend swapped $first $second
            set previous {}
        } else {
            set previous $entry
        }
    }
    if {[llength $swapped] < $count} {
        error "eco_bad: only [llength $swapped] hold buffers swapped, $count needed"
    }
    reroute $swapped {}
    puts "eco_bad: [llength $swapped] hold buffers of $instances instances swapped in pairs"
    puts "eco_bad: expect: instances resized or moved"

# Move one unused spare buffer ten sites and legalize it there
} elseif {$case eq "spare_moved"} {
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[regexp {^spare_.+_buf4_[0-9]+$} [$candidate getName]] && [[$candidate findITerm Y] getNet] eq "NULL"} {
            set inst $candidate
            break
        }
    }
    if {$inst eq "NULL"} {
        error "eco_bad: no unused spare buffer"
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set before [$inst getLocation]
    $inst setDoNotTouch 0
    $inst setLocation [expr {[lindex $before 0] + 10 * $site}] [lindex $before 1]
    legalize [list $inst]
    if {[$inst getLocation] eq $before} {
        error "eco_bad: [$inst getName] was legalized back to its place"
    }
    reroute [list $inst] {}
    filler_placement $::env(FILL_CELLS)
    puts "eco_bad: [$inst getName] moved from $before to [$inst getLocation]"
    puts "eco_bad: expect: cells moved 1, none allowed"

# Resize one kept inverter to the smaller inverter of the same width, so that the placement stays legal
} elseif {$case eq "cell_resized"} {
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[regexp {^INVx1_ASAP7_75t_(R|L|SL)$} [[$candidate getMaster] getName] -> threshold]
                && ![string match spare_* [$candidate getName]] && [in_reference [$candidate getName]]} {
            set inst $candidate
            break
        }
    }
    if {$inst eq "NULL"} {
        error "eco_bad: no kept INVx1"
    }
    set before [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster INVxp67_ASAP7_75t_$threshold]
    reroute [list $inst] {}
    puts "eco_bad: [$inst getName] resized from $before to [[$inst getMaster] getName]"
    puts "eco_bad: expect: cells resized 1, none allowed"

# Swap the data inputs of two kept scan flops
} elseif {$case eq "connection_swapped"} {
    set flops {}
    foreach candidate [$block getInsts] {
        if {![string match SDF* [[$candidate getMaster] getName]] || [string match spare_* [$candidate getName]]
                || ![in_reference [$candidate getName]]} continue
        set net [[$candidate findITerm D] getNet]
        if {$net ne "NULL" && ([llength $flops] == 0 || $net ne [[[lindex $flops 0] findITerm D] getNet])} {
            lappend flops $candidate
            if {[llength $flops] == 2} break
        }
    }
    if {[llength $flops] < 2} {
        error "eco_bad: fewer than two kept scan flops"
    }
    lassign $flops first second
    set first_net [[$first findITerm D] getNet]
    set second_net [[$second findITerm D] getNet]
    foreach object [list $first $second $first_net $second_net] {
        $object setDoNotTouch 0
    }
    [$first findITerm D] disconnect
    [$second findITerm D] disconnect
    [$first findITerm D] connect $second_net
    [$second findITerm D] connect $first_net
    reroute {} [list $first_net $second_net]
    puts "eco_bad: data inputs of [$first getName] and [$second getName] swapped"
    puts "eco_bad: expect: cells other than spares with changed connections 2,"

# Hang one used spare flop on the output of a clock gate
} elseif {$case eq "spare_flop_gated"} {
    set flop NULL
    foreach candidate [$block getInsts] {
        if {[regexp {^spare_.+_flop_[0-9]+$} [$candidate getName]]
                && [string match clknet_* [[[$candidate findITerm CLK] getNet] getName]]} {
            set flop $candidate
            break
        }
    }
    set gate NULL
    foreach candidate [$block getInsts] {
        if {[string match ICG* [[$candidate getMaster] getName]] && [[$candidate findITerm GCLK] getNet] ne "NULL"} {
            set gate $candidate
            break
        }
    }
    if {$flop eq "NULL" || $gate eq "NULL"} {
        error "eco_bad: no used spare flop or no clock gate"
    }
    set leaf [[$flop findITerm CLK] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    foreach object [list $flop $leaf $gated] {
        $object setDoNotTouch 0
    }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $gated
    reroute {} [list $leaf $gated]
    puts "eco_bad: [$flop getName] moved from [$leaf getName] to [$gated getName], the output of [$gate getName]"
    puts "eco_bad: expect: used spare flops on ungated leaf nets of their clock"

} else {
    error "eco_bad: unknown case $case"
}

write_db $::env(BAD_DATABASE)
