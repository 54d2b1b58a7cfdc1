# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO_UM)

# Find the SRAMs by master and by the index in their names
set banks {}
set tables {}
set history {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        dict set banks $lane $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {u_table_(d0|d1|d2|a|b|r)[./]} $name -> table]} {
        dict set tables $table $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend history $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "Macro placement: $name ($master) is not part of the plan"
    }
}
if {[dict size $banks] != 16 || [dict size $tables] != 6 || [llength $history] != 1} {
    error "Macro placement: found [dict size $banks] banks, [dict size $tables] tables and [llength $history] history files, expected 16, 6 and 1"
}

# Pair the row west to east: banks 0 to 7, the six tables, banks 8 to 15
set pairs {}
for {set lane 0} {$lane < 8} {incr lane 2} {
    lappend pairs [list [dict get $banks $lane] [dict get $banks [expr {$lane + 1}]] $::env(BANK_CHANNEL_UM)]
}
foreach {west east} {d0 d1 d2 a b r} {
    lappend pairs [list [dict get $tables $west] [dict get $tables $east] $::env(TABLE_CHANNEL_UM)]
}
for {set lane 8} {$lane < 16} {incr lane 2} {
    lappend pairs [list [dict get $banks $lane] [dict get $banks [expr {$lane + 1}]] $::env(BANK_CHANNEL_UM)]
}

proc width_um {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_um {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Check the row against the core width
set row_length 0.0
foreach pair $pairs {
    lassign $pair west east channel
    set row_length [expr {$row_length + [width_um $west] + $channel + [width_um $east]}]
}
set core_width [expr {$core_ux - $core_lx}]
puts [format "Macro row: %.2f um in a core %.2f um wide" $row_length $core_width]
if {$row_length > $core_width} {
    error [format "Macro placement: the row is %.2f um long and the core only %.2f um wide" $row_length $core_width]
}

# Place each pair with its pin edges facing the shared channel and the backs of neighbouring pairs abutting.
# Pins sit on the west edge in R0, so the west macro of a pair is mirrored. Macro origins are kept on the
# M4 track pitch in y, so that the pins stay on track, and the row starts on a site.
set x [expr {round(($core_lx + ($core_width - $row_length) / 2) / 0.054) * 0.054}]
set channels {}
foreach pair $pairs {
    lassign $pair west east channel
    foreach inst [list $west $east] orient {MY R0} {
        set y [expr {floor(($core_uy - [height_um $inst]) / 0.048) * 0.048}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        if {$orient eq "MY"} {
            set channel_lx [expr {$x + [width_um $inst]}]
            set x [expr {$channel_lx + $channel}]
        } else {
            set bottom [expr {min($y, [ord::dbu_to_microns [[$west getBBox] yMin]])}]
            lappend channels [list $channel_lx $bottom $x $core_uy]
            set x [expr {$x + [width_um $inst]}]
        }
    }
}

# Put the history register file in the logic band under bank 15, pins facing west to the envelope unit
set regfile [lindex $history 0]
set bank [dict get $banks 15]
set x [expr {round(([ord::dbu_to_microns [[$bank getBBox] xMax]] - [width_um $regfile]) / 0.054) * 0.054}]
set y [expr {floor(([ord::dbu_to_microns [[$bank getBBox] yMin]] - 2 * $halo - [height_um $regfile]) / 0.048) * 0.048}]
place_macro -macro_name [$regfile getName] -location [list $x $y] -orientation R0 -exact
$regfile setPlacementStatus FIRM

# Cap the placement density in the pin channels, so that hold buffers for the SRAM inputs fit later. The cap
# is soft: global placement keeps to it, while the taps and end caps in the channel rows stay legal.
foreach channel $channels {
    lassign $channel lx ly ux uy
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$lx + $halo}]] [ord::microns_to_dbu $ly] \
        [ord::microns_to_dbu [expr {$ux - $halo}]] [ord::microns_to_dbu $uy]]
    $blockage setSoft
    $blockage setMaxDensity [expr {100.0 * $::env(CHANNEL_DENSITY)}]
}

# Cap the density under the mouths of the table channels as well. Every wire to a table pin turns up into its
# channel there, and the tightest gcell of route_05 (114% of what detailed routing fills with ease) lay at
# the foot of the D2/A channel, where the cells stood at half the area against a quarter in the logic band.
foreach channel $channels {
    lassign $channel lx ly ux uy
    if {$ly > $core_uy / 2} continue
    set mouth [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$lx - $::env(TABLE_MOUTH_MARGIN_UM)}]] \
        [ord::microns_to_dbu [expr {$ly - $::env(TABLE_MOUTH_DEPTH_UM)}]] \
        [ord::microns_to_dbu [expr {$ux + $::env(TABLE_MOUTH_MARGIN_UM)}]] [ord::microns_to_dbu $ly]]
    $mouth setSoft
    $mouth setMaxDensity [expr {100.0 * $::env(TABLE_MOUTH_DENSITY)}]
}
