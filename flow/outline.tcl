# Outline

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Sum the macro area of the netlist
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# Find the row site
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Grids of the outline: whole sites on the M1 tracks across, whole rows on the M2 tracks up
proc common_step {step pitch} {
    set grid $step
    while {$grid % $pitch} {
        incr grid $step
    }
    return $grid
}
set width_grid [common_step $site_width [[$tech findLayer M1] getPitchX]]
set height_grid [common_step $row_height [[$tech findLayer M2] getPitchY]]

# Find the die height at the aspect whose core, the die less the margin on every side, holds the area at the
# utilization target. Round the core height down to the grid, because the locked area band ends just below the
# die for exactly the target, so the utilization comes out a little above it.
set aspect $::env(DIE_ASPECT)
set margin [expr {round($::env(CORE_MARGIN_UM) * $dbu)}]
set core_area [expr {($::env(CELL_AREA_UM2) + $macro_area) / $::env(CORE_UTILIZATION_TARGET) * $dbu * $dbu}]
set linear [expr {2.0 * $margin * ($aspect + 1.0)}]
set constant [expr {4.0 * $margin * $margin - $core_area}]
set exact_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
set core_height [expr {int(floor(($exact_height - 2 * $margin) / $height_grid)) * $height_grid}]
set rows [expr {$core_height / $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# Take the width nearest the aspect on its grid, and the core on whole sites inside it
set die_width [expr {round($aspect * $die_height / double($width_grid)) * $width_grid}]
set core_width [expr {(($die_width - 2 * $margin) / $site_width) * $site_width}]

# Hold the die to its aspect and its area band
set die_width_um [expr {double($die_width) / $dbu}]
set die_height_um [expr {double($die_height) / $dbu}]
set die_area [expr {$die_width_um * $die_height_um}]
set die_aspect [expr {$die_width_um / $die_height_um}]
set aspect_off [expr {abs($die_aspect / $aspect - 1.0)}]
puts [format "Outline: macros %.0f um2, cells %.0f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.0f um2, %.4f:1 (%.2f%% off %s:1)" \
    $macro_area $::env(CELL_AREA_UM2) [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] $rows \
    $die_width_um $die_height_um $die_area $die_aspect [expr {100.0 * $aspect_off}] $aspect]
if {$aspect_off > $::env(DIE_ASPECT_TOLERANCE)} {
    error [format "Outline: the die is %.4f:1, more than %.1f%% off %s:1" $die_aspect [expr {100.0 * $::env(DIE_ASPECT_TOLERANCE)}] $aspect]
}
if {$die_area < $::env(DIE_AREA_MIN_UM2) || $die_area > $::env(DIE_AREA_MAX_UM2)} {
    error [format "Outline: the die's %.0f um2 is outside the band of %s to %s um2" $die_area $::env(DIE_AREA_MIN_UM2) $::env(DIE_AREA_MAX_UM2)]
}

set ::env(DIE_AREA) [list 0 0 $die_width_um $die_height_um]
set ::env(CORE_AREA) [list [ord::dbu_to_microns $margin] [ord::dbu_to_microns $margin] \
    [ord::dbu_to_microns [expr {$margin + $core_width}]] [ord::dbu_to_microns [expr {$margin + $core_height}]]]
