set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# LIBRARIES AND ECO RESULT
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_views/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(LACEWING_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
}

# CLOSING REPORT
puts "ECO closing, fresh extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
    foreach {check kind} {setup max hold min} {
        with_output_to_variable text {report_checks -path_delay $kind -scene $corner -format slack_only -digits 3}
        set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $text]
        if {[llength $slacks] == 0} {
            utl::error FLW 555 "no $check slack at the $corner corner"
        }
        puts "ECO closing $check $corner worst [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]] ns"
    }
}

# AGREEMENT WITH THE REPAIR'S VIEW
# The ten worst endpoints of each view are compared, and each check's worst slack.
source flow/eco_view.tcl
write_view $::env(ECO_FRESH_VIEW)
set misses [compare_views [read_view $::env(ECO_VIEW)] [read_view $::env(ECO_FRESH_VIEW)] 0.020 10]
if {$misses > 0} {
    utl::error FLW 554 "the repair's view and the fresh extraction differ by more than 20 ps in $misses places"
}
puts "ECO view agrees with the fresh extraction within 20 ps"
