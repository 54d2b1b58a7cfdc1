# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
    read_lef $lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

# Show cells, macros, pins and blockages, without the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

# Leave the standard cells out once the design is routed, since fill then covers every row
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        break
    }
}

# Mark congestion or router violations from a report of the router's marker format
if {[info exists ::env(MARKERS)] && [file exists $::env(MARKERS)]} {
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Markers $::env(MARKERS)
    gui::select_marker_category Markers
}

# Give the area, since a window that was never shown has no size
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 2400 $::env(IMAGE)
