set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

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
read_db $::env(CASE_DB)
set ::clock_tree_built 1
read_sdc $::env(LACEWING_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/cut_resistance.tcl

# EXTRACTION IN THE TIMING SESSION
# As the router's repair loop extracts: with the pad library loaded and one
# unscaled model for both corners.
set spef [file rootname $::env(CASE_VIEW)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
source flow/eco_view.tcl
write_view $::env(CASE_VIEW)
puts "ECO view case: [file tail $::env(CASE_VIEW)] written from the extraction of the timing session"
