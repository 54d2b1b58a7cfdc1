# Final layout figures

# Write the figures to a new file that is renamed only at the end, so that a session that stops leaves none
set out $::env(OUT)
file mkdir $out
file delete $out/figures.txt
set figures [open $out/figures.txt.new w]

proc figure {name args} {
    puts $::figures "$name [join $args]"
    puts "final_figures: $name [join $args]"
}

# Read the libraries of each corner, the database and the functional clocks
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
figure database $::env(DATABASE)

# Extract once and read the result for each corner
puts "final_figures: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/final.spef
}

# Sum areas and count cells. Fillers and decaps are left out of the utilisation, taps are not.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set placed_area 0.0
set cell_area 0.0
set hold_area 0.0
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set cell_area [expr {$cell_area + $area}]
    incr standard_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
figure core_area_um2 [format %.1f $core_area]
figure placed_area_um2 [format %.1f $placed_area]
figure utilisation_pct [format %.2f [expr {100.0 * $placed_area / $core_area}]]
figure standard_cells $standard_cells
figure slvt_cells $slvt_cells
figure cell_area_um2 [format %.1f $cell_area]
figure hold_buffer_area_um2 [format %.1f $hold_area]

# Sort the standard cells into spares, by cluster and kind, and the logic that they serve. Taps, fill and
# cells without signal pins are left out.
set logic_cells {}
set spare_count 0
set spare_used 0
set spare_kinds [dict create]
set spare_used_kinds [dict create]
set spare_clusters [dict create]
set spare_places [dict create buffer {} flop {}]
set free_places [dict create buffer {} flop {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend logic_cells $x $y [$inst getName]
                break
            }
        }
        continue
    }
    incr spare_count
    dict lappend spare_kinds $kind [$master getName]
    dict lappend spare_clusters $cluster $x $y

    # Count a spare as used once a pin leaves its cluster's tie net
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$net getName] ne "spare_${cluster}_tielo"} {
            set used 1
            break
        }
    }
    incr spare_used $used
    dict incr spare_used_kinds $kind $used
    set role [expr {$kind in {buf2 buf4} ? "buffer" : ($kind eq "flop" ? "flop" : "")}]
    if {$role ne ""} {
        dict lappend spare_places $role $x $y
        if {!$used} {
            dict lappend free_places $role $x $y
        }
    }
}
figure spare_cells $spare_count
figure spare_cells_used $spare_used
foreach kind [lsort [dict keys $spare_kinds]] {
    set masters [dict get $spare_kinds $kind]
    figure spare_kind $kind [llength $masters] [join [lsort -unique $masters] ,]
}
foreach kind [lsort [dict keys $spare_used_kinds]] {
    figure spare_kind_used $kind [dict get $spare_used_kinds $kind]
}
foreach cluster [lsort -dictionary [dict keys $spare_clusters]] {
    set sum_x 0
    set sum_y 0
    set places [dict get $spare_clusters $cluster]
    foreach {x y} $places {
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $places] / 2}]
    figure spare_cluster $cluster $count [format "%.1f %.1f" [ord::dbu_to_microns [expr {$sum_x / $count}]] \
        [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# The largest Manhattan distance from a logic cell to its nearest spare of the given places, with that cell
proc farthest_cell {places} {
    if {![llength $places]} {
        return none
    }
    set worst -1
    set worst_cell {none 0 0}
    foreach {x y name} $::logic_cells {
        set nearest 1e18
        foreach {spare_x spare_y} $places {
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [list $name $x $y]
        }
    }
    lassign $worst_cell name x y
    return [list [format %.1f [ord::dbu_to_microns $worst]] $name \
        [format "%.1f %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
}

# Measure the reach of the spare buffers and flops as placed, and of those still free once some are used
if {$spare_count > 0} {
    foreach role {buffer flop} {
        figure spare_${role}_distance_um {*}[farthest_cell [dict get $spare_places $role]]
    }
}
if {$spare_used > 0} {
    foreach role {buffer flop} {
        figure spare_free_${role}_distance_um {*}[farthest_cell [dict get $free_places $role]]
    }
}

# Collect the SRAM clock pins
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && ([get_property $pin is_register_clock] || [sta::is_clock $pin])} {
            lappend sram_pins $pin
        }
    }
}

# Measure the worst clock transition of each corner at every register and SRAM clock pin and at every input
# on a clock net, the tree's own buffers included. The pin properties give the worst over all corners, so
# each corner's slews are read from its own report.
set clock_pins [get_pins [all_registers -clock_pins]]
foreach pin $sram_pins {
    if {$pin ni $clock_pins} {
        lappend clock_pins $pin
    }
}
proc sta_pin_of {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set listed [dict create]
foreach pin $clock_pins {
    dict set listed [get_full_name $pin] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta_pin_of $iterm]
        set name [get_full_name $pin]
        if {[dict exists $listed $name]} continue
        dict set listed $name 1
        lappend clock_pins $pin
    }
}
foreach corner $::env(CORNERS) {
    set worst -1.0
    set worst_pin none
    foreach pin $clock_pins {
        sta::redirect_string_begin
        report_slews -corner $corner -digits 2 $pin
        set report [sta::redirect_string_end]
        if {![regexp {\^ *[-0-9.]+:([-0-9.]+) *v *[-0-9.]+:([-0-9.]+)} $report -> rise fall]} {
            error "no slew at [get_full_name $pin] at the $corner corner: $report"
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    figure clock_pins_$corner [llength $clock_pins]
    figure clock_slew_${corner}_ps [format %.2f $worst] $worst_pin
}

# Measure register clock arrival for each clock, late at the slow corner and early at the fast one
set sides {slow max fast min}
foreach clock {core_clk cfg_clk} {
    figure period_${clock}_ps [format %.1f [get_property [get_clocks $clock] period]]
    set pins {}
    foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        lappend pins $pin
    }
    foreach {corner side} $sides {
        set values [lsort -real [lmap pin $pins {get_property $pin arrival_${side}_rise}]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock $corner $mean
        figure register_arrival_${clock}_${corner}_ps [llength $values] \
            [format "%.2f %.2f %.2f" [lindex $values 0] $mean [lindex $values end]]
    }
}

# Find the port registers: those that a data input reaches, and those that drive an output
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {core_clk cfg_clk}} {
        lappend inputs $port
    }
}
set port_clock_pins {}
set other_ends {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port] || [get_property [get_cells -of_objects $pin] is_macro]} {
        lappend other_ends [get_full_name $pin]
        continue
    }
    dict set port_clock_pins [get_full_name [get_property $end endpoint_clock_pin]] \
        [get_name [get_property $end endpoint_clock]]
}
foreach end [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {[get_property $pin is_port] || [get_property [get_cells -of_objects $pin] is_macro]} {
        lappend other_ends [get_full_name $pin]
        continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $clock_pin is_register_clock]} {
            dict set port_clock_pins [get_full_name $clock_pin] [get_name [get_property $end startpoint_clock]]
        }
    }
}
figure port_paths_without_register [llength $other_ends] {*}[lrange $other_ends 0 4]

# Measure clock arrival at the port registers of each clock and corner, with the latest and earliest one
foreach clock {core_clk cfg_clk} {
    set pins [dict keys [dict filter $port_clock_pins value $clock]]
    figure port_registers_$clock [llength $pins]
    if {![llength $pins]} continue
    foreach {corner side} $sides {
        set arrivals {}
        foreach name $pins {
            lappend arrivals [list [get_property [get_pins $name] arrival_${side}_rise] $name]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        figure port_arrival_${clock}_${corner}_ps [format "%.2f %.2f" $earliest $latest] $earliest_pin $latest_pin
    }
}

# Measure each SRAM clock pin's lead over the core_clk registers at the slow corner
foreach pin $sram_pins {
    set lead [expr {[dict get $means core_clk slow] - [get_property $pin arrival_max_rise]}]
    figure sram_clock_lead_slow_ps [get_full_name $pin] [format %.2f $lead]
}
figure sram_clock_pins [llength $sram_pins]

puts $figures end
close $figures
file rename -force $out/figures.txt.new $out/figures.txt
puts "final_figures: wrote $out/figures.txt"
