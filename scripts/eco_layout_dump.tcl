# Layout listing for the ECO check

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set dump [open $::env(DUMP) w]
puts "eco_dump: listing $::env(DATABASE)"
puts $dump "database\t$::env(DATABASE)"

# List instances, fill and the clock tree cells
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        incr fillers
        lassign [$inst getLocation] x y
        puts $dump [join [list fill [$inst getName] [$master getName] $x $y [$inst getOrient]] \t]
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set kind cell
    } else {
        set kind other
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lassign [$inst getLocation] x y
    puts $dump [join [list inst [$inst getName] [$master getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus] $kind [format %.6f $area]] \t]
    if {$kind eq "macro"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            puts $dump "clock\t[$inst getName]\t[[$iterm getNet] getName]"
            break
        }
    }
}
puts $dump "fillers\t$fillers"

# List register and SRAM clock pins by their database names
set sinks {}
foreach pin [get_pins [all_registers -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list register $pin]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [sta::find_pin $name]
        if {$pin ne "" && ([get_property $pin is_register_clock] || [sta::is_clock $pin])} {
            dict set sinks $name [list sram $pin]
        }
    }
}
dict for {name sink} $sinks {
    puts $dump "sink\t$name\t[lindex $sink 0]"
}

# Write the die and core outlines
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $dump [join [list outline $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}

# List nets with their pins and a signature of their wires
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set clock 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lappend pins $name
        set pin [sta::find_pin $name]
        if {$pin ne "" && [sta::is_clock $pin]} {
            set clock 1
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set signature none
    } else {
        set signature "[$wire getLength]/[$wire length]/[[$wire getBBox] xMin],[[$wire getBBox] yMin]"
    }
    puts $dump [join [list net [$net getName] $clock $signature [join [lsort $pins]]] \t]
}

# List pin shapes
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    puts $dump [join [list bterm [$bterm getName] [[$bterm getNet] getName] [lsort $shapes]] \t]
}

# List supply shapes
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getName]
                } else {
                    set layer [[$box getBlockVia] getName]
                }
            } else {
                set layer [[$box getTechLayer] getName]
            }
            puts $dump [join [list sbox [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
}

# Time every register and SRAM clock pin at SS on the layout's own extraction, when asked
if {[info exists ::env(ARRIVALS)] && $::env(ARRIVALS)} {
    puts "eco_dump: extracting parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(DUMP)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    dict for {name sink} $sinks {
        set arrival [get_property [lindex $sink 1] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "eco_dump: no clock arrival at $name"
        }
        puts $dump "arrival\t$name\t[format %.3f $arrival]"
    }
    puts "eco_dump: [dict size $sinks] clock pins timed"
}

puts $dump end
close $dump
puts "eco_dump: wrote $::env(DUMP)"
