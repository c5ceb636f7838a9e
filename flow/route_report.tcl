set build $::env(LACEWING_BUILD)
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# DESIGN
define_corners slow fast
read_db $build/$stage.odb
set routed [expr {![string match 4_* $stage]}]

# LIBRARIES AND CONSTRAINTS
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_views/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/${sram}_fast_1p32V_m55C.lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# Routed stages read the corner copies that flow/extract.tcl wrote, with the
# technology LEF's cut resistance. Earlier ones are estimated from the placement.
if {$routed} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $::env(TIMING_SPEF)]_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# SLACK
puts "MODE $mode, stage $stage"
foreach corner {slow fast} {
    foreach {check kind} {setup max hold min} {
        with_output_to_variable text {report_checks -path_delay $kind -scene $corner -format slack_only -digits 3}
        set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $text]
        set worst [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
        puts "$check $mode $corner worst $worst ns"
    }
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# PORTS
foreach corner {slow fast} {
    report_checks -path_delay min_max -scene $corner -to [all_outputs] -group_path_count 4 -format end
    report_checks -path_delay min_max -scene $corner -from [all_inputs] -group_path_count 4 -format end
}

# CLOCK BRANCHES
source flow/cts_arrival.tcl
set register_pins [register_clock_pins]
foreach corner {slow fast} {
    lassign [arrival_range $register_pins $corner] mean earliest latest
    puts [format "skew registers %s: mean %.3f, from %.3f to %.3f ns" $corner $mean $earliest $latest]
    foreach {group pins} [list capture [capture_clock_pins] stream [stream_clock_pins] \
            sram [sram_clock_pins] out_clk [get_pins u_pad_out_clk/c2p]] {
        lassign [arrival_range $pins $corner] group_mean group_earliest group_latest
        puts [format "lead %s %s: %.3f ns, from %.3f to %.3f ns off the register mean" $group $corner \
            [expr {$mean - $group_mean}] [expr {$group_earliest - $mean}] [expr {$group_latest - $mean}]]
    }
}

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach check {slew cap fanout} option {-max_slew -max_capacitance -max_fanout} {
    with_output_to_variable text {report_check_types $option -violators}
    puts "$check violations: [regexp -all -line {VIOLATED} $text]"
}
