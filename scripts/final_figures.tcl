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
