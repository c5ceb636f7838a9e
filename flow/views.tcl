# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set name $::env(VIEWS_NAME)

# Each Liberty view is written in a session that holds its own corner alone.
set corner [expr {$step eq "liberty" ? $::env(VIEWS_CORNER) : "typ"}]
lassign [dict get $corner_libs $corner] cells pads sram_corner
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}

# DATABASE
# The parasitics are extracted by OpenROAD, which cannot read the router's
# database, so that session reads the final DEF.
if {$step ne "parasitics"} {
    read_db $::env(VIEWS_DB)
} else {
    foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
        read_lef $platform/lef/$lef.lef
    }
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
    read_def $::env(VIEWS_DEF)
}

# NETLISTS AND ABSTRACT
if {$step eq "common"} {
    set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*}
    write_verilog -remove_cells $physical_only $views/$name.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $views/$name.pg.v
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}

# PARASITICS
# The platform has one set of extraction rules, so this one extraction is the
# nominal corner, and the other corners scale its capacitance.
if {$step eq "parasitics"} {
    define_process_corner -ext_model_index 0 nom
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${name}_nom.spef
}

# TIMING MODEL
# The constraints come from a copy whose board drivers are left out, because the
# slow library's driver would otherwise count into every arc of the model. The
# bond pad nets have no parasitics in the extraction, so the model's pin
# capacitance is the pad pin's own.
if {$step eq "liberty"} {
    read_spef $::env(VIEWS_SPEF)
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # The model writer takes no path exception. In func mode scan_en deselects
    # the scan input of chain 8's first flop, which the constraints keep only
    # bounded and without hold, so its checks stay out of the model as they
    # stay out of sign-off's hold.
    set_disable_timing -from CLK -to SCD [all_registers -clock spi_sck -cells]
    write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

    # I/O SUPPLY OF THE MODEL
    # The model writer gives every supply the core voltage and takes no
    # set_voltage, so IOVDD is rewritten with the pad library's own value.
    set channel [open $platform/lib/$pads.lib]
    set found [regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $channel] -> io_voltage]
    close $channel
    if {!$found} {
        error "$pads.lib has no voltage_map for iovdd"
    }
    set channel [open $views/${name}_$corner.lib]
    set model [read $channel]
    close $channel
    set pattern {^(\s*voltage_map\("IOVDD", )[0-9.]+(\);)}
    if {[regsub -line $pattern $model "\\1[format %.2f $io_voltage]\\2" model] != 1} {
        error "${name}_$corner.lib has no single IOVDD voltage_map"
    }
    set channel [open $views/${name}_$corner.lib w]
    puts -nonewline $channel $model
    close $channel
    puts "IOVDD voltage_map of ${name}_$corner.lib set to [format %.2f $io_voltage] V from $pads.lib"
}
