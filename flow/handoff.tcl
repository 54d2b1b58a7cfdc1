# Hand-off views of the routed slice
#
# One session writes one group of views, because with several corners loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top:
#   VIEW=layout  abstract LEF, netlist, parasitics and the slice pin order (slow corner libraries loaded)
#   VIEW=sdc     the constraints of MODE as the timer reads them, with every helper resolved
#   VIEW=timing  the Liberty model of the func mode at CORNER (SS or FF)
# Inputs: PLATFORM_DIR, DATABASE, SPEF, OUT, VIEW, CORNER, MODE_SDC.

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set out $::env(OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
    read_lef $lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$sram.lef
}
# The platform's releases of the cell libraries, one for each family
foreach {family release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    foreach vt {L R SL} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.lib*]
    }
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

switch $::env(VIEW) {
    layout {
        write_abstract_lef -bloat_occupied_layers $out/rxbf.lef
        write_verilog $out/rxbf.v
        file copy -force $::env(SPEF) $out/rxbf.spef

        # Pin order: each signal port with its edge, its position along that edge (west to east on the north and
        # south edges, south to north on the west and east edges) and its layer
        set die [$block getDieArea]
        set rows {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set layer [[$box getTechLayer] getName]
                    if {$y >= [$die yMax] - 2000} {
                        set edge north
                        set along $x
                    } elseif {$y <= [$die yMin] + 2000} {
                        set edge south
                        set along $x
                    } elseif {$x <= [$die xMin] + 2000} {
                        set edge west
                        set along $y
                    } elseif {$x >= [$die xMax] - 2000} {
                        set edge east
                        set along $y
                    } else {
                        set edge inside
                        set along $x
                    }
                    lappend rows [list $edge $along [$bterm getName] $layer]
                }
            }
        }
        set stream [open $out/rxbf_pins.txt w]
        puts $stream "# Slice pin order, written from the routed database: edge, position in um, port, layer"
        foreach edge {north east south west inside} {
            foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
                lassign $row edge along name layer
                puts $stream [format "%-6s %9.3f %-24s %s" $edge [ord::dbu_to_microns $along] $name $layer]
            }
        }
        close $stream
        set inside [llength [lsearch -all -index 0 $rows inside]]
        puts "Hand-off: [llength $rows] pin shapes written, $inside away from the die edge"
        if {$inside > 0} {
            puts "Hand-off: a pin lies away from the die edge"
            exit 1
        }
    }
    sdc {
        set ::clock_tree_built 1
        read_sdc $::env(MODE_SDC)
        write_sdc -digits 6 $out/rxbf_$::env(MODE).sdc
    }
    timing {
        # The model is written without drivers at the ports: a driving cell would be counted into every arc
        # from the clock ports, and the chip's own drivers come in at the top. The mode's files are copied
        # with their set_driving_cell commands left out.
        set copy $out/sdc_without_drivers
        file mkdir $copy
        foreach file [glob [file dirname $::env(MODE_SDC)]/*.sdc] {
            set stream [open $file]
            set text [read $stream]
            close $stream
            set text [regsub -all -line {^set_driving_cell .*$} $text "# set_driving_cell left out for the model"]
            set stream [open $copy/[file tail $file] w]
            puts -nonewline $stream $text
            close $stream
        }
        set ::clock_tree_built 1
        read_sdc $copy/[file tail $::env(MODE_SDC)]
        read_spef $::env(SPEF)
        set name [expr {$corner eq "SS" ? "slow" : "fast"}]
        write_timing_model -library_name rxbf_$name -cell_name rxbf $out/rxbf_$name.lib
    }
    default {
        puts "Hand-off: unknown view $::env(VIEW)"
        exit 1
    }
}
puts "Hand-off: $::env(VIEW) views written for corner $corner"
