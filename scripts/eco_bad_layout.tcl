# Bad ECO layouts for the ECO check test

read_db $::env(DATABASE)
set block [ord::get_db_block]
set case $::env(BAD_CASE)

# Resize one clock tree buffer
if {$case eq "clock_buffer_resized"} {
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[string match clkbuf_* [$candidate getName]] && [[$candidate getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
            set inst $candidate
            break
        }
    }
    if {$inst eq "NULL"} {
        error "eco_bad: no clock buffer BUFx4_ASAP7_75t_L"
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    puts "eco_bad: [$inst getName] resized from BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L"
    puts "eco_bad: expect: clock tree cells changed 1 of"

# Move 3.1% of the instances by one site
} elseif {$case eq "cells_moved"} {
    set instances 0
    set buffers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr instances
        if {[string match hold* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    set count [expr {int(ceil(0.031 * $instances))}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    if {[llength $buffers] < $count} {
        error "eco_bad: only [llength $buffers] hold buffers, $count needed"
    }
    foreach inst [lrange $buffers 0 [expr {$count - 1}]] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site}] $y
    }
    puts "eco_bad: $count hold buffers of $instances instances moved by one site"
    puts "eco_bad: expect: instances resized or moved"

} else {
    error "eco_bad: unknown case $case"
}

write_db $::env(BAD_DATABASE)
