set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set rules $platform/rcx_patterns.rules
set build $::env(LACEWING_BUILD)

# LIBRARIES AND ROUTED DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_views/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/${sram}_fast_1p32V_m55C.lib
}
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(LACEWING_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/cut_resistance.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# BEFORE
# The parasitics come from a session of their own, and the timer sees them
# only once they are read from SPEF.
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
}
puts "ECO before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

# CLOCK TRUNK
# A wider piece can stand too close to a neighbour that was routed beside the
# taper. The router then moves the neighbour and keeps the trunk as written.
# The trunk is widened ahead of the repair, so that the repair times the
# trunk as it is built.
source flow/trunk_width.tcl
detailed_route -output_drc $build/reports/5_4_trunk_drc.rpt -verbose 1

# FRESH PARASITICS
# The design is written and extracted in a session without Liberty, as the
# timing reports and sign-off extract it, and the corner copies are read back.
# An extraction in this session would put the bond pad metal on every port
# net and one unscaled model on both corners.
proc read_fresh_parasitics {step} {
    set db $::build/5_4_eco_$step.odb
    write_db $db
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) [file rootname $db].spef
    exec {*}$::env(ECO_EXTRACT) >& $::build/logs/5_4_eco_${step}_extract.log
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $db]_$corner.spef
    }
    puts "ECO parasitics $step: [file tail $db] extracted afresh"
}
read_fresh_parasitics trunk

# REPAIR ON EXTRACTED WIRES
# Rounds of repair and routing, each timed again on a fresh extraction, until
# setup, hold and the capacitance limits are met. Nets that a repair changes are estimated until the
# next extraction. The hold margin covers the difference to sign-off's
# extraction.
# The setup margin is the flow's, so that the trunk's second cuts, the fill and
# sign-off's extraction find some slack left.
set setup_margin 0.05
set hold_margin 0.05

# Cell pins over their capacitance limit. The output pads' pins carry the
# board's 8 pF, which sign-off holds to their delay tables instead.
proc cell_pins_over_capacitance {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && ![string match u_pad_* $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

foreach round {1 2} {
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set over_capacitance [llength [cell_pins_over_capacitance]]
    if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $over_capacitance == 0} {
        puts "ECO round $round: setup, hold and capacitance met, no repair"
        break
    }
    puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, %d pins over their capacitance limit" \
        $round $setup_slack $hold_slack $over_capacitance]
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route
    repair_antennas
    detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -verbose 1
    check_antennas
    read_fresh_parasitics round$round
}

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
# On the repair's working parasitics, which the closing extraction of the
# written database must match.
puts "ECO after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
source flow/eco_view.tcl
write_view $::env(ECO_VIEW)

write_db $build/5_route.odb
write_sdc -no_timestamp $build/5_route.sdc
write_def $build/5_route.def
