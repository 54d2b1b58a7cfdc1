# Synthesis with its stages kept

# Add the stages folder to the synthesis script's own call. The stages do not change the netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::env(SYNTH_STAGES) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
