# Macro clock pins off the tree

# Take every SRAM clock pin off its clock net before the tree is built, so that the tree balances the
# registers alone. The pins are hung on their own branch after the tree (macro_clock.tcl). The nets are
# kept by name, because the hooks run in one session.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock: [llength $::macro_clock_pins] SRAM clock pins taken off the tree"
