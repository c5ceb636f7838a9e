# Usage: SYNTH_TOP=lacewing gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE...
lassign $argv out_dir sdc_file
set top $::env(SYNTH_TOP)
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_1024x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}

set_thread_count 4

# LIBRARIES
# The cell and pad views are the flow platform's, which sign-off also reads.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $sram_views/lef/$macro.lef
}

# Pads are barred so that no input pad is taken for a buffer, and the clock gate
# cells so that only those that the RTL instantiates appear.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# DESIGN
read_rtl -top $top $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_port_buffer -none
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
link_design $top
read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v
report_cell_usage -flat
report_checks -path_count 5
report_design_area
