# CLOCK GROUPS
# Insertion delay and skew of each group of adc_clk sinks at one corner, on a
# routed stage with the corner's parasitics from flow/extract.tcl. Each corner
# runs in a session of its own. The ADC capture's setup and hold slacks show
# where its clock edge lies in the bus's data window.
set build $::env(LACEWING_BUILD)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C _slow} \
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C ""} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C _fast}]
if {![dict exists $views $corner]} {
    utl::error FLW 560 "CLOCK_CORNER is slow, typ or fast, not $corner"
}
lassign [dict get $views $corner] cells pads sram_corner spef_suffix

# DESIGN
define_corners $corner
read_db $build/$stage.odb
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach sram $srams {
    read_liberty $sram_views/${sram}_${sram_corner}.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef [file rootname $::env(CLOCK_SPEF)]$spef_suffix.spef

# GROUPS
source flow/cts_arrival.tcl
set capture [capture_clock_pins]
set stream [stream_clock_pins]
set skip [dict create]
foreach pin [concat $capture $stream] {
    dict set skip [get_full_name $pin] 1
}
# The timer's register list also holds the SRAM clock pins, which form a
# group of their own.
set block [ord::get_db_block]
set core {}
foreach pin [register_clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![dict exists $skip [get_full_name $pin]] && ![[$inst getMaster] isBlock]} {
        lappend core $pin
    }
}
set groups [list capture $capture stream $stream macros [sram_clock_pins] core $core \
    out_clk [get_pins u_pad_out_clk/c2p]]

puts "CLOCK GROUPS $stage $corner"
foreach {group pins} $groups {
    if {![llength $pins]} {
        utl::error FLW 561 "clock group $group has no pins"
    }
    lassign [arrival_range $pins $corner] mean earliest latest
    puts [format "group %-8s %-4s pins %5d insertion mean %.3f from %.3f to %.3f skew %.3f ns" \
        $group $corner [llength $pins] $mean $earliest $latest [expr {$latest - $earliest}]]
}

# ADC CAPTURE WINDOW
proc worst_slack {kind args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format "%.3f" [get_property $path slack]]
}

# SPARE FLOPS IN USE
# A spare flop whose data input has left its tie net serves a metal change:
# its clock arrival against the core group's, and its worst paths.
set core_mean [mean_arrival $core $corner]
foreach inst [$block getInsts] {
    if {![string match spare_g*_dfrbp_1_* [$inst getName]]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [string match spare_g*_low_* [$data getName]]} {
        continue
    }
    set name [$inst getName]
    set clock_pin [get_pins $name/CLK]
    puts [format "spare flop %s %-4s clock net %s arrival %.3f ns (core mean %.3f) setup %s hold %s ns" \
        $name $corner [[[$inst findITerm CLK] getNet] getName] [clock_arrival $clock_pin $corner] $core_mean \
        [worst_slack max -to [get_pins $name/D]] [worst_slack min -to [get_pins $name/D]]]
}

set capture_cells [get_cells -of_objects $capture]
foreach {check kind} {setup max hold min} {
    set path [lindex [find_timing_paths -from [get_ports {adc_data[*] adc_chan}] -to $capture_cells \
        -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        utl::error FLW 562 "no $check path from the ADC bus into the capture registers"
    }
    puts [format "capture %-5s %-4s slack %.3f ns at %s" $check $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

# SRAM READS
# The macro branch's lead moves slack from each macro's input paths to its
# read, so both are listed for every macro.
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set name $inst
    set outputs [get_pins -quiet "$name/A_DOUT* $name/B_DOUT*"]
    set inputs [get_pins -quiet "$name/A_ADDR* $name/A_MEN $name/A_WEN $name/A_REN $name/A_DIN* $name/A_BM*
        $name/B_ADDR* $name/B_MEN $name/B_WEN $name/B_REN $name/B_DIN* $name/B_BM*"]
    if {![llength $outputs] || ![llength $inputs]} {
        utl::error FLW 563 "macro $inst has no data or control pins"
    }
    puts [format "macro %-40s %-4s read setup %s, input setup %s, input hold %s ns" [string map {\\ {}} $inst] $corner \
        [worst_slack max -through $outputs] [worst_slack max -to $inputs] [worst_slack min -to $inputs]]
}
