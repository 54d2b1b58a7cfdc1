# ECO 3: STATUS clip bits on spare cells, in metal only

set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc figure {name args} {
    puts $::figures "$name [join $args]"
    puts "eco3: $name [join $args]"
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

# Find a cell or net by its netlist name, whose brackets the database holds escaped
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco3: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco3: no net $name"
    }
    return $net
}

# Connect a pin, clearing the marks that the earlier stages left on its cell and net
proc attach {iterm net} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::marked $inst
    }
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend ::marked $other
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

# The clock port that a clock net comes from, and whether a clock gate lies on the way
proc clock_source {net} {
    set gated 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match "ICG*" $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "" 0]
        }
    }
    return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

# Read the ECO 2 database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO3_BASE)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set figures [open $reports/eco3_figures.txt w]
set marked {}

# Note every instance and the pins of every net
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Read the patch
set registers {}
set cells {}
set connections {}
set reconnects {}
set stream [open $::env(ECO3_PATCH)]
foreach line [split [read $stream] "\n"] {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
        "" - "#" - summary {}
        register {
            lassign $fields - name master - clock
            dict set registers $name [list $master $clock]
        }
        cell {
            lassign $fields - name master kind
            dict set cells $name [list $master $kind]
        }
        connect {
            dict lappend connections [lindex $fields 1] [list [lindex $fields 2] [lrange $fields 3 end]]
        }
        reconnect {
            lappend reconnects [list [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]]
        }
        default {
            error "eco3: unread patch line: $line"
        }
    }
}
close $stream
figure patch_registers [dict size $registers]
figure patch_gates [dict size $cells]

# Find the free spares
# A spare is free while its output is open and every input sits on its cluster's tie-low net.
set free {}
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name - cluster kind index]} continue
    incr spare_count
    if {$kind in {tielo tiehi}} continue
    set open 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set open 0
        } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_tielo")} {
            set open 0
        }
    }
    if {$open} {
        dict set free $inst $kind
    }
}
set counts {}
dict for {inst kind} $free {
    dict incr counts $kind
}
puts "eco3: $spare_count spares, [join [lmap {kind count} $counts {list $kind $count}] {, }] free"

# The spare kinds that can take each function, with the pin of the function or the tie that each spare pin takes
# An inverting gate with some inputs tied takes a simpler inverting function, and an AND2 or OR2 with one input
# tied takes a buffer's, so that a cone finds the kinds it needs within one or two clusters.
set hosts {
    flop {flop {}}
    inv {inv {A A} nand2 {A A B 1} nor2 {A A B 0} aoi21 {A1 A A2 1 B 0} oai21 {A1 A A2 0 B 1}
         aoi22 {A1 A A2 1 B1 0 B2 0} oai22 {A1 A A2 0 B1 1 B2 1}}
    nand2 {nand2 {A A B B} oai21 {A1 A A2 0 B B} aoi22 {A1 A A2 B B1 0 B2 0} oai22 {A1 A A2 0 B1 B B2 0}}
    nor2 {nor2 {A A B B} aoi21 {A1 A A2 1 B B} aoi22 {A1 A A2 1 B1 B B2 1} oai22 {A1 A A2 B B1 1 B2 1}}
    aoi21 {aoi21 {A1 A1 A2 A2 B B} aoi22 {A1 A1 A2 A2 B1 B B2 1}}
    oai21 {oai21 {A1 A1 A2 A2 B B} oai22 {A1 A1 A2 A2 B1 B B2 0}}
    aoi22 {aoi22 {A1 A1 A2 A2 B1 B1 B2 B2}}
    oai22 {oai22 {A1 A1 A2 A2 B1 B1 B2 B2}}
    and2 {and2 {A A B B}}
    or2 {or2 {A A B B}}
    xor2 {xor2 {A A B B}}
    buf {buf4 {A A} buf2 {A A} and2 {A A B 1} or2 {A A B 0}}
    scan_buf {buf4 {A A} buf2 {A A}}
}
proc spare_kind {spare} {
    regexp {^spare_.+_([a-z0-9]+)_[0-9]+$} [$spare getName] - kind
    return $kind
}
proc object_function {object} {
    if {[dict exists $::registers $object]} {
        return flop
    }
    return [lindex [dict get $::cells $object] 1]
}
proc can_host {spare function} {
    return [dict exists [dict get $::hosts $function] [spare_kind $spare]]
}

