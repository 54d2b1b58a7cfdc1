# Outline

set block [ord::get_db_block]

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
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Size the core for the utilization target at the aspect ratio, on whole rows and sites
set core_area [expr {($::env(CELL_AREA_UM2) + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set core_width [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $::env(CORE_ASPECT) / $row_height) * $row_height}]

# Keep the die to the outline fixed at RTL freeze, which is given to 10 nm (551.23 x 124.20 um). The core on
# whole sites is 549.072 um wide, so the east margin comes out 2 nm short of the others.
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {floor(($core_width + 2 * $margin) * 100.0 + 1e-6) / 100.0}]
set die_height [expr {floor(($core_height + 2 * $margin) * 100.0 + 1e-6) / 100.0}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $macro_area $::env(CELL_AREA_UM2) $core_width $core_height $die_width $die_height]
