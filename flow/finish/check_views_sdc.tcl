# NETLIST VIEW
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
        RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/${sram}_slow_1p08V_125C.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_NAME)

# MODE CONSTRAINTS
read_sdc $::env(CHECK_SDC)
puts "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