# The free spare nearest a point that can take a function, taken off the free list
proc take_spare {function point} {
    set nearest ""
    dict for {spare kind} $::free {
        if {![dict exists [dict get $::hosts $function] $kind]} continue
        set gap [distance [centre $spare] $point]
        if {$function in {buf scan_buf} && $kind ne "buf4"} {
            # Prefer the x4 buffer where it is nearly as near
            set gap [expr {$gap + [ord::microns_to_dbu 12]}]
        }
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $spare
            set nearest_gap $gap
        }
    }
    if {$nearest eq ""} {
        error "eco3: no free spare takes $function"
    }
    dict unset ::free $nearest
    return $nearest
}

# A chain of free spares that can take a function, from a driver towards a target point
# The first is the nearest to the driver (or FIRST, already taken), and each next one the spare within ECO3_SEGMENT_UM of the last that
# lies nearest the target, until the target is within reach.
proc hop_spares {function from to {first ""}} {
    set reach [ord::microns_to_dbu $::env(ECO3_SEGMENT_UM)]
    if {$first eq ""} {
        set first [take_spare $function $from]
    }
    set chain [list $first]
    while {[distance [centre [lindex $chain end]] $to] > $reach} {
        set last [centre [lindex $chain end]]
        set best ""
        dict for {spare kind} $::free {
            if {![dict exists [dict get $::hosts $function] $kind]} continue
            set point [centre $spare]
            if {[distance $point $last] > $reach} continue
            set gap [distance $point $to]
            if {$gap >= [distance $last $to]} continue
            if {$best eq "" || $gap < $best_gap} {
                set best $spare
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            # Take the nearest spare on the way when none lies within reach
            dict for {spare kind} $::free {
                if {![dict exists [dict get $::hosts $function] $kind]} continue
                set gap [distance [centre $spare] $to]
                if {$gap >= [distance $last $to]} continue
                set cost [expr {[distance [centre $spare] $last] + $gap}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $spare
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} break
        dict unset ::free $best
        lappend chain $best
    }
    return $chain
}

# Place each reference of the patch: a net at its driver, a cell's pin at the cell, a port at its pin
proc reference_point {reference} {
    lassign $reference kind first second
    switch $kind {
        net {
            set net [find_net $first]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                return [centre [$driver getInst]]
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            error "eco3: net $first has no driver"
        }
        pin {
            if {[dict exists $::registers $first]} {
                return ""
            }
            return [centre [find_inst $first]]
        }
        port {
            set box [[$::block findBTerm $first] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

# Gather the nets of the new logic: each new net, each new register's output and each existing net or pin that
# new logic reads, with the objects on it and its fixed points
set objects [concat [dict keys $registers] [dict keys $cells]]
set net_objects {}
set net_points {}
proc add_pin {key object} {
    if {![dict exists $::net_objects $key] || [lsearch -exact [dict get $::net_objects $key] $object] < 0} {
        dict lappend ::net_objects $key $object
    }
}
foreach object $objects {
    if {![dict exists $connections $object]} continue
    foreach entry [dict get $connections $object] {
        lassign $entry pin reference
        switch [lindex $reference 0] {
            new {
                add_pin "new [lindex $reference 1]" $object
            }
            pin {
                if {[dict exists $registers [lindex $reference 1]]} {
                    add_pin "register [lindex $reference 1]" $object
                } else {
                    add_pin "fixed [join $reference]" $object
                    dict set net_points "fixed [join $reference]" [list [reference_point $reference]]
                }
            }
            net - port {
                add_pin "fixed [join $reference]" $object
                dict set net_points "fixed [join $reference]" [list [reference_point $reference]]
            }
        }
    }
}
foreach object [dict keys $registers] {
    add_pin "register $object" $object
}
foreach entry $reconnects {
    lassign $entry name pin reference
    set key [expr {[lindex $reference 0] eq "new" ? "new [lindex $reference 1]" : "register [lindex $reference 1]"}]
    dict lappend net_points $key [centre [find_inst $name]]
}
set object_nets {}
dict for {key list} $net_objects {
    foreach object $list {
        dict lappend object_nets $object $key
    }
}

# Weigh the wiring
# The cost of a net is its half-perimeter, with every micron over 25 um counted three more times, since a spare
# drives at x1 and a longer net needs a buffer. A net of the existing logic counts four times, since the new
# loads hang on a driver sized for its old ones and often on a path of little slack.
set long_net [ord::microns_to_dbu 25]
proc net_length {key} {
    set xs {}
    set ys {}
    foreach object [dict get $::net_objects $key] {
        lassign [centre [dict get $::assigned $object]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[dict exists $::net_points $key]} {
        foreach point [dict get $::net_points $key] {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                  - [tcl::mathfunc::min {*}$ys]}]
}
proc net_cost {key} {
    set length [net_length $key]
    set long [expr {$length - $::long_net}]
    set cost [expr {$long > 0 ? $length + 3 * $long : $length}]
    return [expr {[lindex $key 0] eq "fixed" || [dict exists $::register_inputs $key] ? 4 * $cost : $cost}]
}

# Note the new nets that reach a register's D, which end paths from the existing logic, such as the clip flags
# behind the subtract, and count them as dearly as existing nets; a register's output has the whole cycle
set register_inputs {}
dict for {register info} $registers {
    foreach entry [dict get $connections $register] {
        lassign $entry pin reference
        if {$pin eq "D" && [lindex $reference 0] eq "new"} {
            dict set register_inputs "new [lindex $reference 1]" 1
        }
    }
}
proc objects_cost {objects} {
    set keys {}
    foreach object $objects {
        lappend keys {*}[dict get $::object_nets $object]
    }
    set cost 0
    foreach key [lsort -unique $keys] {
        incr cost [net_cost $key]
    }
    return $cost
}
proc total_length {} {
    set length 0
    foreach key [dict keys $::net_objects] {
        incr length [net_length $key]
    }
    return $length
}

# Assign each object greedily to the nearest free spare that can take it
# The object with the most known points goes first: its fixed points, and the spares already taken by the
# objects that share a net with it. Its anchor is their mean.
set assigned {}
while {[dict size $assigned] < [llength $objects]} {
    set best ""
    foreach object $objects {
        if {[dict exists $assigned $object]} continue
        set known {}
        foreach key [dict get $object_nets $object] {
            if {[dict exists $net_points $key]} {
                lappend known {*}[dict get $net_points $key]
            }
            foreach other [dict get $net_objects $key] {
                if {$other ne $object && [dict exists $assigned $other]} {
                    lappend known [centre [dict get $assigned $other]]
                }
            }
        }
        if {$best eq "" || [llength $known] > [llength $best_known]} {
            set best $object
            set best_known $known
        }
    }
    if {[llength $best_known] == 0} {
        error "eco3: $best has no known point"
    }
    set x 0
    set y 0
    foreach point $best_known {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set anchor [list [expr {$x / [llength $best_known]}] [expr {$y / [llength $best_known]}]]
    dict set assigned $best [take_spare [object_function $best] $anchor]
}
figure greedy_wire_um [format %.1f [ord::dbu_to_microns [total_length]]]

# Take each existing net that new logic reads from the nearest branch of its buffer tree
# A net such as a reset behind a buffer tree carries the same value on every branch, so new loads read the
# branch whose driver lies nearest their spares, instead of the one that the patch names.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [output_net $inst]
            if {$output ne "NULL" && [string match "clknet_*" [$output getName]] == 0} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}
proc nearest_branches {} {
    set changed 0
    dict for {key list} $::net_objects {
        if {[lindex $key 0] ne "fixed" || [lindex $key 1] ne "net"} continue
        set net [find_net [lindex $key 2]]
        set branches [tree_nets [tree_root $net]]
        if {[llength $branches] < 2} continue
        set x 0
        set y 0
        foreach object $list {
            lassign [centre [dict get $::assigned $object]] ox oy
            set x [expr {$x + $ox}]
            set y [expr {$y + $oy}]
        }
        set point [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
        set best ""
        foreach branch $branches {
            set driver [$branch getFirstOutput]
            if {$driver eq "NULL"} continue
            set gap [distance [centre [$driver getInst]] $point]
            if {$best eq "" || $gap < $best_gap} {
                set best $branch
                set best_gap $gap
            }
        }
        if {$best eq "" || $best eq $net} continue
        set old [list net [lindex $key 2]]
        set new [list net [$best getName]]
        foreach object $list {
            set entries {}
            foreach entry [dict get $::connections $object] {
                lassign $entry pin reference
                if {[join $reference] eq [join $old]} {
                    set reference $new
                }
                lappend entries [list $pin $reference]
            }
            dict set ::connections $object $entries
        }
        set new_key "fixed [join $new]"
        dict unset ::net_objects $key
        dict set ::net_objects $new_key $list
        dict unset ::net_points $key
        dict set ::net_points $new_key [list [centre [[$best getFirstOutput] getInst]]]
        foreach object $list {
            dict set ::object_nets $object [lmap other [dict get $::object_nets $object] {
                expr {$other eq $key ? $new_key : $other}
            }]
        }
        puts "eco3: [lindex $key 2] read from its branch [$best getName]"
        incr changed
    }
    return $changed
}
figure branches_moved_greedy [nearest_branches]

# Anneal
# A move puts an object on one of the ten nearest spares that can take it, free or held by another object that
# can take its place (a swap).
set holder {}
dict for {object spare} $assigned {
    dict set holder $spare $object
}
set candidates_of {}
proc candidates {function spare} {
    if {![dict exists $::candidates_of "$function [$spare getName]"]} {
        set order {}
        foreach other [concat [dict keys $::free] [dict keys $::holder]] {
            if {$other ne $spare && [can_host $other $function]} {
                lappend order [list [distance [centre $spare] [centre $other]] $other]
            }
        }
        dict set ::candidates_of "$function [$spare getName]" \
            [lmap entry [lrange [lsort -integer -index 0 $order] 0 9] {lindex $entry 1}]
    }
    return [dict get $::candidates_of "$function [$spare getName]"]
}
proc try_move {object spare} {
    set current [dict get $::assigned $object]
    set other [expr {[dict exists $::holder $spare] ? [dict get $::holder $spare] : ""}]
    if {$other ne "" && ![can_host $current [object_function $other]]} {
        return ""
    }
    set group [expr {$other eq "" ? [list $object] : [list $object $other]}]
    set before [objects_cost $group]
    dict set ::assigned $object $spare
    if {$other ne ""} {
        dict set ::assigned $other $current
    }
    set delta [expr {[objects_cost $group] - $before}]
    dict set ::assigned $object $current
    if {$other ne ""} {
        dict set ::assigned $other $spare
    }
    return $delta
}
proc make_move {object spare} {
    set current [dict get $::assigned $object]
    set other [expr {[dict exists $::holder $spare] ? [dict get $::holder $spare] : ""}]
    dict set ::assigned $object $spare
    dict set ::holder $spare $object
    if {$other ne ""} {
        dict set ::assigned $other $current
        dict set ::holder $current $other
    } else {
        dict unset ::holder $current
        dict unset ::free $spare
        dict set ::free $current [spare_kind $current]
    }
}
expr {srand(7)}
set temperature [expr {double([ord::microns_to_dbu 30])}]
set steps 40000
set cooling [expr {pow(0.01, 1.0 / $steps)}]
for {set step 0} {$step < $steps} {incr step} {
    set object [lindex $objects [expr {int(rand() * [llength $objects])}]]
    set list [candidates [object_function $object] [dict get $assigned $object]]
    set spare [lindex $list [expr {int(rand() * [llength $list])}]]
    set delta [try_move $object $spare]
    if {$delta ne "" && ($delta <= 0 || rand() < exp(-$delta / $temperature))} {
        make_move $object $spare
    }
    set temperature [expr {$temperature * $cooling}]
}
figure annealed_wire_um [format %.1f [ord::dbu_to_microns [total_length]]]
figure branches_moved_annealed [nearest_branches]

# Settle with greedy passes over every spare that can take each object
for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    foreach object $objects {
        set function [object_function $object]
        set best_delta 0
        set best_spare ""
        foreach spare [concat [dict keys $free] [dict keys $holder]] {
            if {$spare eq [dict get $assigned $object] || ![can_host $spare $function]} continue
            set delta [try_move $object $spare]
            if {$delta ne "" && $delta < $best_delta} {
                set best_delta $delta
                set best_spare $spare
            }
        }
        if {$best_spare ne ""} {
            make_move $object $best_spare
            set improved 1
        }
    }
    if {!$improved} break
}
figure assigned_wire_um [format %.1f [ord::dbu_to_microns [total_length]]]
foreach object $objects {
    set spare [dict get $assigned $object]
    puts "eco3: $object ([object_function $object]) on [$spare getName]"
}

# Buffer each long net with a spare beside its driver
# A net of the new logic or of the existing logic that new loads make longer than ECO3_BUFFER_UM gets a spare
# buffer beside its driver, which then drives only the buffer and, for a flop, its scan link. A spare drives at
# x1, and such nets gave transitions of 200 to 480 ps in a first run.
set buffered 0
foreach key [dict keys $net_objects] {
    if {[ord::dbu_to_microns [net_length $key]] <= $::env(ECO3_BUFFER_UM)} continue
    switch [lindex $key 0] {
        register {
            set driver [lindex $key 1]
            set point [centre [dict get $assigned $driver]]
            set source [list pin [lindex $key 1] QN]
        }
        new {
            set driver ""
            foreach object [dict get $net_objects $key] {
                foreach entry [dict get $connections $object] {
                    if {[lindex $entry 0] eq "Y" && [join [lindex $entry 1]] eq $key} {
                        set driver $object
                    }
                }
            }
            if {$driver eq ""} {
                error "eco3: no driver of $key"
            }
            set point [centre [dict get $assigned $driver]]
            set source [list new [lindex $key 1]]
        }
        fixed {
            set driver ""
            set point [lindex [dict get $net_points $key] 0]
            set source [lrange $key 1 end]
        }
    }
    # Chain the buffers from the driver towards the loads, one for each ECO3_SEGMENT_UM of the net
    set loads {}
    foreach object [dict get $net_objects $key] {
        if {$object ne $driver} {
            lappend loads [centre [dict get $assigned $object]]
        }
    }
    foreach entry $reconnects {
        if {[join [lindex $entry 2]] eq [join $source]} {
            lappend loads [centre [find_inst [lindex $entry 0]]]
        }
    }
    set x 0
    set y 0
    foreach load $loads {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
    }
    set target [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    set length [ord::dbu_to_microns [net_length $key]]
    set input $source
    set names {}
    foreach spare [hop_spares buf $point $target] {
        set buffer "eco3_buffer_$buffered"
        set output [list new "eco3_buffered_$buffered"]
        dict set assigned $buffer $spare
        dict set cells $buffer [list BUFx4_ASAP7_75t_R buf]
        lappend objects $buffer
        dict set connections $buffer [list [list A $input] [list Y $output]]
        lappend names [$spare getName]
        set input $output
        incr buffered
    }
    foreach object [dict get $net_objects $key] {
        if {$object eq $driver} continue
        set entries {}
        foreach entry [dict get $connections $object] {
            lassign $entry pin reference
            if {[join $reference] eq [join $source]} {
                set reference $output
            }
            lappend entries [list $pin $reference]
        }
        dict set connections $object $entries
    }
    set entries {}
    foreach entry $reconnects {
        lassign $entry name pin reference
        if {[join $reference] eq [join $source]} {
            set reference $output
        }
        lappend entries [list $name $pin $reference]
    }
    set reconnects $entries
    puts "eco3: $key, [format %.1f $length] um, buffered by [join $names {, }]"
}
figure spare_buffers_used $buffered

# Open the routes for edits
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -start_incremental

# Take the assigned spares off their tie nets
dict for {object spare} $assigned {
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            attach $iterm "NULL"
        }
    }
}

# Resolve a reference to a net, making new nets and register outputs as needed
proc tie_net {spare level} {
    regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$spare getName] - cluster
    if {$level eq "0"} {
        return [$::block findNet "spare_${cluster}_tielo"]
    }
    set net [$::block findNet "spare_${cluster}_tiehi"]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "spare_${cluster}_tiehi"]
        attach [[find_inst "spare_${cluster}_tiehi_0"] findITerm H] $net
    }
    return $net
}
proc reference_net {reference spare} {
    lassign $reference kind first second
    switch $kind {
        net {
            return [find_net $first]
        }
        port {
            return [[$::block findBTerm $first] getNet]
        }
        new {
            set net [$::block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $first]
            }
            return $net
        }
        pin {
            if {[dict exists $::assigned $first]} {
                set iterm [[dict get $::assigned $first] findITerm $second]
                set name "eco3_q_[[dict get $::assigned $first] getName]"
            } else {
                set iterm [[find_inst $first] findITerm $second]
                set name "eco3_q_$first"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                attach $iterm $net
            }
            return $net
        }
        tie {
            return [tie_net $spare [expr {$first eq "low" ? 0 : 1}]]
        }
    }
    error "eco3: unread reference $reference"
}

# Wire the new logic, each function's pins onto its spare's pins and the spare's other inputs onto its ties
foreach object $objects {
    set spare [dict get $assigned $object]
    set function [object_function $object]
    set pins {}
    foreach entry [dict get $connections $object] {
        lassign $entry pin reference
        dict set pins $pin $reference
    }
    set map [dict get $hosts $function [spare_kind $spare]]
    if {$function eq "flop"} {
        set map {D D}
    }
    dict for {spare_pin source} $map {
        set iterm [$spare findITerm $spare_pin]
        if {$iterm eq "NULL"} {
            error "eco3: [$spare getName] has no pin $spare_pin"
        }
        if {$source in {0 1}} {
            attach $iterm [tie_net $spare $source]
        } else {
            attach $iterm [reference_net [dict get $pins $source] $spare]
        }
    }
    if {[dict exists $pins Y]} {
        attach [$spare findITerm Y] [reference_net [dict get $pins Y] $spare]
    }
}
foreach entry $reconnects {
    lassign $entry name pin reference
    attach [[find_inst $name] findITerm $pin] [reference_net $reference "NULL"]
}

# Hang each new flop on an ungated leaf of its clock, one new flop to a leaf, the leaf with the nearest sink
set leaves {}
foreach net [$block getNets] {
    if {![string match "clknet_*" [$net getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0} continue
    lassign [clock_source $net] port gated
    if {$port ne "" && !$gated} {
        dict lappend leaves $port $net
    }
}
set taken {}
dict for {register info} $registers {
    lassign $info master port
    set flop [dict get $assigned $register]
    set nearest ""
    foreach net [dict get $leaves $port] {
        if {[dict exists $taken $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set gap [distance [centre [$iterm getInst]] [centre $flop]]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $net
                set nearest_gap $gap
            }
        }
    }
    if {$nearest eq ""} {
        error "eco3: no free ungated leaf of $port for $register"
    }
    dict set taken $nearest 1
    attach [$flop findITerm CLK] $nearest
    puts "eco3: [$flop getName] joins [$nearest getName], [format %.1f [ord::dbu_to_microns $nearest_gap]] um from\
        its nearest sink"
}

# Hang each new flop's scan enable on the net of the nearest chained flop
set chained {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
        lappend chained [list $inst [centre $inst]]
    }
}
dict for {register info} $registers {
    set flop [dict get $assigned $register]
    set nearest ""
    foreach entry $chained {
        set gap [distance [lindex $entry 1] [centre $flop]]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest [lindex $entry 0]
            set nearest_gap $gap
        }
    }
    attach [$flop findITerm SE] [[$nearest findITerm SE] getNet]
}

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

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
        set next [scan_successor $net]
        set scan [lsearch -all -inline -not -index 0 $next port]
        set ports [lsearch -all -inline -index 0 $next port]
        set ports [lsearch -all -inline -regexp $ports {scan_out\\?\[}]
        if {[llength $scan] + [llength $ports] != 1} {
            error "eco3: chain $chain forks or ends after [llength $elements] elements"
        }
        if {[llength $ports] == 1} break
        lassign [lindex $scan 0] kind iterm
        set inst [$iterm getInst]
        lappend elements [list $inst $kind $net $iterm]
        set net [output_net $inst]
    }
    lappend chains $elements
}
proc chain_length {chain} {
    return [llength [lsearch -all -index 1 [lindex $::chains $chain] flop]]
}
set total [dict size $registers]
for {set chain 0} {$chain < 16} {incr chain} {
    incr total [chain_length $chain]
}
# No chain may pass the new mean plus one flop
set longest [expr {int(floor($total / 16.0 + 1))}]
puts "eco3: chains of ECO 2 hold [expr {$total - [dict size $registers]}] flops, at most $longest each after ECO 3"

# Stitch the new flops into the links of their own clock domains where the total detour through them is least
# The chains run in stripes, and with every chain near the mean a stripe's chain takes only one new flop, so
# flops that lie close together go to neighbouring stripes; assign_links weighs them together.
set domains {}
# A link qualifies only between two flops on ungated leaves of the new flop's clock. The envelope's gated
# leaves come up to 20 ps after the ungated ones, and a first run, which took such a link, held the shift from
# a clip flop by only 0.2 ps.
proc flop_domain {inst} {
    if {![dict exists $::domains $inst]} {
        dict set ::domains $inst [clock_source [[$inst findITerm CLK] getNet]]
    }
    return [dict get $::domains $inst]
}
# The first spare buffer of a scan link from a driver at FROM to a load at TO: "direct" where the load is within
# ECO3_BUFFER_UM, else the free spare buffer within ECO3_BUFFER_UM of the driver, and either within half of that
# or nearer the load than the driver, that makes the shortest way; failing that "direct" where the load is within
# ECO3_SCAN_REACH_UM, else "none". A first run took the spare buffer nearest the driver, 25 um behind it, and the
# scan flop that drove that wire (29.8 um from centre to centre) and its own logic gave 116 ps of transition.
proc scan_first_hop {from to} {
    set limit [ord::microns_to_dbu $::env(ECO3_BUFFER_UM)]
    set direct [distance $from $to]
    if {$direct <= $limit} {
        return direct
    }
    set best none
    dict for {spare kind} $::free {
        if {![dict exists [dict get $::hosts scan_buf] $kind]} continue
        set point [centre $spare]
        set near [distance $from $point]
        if {$near > $limit} continue
        set rest [distance $point $to]
        if {$near > $limit / 2 && $rest >= $direct} continue
        if {$best eq "none" || $near + $rest < $best_way} {
            set best $spare
            set best_way [expr {$near + $rest}]
        }
    }
    if {$best eq "none" && $direct <= [ord::microns_to_dbu $::env(ECO3_SCAN_REACH_UM)]} {
        return direct
    }
    return $best
}
# The best link of a chain for a flop, as {cost chain index}, or "" where the chain has none that qualifies.
# A link qualifies between two flops on ungated leaves of the flop's own clock, where the wire from the link's
# driver and the wire from the flop to the next element can each start at the load or at a spare buffer near
# the driver.
proc chain_link {flop chain} {
    set point [centre $flop]
    set domain [flop_domain $flop]
    set best ""
    set elements [lindex $::chains $chain]
    for {set index 1} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements $index-1] previous previous_kind
        lassign [lindex $elements $index] current kind
        if {$kind ne "flop" || $previous_kind ne "flop"} continue
        set from [centre $previous]
        set to [centre $current]
        # Count the wire from the previous flop seven times past ECO3_BUFFER_UM, since that flop's output
        # also drives its logic and a spare buffer seldom stands beside it
        set reach [expr {[distance $from $point] - [ord::microns_to_dbu $::env(ECO3_BUFFER_UM)]}]
        set cost [expr {[distance $from $point] + [distance $point $to] - [distance $from $to]
                        + ($reach > 0 ? 6 * $reach : 0)}]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        if {[flop_domain $previous] ne $domain || [flop_domain $current] ne $domain} continue
        set iterm [lindex $elements $index 3]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {[scan_first_hop [centre $driver] $point] eq "none"} continue
        if {[scan_first_hop $point $to] eq "none"} continue
        set best [list $cost $chain $index]
    }
    return $best
}
# The least total detour that puts each new flop into a chain of its own clock with room, no chain passing the
# new mean plus one flop, by branch and bound over each flop's best link in each chain. A first run took the
# flops one at a time, shortest link first, and left the last one a link of 59 um.
proc assign_links {} {
    set options {}
    foreach register $::pending {
        set flop [dict get $::assigned $register]
        set list {}
        for {set chain 0} {$chain < 16} {incr chain} {
            if {[chain_length $chain] >= $::longest} continue
            set link [chain_link $flop $chain]
            if {$link ne ""} {
                lappend list [list [lindex $link 0] $chain]
            }
        }
        if {[llength $list] == 0} {
            error "eco3: no link of its domain for $register"
        }
        set list [lsort -real -index 0 $list]
        puts "eco3: $register may take [llength $list] chains, best [join [lmap option [lrange $list 0 3] {
            format "%d at %.1f um" [lindex $option 1] [ord::dbu_to_microns [lindex $option 0]]}] {, }]"
        lappend options [list $register $list]
    }
    # Search the flops whose best link is dearest first, which bounds the search soonest
    set options [lsort -real -decreasing -command {apply {{a b} {
        expr {[lindex $a 1 0 0] < [lindex $b 1 0 0] ? -1 : [lindex $a 1 0 0] > [lindex $b 1 0 0]}}}} $options]
    set ::link_best ""
    set ::link_best_cost ""
    set room {}
    for {set chain 0} {$chain < 16} {incr chain} {
        dict set room $chain [expr {$::longest - [chain_length $chain]}]
    }
    set rest {}
    set sum 0
    for {set i [expr {[llength $options] - 1}]} {$i >= 0} {incr i -1} {
        set rest [linsert $rest 0 $sum]
        set sum [expr {$sum + [lindex $options $i 1 0 0]}]
    }
    link_search $options $rest 0 0 $room {}
    if {$::link_best eq ""} {
        error "eco3: the new flops fit no set of links"
    }
    return $::link_best
}
proc link_search {options rest depth cost room chosen} {
    if {$depth == [llength $options]} {
        if {$::link_best_cost eq "" || $cost < $::link_best_cost} {
            set ::link_best $chosen
            set ::link_best_cost $cost
        }
        return
    }
    lassign [lindex $options $depth] register list
    foreach option $list {
        lassign $option link_cost chain
        set total [expr {$cost + $link_cost}]
        if {$::link_best_cost ne "" && $total + [lindex $rest $depth] >= $::link_best_cost} break
        if {[dict get $room $chain] == 0} continue
        dict incr room $chain -1
        link_search $options $rest [expr {$depth + 1}] $total $room [concat $chosen [list [list $register $chain $link_cost]]]
        dict incr room $chain
    }
}
set scan_detour 0
set pending [dict keys $registers]
set links {}
foreach pick [lsort -real -index 2 [assign_links]] {
    lassign $pick register best_chain
    set flop [dict get $assigned $register]
    set best [chain_link $flop $best_chain]
    if {$best eq ""} {
        error "eco3: chain $best_chain has no link left for $register"
    }
    lassign $best cost best_chain best_index
    set elements [lindex $chains $best_chain]
    lassign [lindex $elements $best_index] current kind in_net iterm
    set output [reference_net [list pin $register QN] "NULL"]

    # Take the link at the next element's scan input, past any hold buffers, so that the new wire does not
    # load the previous flop's output, which also drives its logic
    set link_net [$iterm getNet]
    attach [$flop findITerm SI] $link_net
    attach $iterm $output
    lset chains $best_chain [lreplace $elements $best_index $best_index [list $flop flop $in_net \
        [$flop findITerm SI]] [list $current $kind $output $iterm]]
    lappend links [list $flop $link_net $iterm]
    set scan_detour [expr {$scan_detour + $cost}]
    puts "eco3: [$flop getName] stitched into chain $best_chain before [$current getName],\
        [format %.1f [ord::dbu_to_microns $cost]] um of detour"
}

