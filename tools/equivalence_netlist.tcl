# Placed netlist for the equivalence check

# Read the database, or a netlist on the kit's abstracts
if {[file extension $::env(DATABASE)] eq ".v"} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
        read_lef $lef
    }
    foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
        read_lef $platform/lef/$sram.lef
    }
    read_verilog $::env(DATABASE)
    link_design $::env(TOP)
} else {
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]

# Leave out the cells without logic, such as taps
set physical {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical [[$inst getMaster] getName]
    }
}
set physical [lsort -unique $physical]
set remove {}
if {[llength $physical]} {
    set remove [list -remove_cells $physical]
}
puts "Equivalence netlist: [llength [$block getInsts]] instances, leaving out [join $physical {, }]"

write_verilog {*}$remove $::env(PLACED_NETLIST)

# Write a copy without the scan outputs, which the reference lacks too
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "$::env(SCAN_OUTPUTS)\\\[*" [$bterm getName]] || [$bterm getName] eq $::env(SCAN_OUTPUTS)} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "Equivalence netlist: no port $::env(SCAN_OUTPUTS)"
}
puts "Equivalence netlist: $removed scan outputs taken off the copy for the proof"

write_verilog {*}$remove $::env(PROOF_NETLIST)
