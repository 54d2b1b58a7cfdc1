# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_ux [ord::dbu_to_microns [$die xMax]]
set ::die_uy [ord::dbu_to_microns [$die yMax]]

# Tracks of the pin layers: offset and pitch in um
set ::pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

proc place_edge_pin {name layer edge position} {
    lassign [dict get $::pin_tracks $layer] offset pitch
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    switch $edge {
        north { set location [list $position $::die_uy] }
        south { set location [list $position 0] }
        east { set location [list $::die_ux $position] }
        west { set location [list 0 $position] }
    }

    # Run the pin shape along its layer, into the die
    if {$edge in {north south}} {
        set size [list $width 0.192]
    } else {
        set size [list 0.192 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spread a list of pins over a span of an edge, alternating between two layers
proc place_pin_row {names edge layers first last} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        place_edge_pin $name [lindex $layers [expr {$index % 2}]] $edge [expr {$first + $index * $step}]
        incr index
    }
}

# Front end: channels 2i and 2i+1 above bank i, reaching the band over the macros on M5 and M7
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        dict set banks $lane [$inst getBBox]
    }
}
for {set lane 0} {$lane < 16} {incr lane} {
    set box [dict get $banks $lane]
    set bits {}
    for {set bit [expr {24 * $lane}]} {$bit < 24 * ($lane + 1)} {incr bit} {
        lappend bits "fe_data\[$bit\]"
    }
    place_pin_row $bits north {M5 M7} [expr {[ord::dbu_to_microns [$box xMin]] + 0.5}] [expr {[ord::dbu_to_microns [$box xMax]] - 0.5}]
}

# Front-end strobes above the tables, in the middle of the row
set middle [expr {$::die_ux / 2}]
place_pin_row {fe_valid fe_first} north {M5 M7} [expr {$middle - 1}] [expr {$middle + 1}]

# Cascade in on the west and out on the east, in the same order at the same heights, so that abutted slices
# join with straight wires
set cascade_in [concat cas_in_valid [bus cas_in_line 3] [bus cas_in_ref 32] [bus cas_in_null_a 32] [bus cas_in_null_b 32]]
set cascade_out [concat cas_out_valid [bus cas_out_line 3] [bus cas_out_ref 32] [bus cas_out_null_a 32] [bus cas_out_null_b 32]]
set pitch 0.384
set first 6.0
set last [expr {$first + ([llength $cascade_in] - 1) * $pitch}]
place_pin_row $cascade_in west {M4 M6} $first $last
place_pin_row $cascade_out east {M4 M6} $first $last

# Envelope out on the east, above the cascade
set envelope [concat env_valid [bus env_line 3] [bus env_data 16]]
set first [expr {$last + 2.0}]
place_pin_row $envelope east {M4 M6} $first [expr {$first + ([llength $envelope] - 1) * $pitch}]

# Sequencer, clocks, resets, scan and AXI4-Lite on the south edge around the middle, clocks in the centre
set axi_in [concat axi_awvalid [bus axi_awaddr 16] axi_wvalid [bus axi_wdata 32] [bus axi_wstrb 4] axi_bready \
    axi_arvalid [bus axi_araddr 16] axi_rready]
set axi_out [concat axi_awready axi_wready axi_bvalid [bus axi_bresp 2] axi_arready axi_rvalid [bus axi_rresp 2] \
    [bus axi_rdata 32]]
set south_west [concat [bus scan_in 16] scan_en seq_start [bus seq_depth 14] core_rst_n core_clk]
set south_east [concat cfg_clk cfg_rst_n $axi_in $axi_out [bus scan_out 16]]
set pitch 0.4
place_pin_row $south_west south {M5 M7} [expr {$middle - [llength $south_west] * $pitch}] [expr {$middle - $pitch}]
place_pin_row $south_east south {M5 M7} [expr {$middle + $pitch}] [expr {$middle + [llength $south_east] * $pitch}]

# Fail on any pin left unplaced
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        error "Pin placement: [$bterm getName] has no place"
    }
}
