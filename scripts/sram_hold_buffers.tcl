# Hold buffers ahead of each SRAM input
#
# Walks back from every SRAM input pin through the chain of hold buffers that drives it and prints, for each
# macro master and pin group (the pin's name without its bit index), the pins, the hold buffers and the
# buffers a pin. A buffer shared by several pins counts once for each group it feeds.

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set groups {}
set total_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set group "[$master getName] [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]"
        set count 0
        set driver [driver_of $net]
        while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
            dict set seen $group [[$driver getInst] getName] 1
            set input_net [[[$driver getInst] findITerm A] getNet]
            if {$input_net eq "NULL"} break
            set driver [driver_of $input_net]
            incr count
        }
        dict incr pins $group
        incr total_pins
    }
}

set total_buffers 0
foreach group [lsort [dict keys $pins]] {
    set buffers [expr {[dict exists $seen $group] ? [dict size [dict get $seen $group]] : 0}]
    incr total_buffers $buffers
    puts [format "SRAM hold: %-34s pins %5d  hold buffers %5d  per pin %.2f" $group [dict get $pins $group] \
        $buffers [expr {double($buffers) / [dict get $pins $group]}]]
}
if {$total_pins == 0} {
    puts "SRAM hold: no SRAM input found"
    exit 1
}
puts [format "SRAM hold: all %d pins, %d hold buffers, %.2f per pin" $total_pins $total_buffers \
    [expr {double($total_buffers) / $total_pins}]]
