# Constraint audit shared by the placement and mode checks

# Run check_setup into a report, and return the number of its findings. An endpoint that check_setup lists
# as unconstrained still counts as timed when a set_max_delay bounds a path to it, as on the reset
# synchronisers, because the timer lists every endpoint whose start has no clock.
proc audit_constraints {report checks} {
    check_setup -verbose {*}$checks > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream

    set findings 0
    set kind ""
    set unbounded {}
    foreach line $lines {
        if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
            set kind endpoints
        } elseif {[regexp {^Warning: } $line]} {
            set kind other
            incr findings
        } elseif {$kind eq "endpoints" && [regexp {^\s+(\S+)$} $line -> endpoint]} {
            set object [get_pins -quiet $endpoint]
            if {![llength $object]} {
                set object [get_ports -quiet $endpoint]
            }
            report_checks -to $object -format end > $report.path
            set stream [open $report.path]
            set path [read $stream]
            close $stream
            if {![regexp {\(MET\)|\(VIOLATED\)} $path]} {
                lappend unbounded $endpoint
            }
        }
    }
    file delete $report.path
    if {[llength $unbounded]} {
        incr findings
        set stream [open $report a]
        puts $stream "Unconstrained endpoints that no set_max_delay bounds:"
        foreach endpoint $unbounded {
            puts $stream "  $endpoint"
        }
        close $stream
    }
    return $findings
}
