# Slice synthesis

set out $::env(SYNTH_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Read the SS corner cells, every Vt, then the SRAMs
foreach vt $::env(SYNTH_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $kit/$sram.lib
}

# Bar the cells the layout bars, and DFFHQx4, which has no scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set includes {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend includes -include $folder
}
# Set top-level parameters, such as LANES=8, where SYNTH_PARAMETERS gives them
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
read_rtl -top rxbf {*}$includes {*}$parameters {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/rxbf.v
