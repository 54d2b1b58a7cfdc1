# Cascade timing of two abutted slices

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set results [file normalize [setting ABUTMENT_RESULTS $project/build/flow/layout/results/asap7/rxbf/base]]
set out_dir [file normalize [setting ABUTMENT_OUT $project/build/flow/abutment]]
set period [setting ABUTMENT_PERIOD_PS 943.0]
set hold_uncertainty [setting ABUTMENT_HOLD_UNCERTAINTY_PS 5.0]
set slice_sdc [file normalize [setting ABUTMENT_SDC $project/constraints/rxbf_func.sdc]]
set setup_uncertainty 28.0
set input_budget 330.0
set output_budget 375.0

# Session of one view at one corner
if {[info exists ::env(ABUTMENT_SESSION)]} {
    lassign $::env(ABUTMENT_SESSION) view corner
    set result_file $out_dir/$view-$corner.txt
    file delete $result_file

    proc result {key value} {
        puts "$::view $::corner: $key $value"
        lappend ::results_found $key $value
    }

    # Report the worst path of a search to the log, and return it. Every search frees the path ends of the
    # one before, so the report comes first.
    proc worst_path {label args} {
        puts "\n$label"
        report_checks {*}$args -format full_clock -digits 1 -fields {slew capacitance fanout}
        set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} { error "no constrained path for $label" }
        return [lindex $ends 0]
    }

    # Clock arrival at the CLK pin of a register, early or late
    proc clock_pin_arrival {pin side} {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $other lib_pin_name] eq "CLK"} { return [get_property $other arrival_${side}_rise] }
        }
        error "no CLK pin beside [get_full_name $pin]"
    }

    if {[catch {
        set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
        set parasitics [setting ABUTMENT_PARASITICS ""]
        if {$parasitics ne ""} { set parasitics [file normalize $parasitics] }
        set netlist $results/6_final.v
        set spef $results/6_final.spef
        set corner_tag [dict get {slow SS fast FF} $corner]
        if {$parasitics ne ""} {
            set spef $parasitics/$corner_tag.spef
        }
        foreach file [list $netlist $spef] {
            if {![file readable $file]} { error "cannot read $file" }
        }

        # Read the kit's Liberty at this corner and the SRAM views
        puts "$view $corner: Liberty at $corner_tag"
        set lib_dir $platform/lib/NLDM
        foreach vt {LVT RVT SLVT} {
            foreach name [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                    OA_${vt}_${corner_tag}_nldm_211120.lib.gz SEQ_${vt}_${corner_tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz] {
                read_liberty $lib_dir/asap7sc7p5t_$name
            }
        }
        foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
            read_liberty $platform/lib/NLDM/$macro.lib
        }

        puts "$view $corner: netlist $netlist"
        read_verilog $netlist

        if {$view eq "slice"} {
            link_design rxbf
            puts "$view $corner: parasitics $spef"
            read_spef $spef

            # Apply the slice's own functional constraints after the tree
            set ::clock_tree_built 1
            source $::slice_sdc
            set mean [mean_clock_arrival core_clk]
            result mean_clock_arrival $mean

            # Measure clock to cas_out from the mean register arrival
            set cascade_out [get_ports {cas_out_valid cas_out_line[*] cas_out_ref[*] cas_out_null_a[*] cas_out_null_b[*]}]
            set path_end [worst_path "Clock to cas_out" -to $cascade_out -path_delay max]
            set port_arrival [get_property [lindex [get_property $path_end points] end] arrival]
            result clock_to_out [expr {$port_arrival - $mean}]

            # Measure cas_in to register, setup included, from the mean arrival of the capture edge. The input
            # delay counts from a reference register, so its own latency is taken back out.
            set cascade_in [get_ports {cas_in_valid cas_in_line[*] cas_in_ref[*] cas_in_null_a[*] cas_in_null_b[*]}]
            set path_end [worst_path "cas_in to register" -from $cascade_in -path_delay max]
            set port_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
            set slack [get_property $path_end slack]
            result in_to_register [expr {$::period - $::setup_uncertainty - $port_arrival - $slack + $mean}]
        } else {
            read_verilog $project/tests/abutment/two_slices.v
            link_design two_slices
            foreach instance {west east} {
                puts "$view $corner: parasitics of $instance from $spef"
                read_spef -path $instance $spef
            }

            # Clock both slices from one ideal edge
            create_clock -name core_clk -period $::period [get_ports core_clk]
            create_clock -name cfg_clk -period [expr {2 * $::period}] [get_ports cfg_clk]
            set_propagated_clock [all_clocks]
            set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]
            set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
            foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
                set_clock_uncertainty -setup 43 -from $launch -to $capture
                set_clock_uncertainty -hold [expr {$::hold_uncertainty + 15}] -from $launch -to $capture
            }

            # Derate cells and nets, and the typical-only SRAM views by 10% more
            set_timing_derate -early -cell_delay 0.95
            set_timing_derate -late -cell_delay 1.05
            set_timing_derate -early -net_delay 0.95
            set_timing_derate -late -net_delay 1.05
            set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
            set_timing_derate -early -cell_delay 0.85 $sram_cells
            set_timing_derate -late -cell_delay 1.15 $sram_cells

            set_case_analysis 0 [get_ports {west_scan_en east_scan_en}]

            if {[setting ABUTMENT_CASE ""] ne ""} {
                puts "$view $corner: applying $::env(ABUTMENT_CASE)"
                source $::env(ABUTMENT_CASE)
            }

            # Time the paths across the join at setup and hold
            set joining [get_pins {west/cas_out_valid west/cas_out_line[*] west/cas_out_ref[*] west/cas_out_null_a[*] west/cas_out_null_b[*]}]
            set ends [find_timing_paths -through $joining -path_delay max -group_path_count 1000 -endpoint_path_count 1]
            result joining_pins [llength $joining]
            result joining_endpoints [llength $ends]
            foreach {check search launch capture} {setup max max min hold min min max} {
                set path_end [worst_path "Joining paths, $check" -through $joining -path_delay $search]
                set start [get_property $path_end startpoint]
                set end [get_property $path_end endpoint]
                result ${check}_slack [get_property $path_end slack]
                result ${check}_from [get_full_name $start]
                result ${check}_to [get_full_name $end]
                result ${check}_latencies [list [clock_pin_arrival $start $launch] [clock_pin_arrival $end $capture]]
            }
        }
    } message]} {
        puts "$view $corner: ERROR $message"
        exit 1
    }

    set file [open $result_file w]
    foreach {key value} $results_found { puts $file [list $key $value] }
    close $file
    exit 0
}

