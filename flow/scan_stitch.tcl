# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Gather the scan flops with their clock domains
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lassign [location $inst] x y
        lappend flops [list $inst $x $y [clock_port [[$inst findITerm CLK] getNet]]]
    }
}
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
puts "Scan stitch: $count flops in $chains chains"

# Cut the die into vertical stripes of equal flop count, one chain each. In a chain the flops of one clock
# domain come first, and each domain runs up and down four columns, so the chain starts and ends near the
# south edge where its pins are.
set flops [lsort -real -index 1 $flops]
set lockup [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set west [lindex $members 0 1]
    set east [lindex $members end 1]
    set column_width [expr {max(1, ($east - $west + 1) / 4.0)}]

    set order {}
    foreach domain [lsort -unique [lmap flop $members {lindex $flop 3}]] {
        set columns {{} {} {} {}}
        foreach flop $members {
            if {[lindex $flop 3] ne $domain} continue
            set column [expr {min(3, int(([lindex $flop 1] - $west) / $column_width))}]
            lset columns $column [concat [lindex $columns $column] [list $flop]]
        }
        foreach column {0 1 2 3} direction {-increasing -decreasing -increasing -decreasing} {
            lappend order {*}[lsort -real $direction -index 2 [lindex $columns $column]]
        }
    }

    # Stitch from scan_in through each flop's QN to the next SI, with a lockup latch where the domain changes
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach flop $order {
        lassign $flop inst x y domain
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        set previous $flop
    }

    # Drive scan_out from the chain's last flop, in place of the constant that the RTL ties it to. Placement
    # takes the port buffers out and puts back none on a constant output, so the tie cell may drive the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] disconnect
        [[$driver getInst] findITerm A] connect $net
    } elseif {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        $driver disconnect
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set box [$port getBBox]
        $buffer setLocation [$box xMin] [expr {[$box yMin] + 2000}]
        $buffer setPlacementStatus PLACED
    } else {
        error "Scan stitch: scan_out\[$chain\] is driven by neither a buffer nor a tie cell"
    }
    puts "Scan stitch: chain $chain holds [llength $order] flops"
}
puts "Scan stitch: $lockups lockup latches"

# Remove tie cells that the scan outputs no longer read
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
