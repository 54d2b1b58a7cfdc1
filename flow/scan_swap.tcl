# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Replace each plain flop by the scan flop of its size, edge and Vt under the same name, and hang its SE
# pin on scan_en. The two masters differ in their pin count, so the flop is rebuilt rather than swapped.
# The reset synchronisers stay out of the chains, so that no chain ends on a synchroniser's first stage.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} continue
    set name [$inst getName]
    if {[regexp {_reset_sync[./]} $name]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "Scan swap: no scan flop for $master"
    }
    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "Scan swap: $swapped flops"

# Fail on a plain flop left outside the synchronisers
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {_reset_sync[./]} [$inst getName]]} {
        error "Scan swap: [$inst getName] ($master) stays without scan"
    }
}