# Run the four sessions side by side and wait for them
file mkdir $out_dir
set sta [setting STA sta]
set corners {slow fast}
set sessions {}
foreach corner $corners {
    foreach view {flat slice} {
        set log $out_dir/$view-$corner.log
        set ::env(ABUTMENT_SESSION) [list $view $corner]
        puts "cascade_abutment: starting the $view view at the $corner corner (log $log)"
        lappend sessions [list $view $corner [open "|$sta -no_splash -no_init -exit $script >& $log" w]]
    }
}
unset ::env(ABUTMENT_SESSION)
set start [clock seconds]
foreach session $sessions {
    lassign $session view corner channel
    set failed [catch {close $channel}]
    puts "cascade_abutment: $view view at $corner done after [expr {[clock seconds] - $start}] s[expr {$failed ? ", with an error" : ""}]"
}

# Judge the figures
set failures {}
set summary {}
foreach corner $corners {
    foreach view {flat slice} {
        set figures($view) {}
        set file $out_dir/$view-$corner.txt
        if {![file exists $file]} {
            puts "cascade_abutment: $corner $view view: FAIL, no figures (see $out_dir/$view-$corner.log)"
            lappend failures "$corner $view view"
            continue
        }
        set channel [open $file]
        set figures($view) [read $channel]
        close $channel
        set needed [dict get {flat {joining_pins joining_endpoints setup_slack hold_slack} slice {clock_to_out in_to_register}} $view]
        foreach key $needed {
            if {![dict exists $figures($view) $key]} {
                puts "cascade_abutment: $corner $view view: FAIL, no $key in $file"
                lappend failures "$corner $view view"
                set figures($view) {}
                break
            }
        }
    }

    if {[dict size $figures(flat)]} {
        set count [dict get $figures(flat) joining_endpoints]
        set pins [dict get $figures(flat) joining_pins]
        set verdict [expr {$pins > 0 && $count >= $pins ? "pass" : "FAIL"}]
        puts "cascade_abutment: $corner joining endpoints: $count for $pins cascade bits: $verdict"
        if {$verdict ne "pass"} { lappend failures "$corner joining endpoints" }
        foreach check {setup hold} {
            set slack [dict get $figures(flat) ${check}_slack]
            set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
            lassign [dict get $figures(flat) ${check}_latencies] launch capture
            puts [format "cascade_abutment: %s %s slack: %.1f ps from %s to %s, clock latency %.1f to %.1f ps: %s" \
                $corner $check $slack [dict get $figures(flat) ${check}_from] [dict get $figures(flat) ${check}_to] \
                $launch $capture $verdict]
            if {$verdict ne "pass"} { lappend failures "$corner $check" }
            lappend summary [format "%s %s %.1f" $corner $check $slack]
        }
    }

    # The budgets bind at setup, so they are judged at the slow corner and only reported at the fast one
    if {[dict size $figures(slice)]} {
        set clock_to_out [dict get $figures(slice) clock_to_out]
        set in_to_register [dict get $figures(slice) in_to_register]
        set spare [expr {$period - $setup_uncertainty - $clock_to_out - $in_to_register}]
        set judged [expr {$corner eq "slow"}]
        foreach {label figure budget} [list "clock to cas_out" $clock_to_out $input_budget \
                "cas_in to register" $in_to_register $output_budget] {
            set verdict [expr {!$judged ? "reported" : $figure <= $budget ? "pass" : "FAIL"}]
            puts [format "cascade_abutment: %s %s: %.1f ps against %.0f ps: %s" $corner $label $figure $budget $verdict]
            if {$verdict eq "FAIL"} { lappend failures "$corner $label" }
        }
        set verdict [expr {!$judged ? "reported" : $spare >= 0 ? "pass" : "FAIL"}]
        puts [format "cascade_abutment: %s period left for skew between the slices: %.1f ps: %s" $corner $spare $verdict]
        if {$verdict eq "FAIL"} { lappend failures "$corner period left" }
        if {$judged} { lappend summary [format "clock to cas_out %.1f, cas_in to register %.1f" $clock_to_out $in_to_register] }
    }
}

set elapsed [expr {[clock seconds] - $start}]
if {[llength $failures]} {
    puts "cascade_abutment: FAIL ([join $failures ", "]; [join $summary ", "] ps; $elapsed s)"
    exit 1
}
puts "cascade_abutment: PASS ([join $summary ", "] ps; $elapsed s)"
exit 0