# Buffer each new scan link longer than ECO3_BUFFER_UM with spare buffers, from a first one near its driving end
# (scan_first_hop) on, one for each ECO3_SEGMENT_UM. A scan link takes only true buffers, which the chain
# tracing follows.
set scan_buffers 0
proc scan_chain_buffers {from to input last} {
    set first [scan_first_hop $from $to]
    if {$first eq "none"} {
        error "eco3: no spare buffer near the driver of the scan link to [[$last getInst] getName]"
    }
    if {$first eq "direct"} {
        attach $last $input
        return
    }
    dict unset ::free $first
    foreach buffer [hop_spares scan_buf $from $to $first] {
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                attach $iterm "NULL"
            }
        }
        set net [odb::dbNet_create $::block "eco3_scan_[incr ::scan_buffers]"]
        attach [$buffer findITerm A] $input
        attach [$buffer findITerm Y] $net
        puts "eco3: scan link through [$buffer getName]"
        set input $net
    }
    attach $last $input
}
foreach link $links {
    lassign $link flop in_net next
    set driver [[$in_net getFirstOutput] getInst]
    scan_chain_buffers [centre $driver] [centre $flop] $in_net [$flop findITerm SI]
    scan_chain_buffers [centre $flop] [centre [$next getInst]] [$next getNet] $next
}
figure scan_buffers $scan_buffers
figure scan_detour_um [format %.1f [ord::dbu_to_microns $scan_detour]]

