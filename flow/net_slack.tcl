# BASE NET SLACK
# The worst setup slack through each net's driver in func mode at the slow
# corner, on the routed base with its extracted wires, for the metal change's
# choice of the base nets that its patch reads. One line per driven net:
# net, slack in ns, load capacitance in fF, driver cell.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

read_db $::env(SLACK_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
    read_liberty $sram_views/${sram}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef [file rootname $::env(SLACK_SPEF)]_slow.spef
report_worst_slack -max -digits 3

set block [ord::get_db_block]
set out [open $::env(SLACK_OUT) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 590 "no timing pin for the driver of [$net getName]"
    }
    set slack [get_property $pin slack_max]
    set cap [sta::Net_capacitance [sta::find_net [$net getName]] [sta::cmd_corner] max]
    puts $out [format "%s %s %.2f %s" [$net getName] $slack [expr {$cap * 1e15}] [[$inst getMaster] getName]]
    incr count
}
close $out
utl::info FLW 591 "slack of $count driven nets written to $::env(SLACK_OUT)"
