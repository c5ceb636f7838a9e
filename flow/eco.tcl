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

# REPAIR ON EXTRACTED WIRES
# The router's own repair loop is a hook, so that the stage keeps to plain
# commands. The hold margin covers the difference to sign-off's extraction.
source $::env(ECO_REPAIR_TCL)

# CLOCK TRUNK
# A wider piece can stand too close to a neighbour that was routed beside the
# taper. The router then moves the neighbour and keeps the trunk as written.
source flow/trunk_width.tcl
detailed_route -output_drc $build/reports/5_4_trunk_drc.rpt -verbose 1

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
# On the repair's working parasitics. The timing reports extract the result
# afresh.
puts "ECO after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

write_db $build/5_route.odb
write_sdc -no_timestamp $build/5_route.sdc
write_def $build/5_route.def