# Write the record of the chains in the stitching log's form, and the spare that each new object took
set record [open $::env(ECO3_SCAN_RECORD) w]
set flop_count 0
set lockups 0
foreach elements $chains {
    incr flop_count [llength [lsearch -all -index 1 $elements flop]]
    incr lockups [llength [lsearch -all -index 1 $elements lockup]]
}
puts $record "Scan stitch: $flop_count flops in 16 chains"
for {set chain 0} {$chain < 16} {incr chain} {
    puts $record "Scan stitch: chain $chain holds [chain_length $chain] flops"
    puts "eco3: chain $chain holds [chain_length $chain] flops"
}
puts $record "Scan stitch: $lockups lockup latches"
close $record
set map [open $::env(ECO3_SPARE_MAP) w]
foreach object $objects {
    puts $map "[[dict get $assigned $object] getName] $object"
}
close $map

# Find every net whose pins changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
figure nets_rerouted [dict size $touched]

# Check that no cell was added, removed, resized or moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco3: cell $name was added, resized or moved"
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco3: a cell was removed"
}

# Route the touched nets globally
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco3.rpt

# Route in detail with every other net held
# Every untouched signal and clock net is marked special while the router runs, which holds its wires, and so
# the base layers and M1 of every other net, as they are.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setSpecial
    lappend held $net
}
puts "eco3: [llength $held] nets held in detailed routing"
detailed_route -output_drc $reports/eco3_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Route again where violations are left, releasing the held nets that take part
foreach round {1 2} {
    set stream [open $reports/eco3_drc.rpt]
    set report [read $stream]
    close $stream
    set violations [regexp -all {violation type:} $report]
    figure route_${round}_violations $violations
    if {$violations == 0} break
    foreach name [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net isSpecial] && [lsearch -exact $held $net] >= 0} {
            $net clearSpecial
            set held [lsearch -all -inline -not -exact $held $net]
            puts "eco3: net [$net getName] released"
        }
    }
    detailed_route -output_drc $reports/eco3_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose 1
}
foreach net $held {
    $net clearSpecial
}
set stream [open $reports/eco3_drc.rpt]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
figure route_violations $violations

# Restore the marks
foreach object [lsort -unique $marked] {
    $object setDoNotTouch 1
}

close $figures
write_db $out/6_1_fill.odb
file copy -force $::env(ECO3_SDC) $out/6_1_fill.sdc
file copy -force $out/6_1_fill.sdc $out/6_final.sdc
