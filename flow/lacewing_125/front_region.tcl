# FRONT-END REGION
# The always-on front end (oscillators, mixers, CIC decimators, CORDIC, tracking
# loop and band decimator) runs every cycle. It is held in the open core west of
# the band 3 frame buffer, beside the ADC pads, so that its supply current lands
# on the full mesh and not in a channel between macros. At 125 MHz it draws a
# quarter more current than at 100 MHz.
set front_modules {u_nco u_mixer u_cic u_cordic u_loop u_bands}
set region_margin 40.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank0_box [[$block findInst [lindex [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] 0]] getBBox]
set frame3_box [[$block findInst [lindex [macros_of RM_IHPSG13_1P_1024x32_c2_bm_bist] 3]] getBBox]
set accum2_box [[$block findInst [lindex [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] 2]] getBBox]
set margin [expr {round($region_margin * $dbu)}]

# The region starts 80 um in from the core's west edge. Packed against it,
# legalization pushed front-end cells into the trunk root's blockage, where a
# trunk via found no room for its second cut.
set west_gap [expr {round(80.0 * $dbu)}]
set region [odb::dbRegion_create $block front_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMin] + $west_gap}] [expr {[$bank0_box yMax] + $margin}] \
    [expr {[$frame3_box xMin] - $margin}] [expr {[$accum2_box yMin] - $margin}]
set group [odb::dbGroup_create $region front_end]

set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach module $front_modules {
        if {[string match "u_core.u_front.${module}.*" $name]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {$members == 0} {
    utl::error FLW 502 "no front-end instance matches the region's modules"
}
utl::info FLW 503 "front-end region holds $members instances"

# CLOCK TRUNK ROOT
# The front end's region reaches the core's west edge beside the adc_clk pad,
# where the tree puts the trunk's three first buffers. A soft blockage keeps
# global placement from packing logic round them, so that the trunk's vias
# find room for their second cut at the rule's spacing. Legalization may
# still place buffers there.
set root_margin [expr {round(40.0 * $dbu)}]
set root_depth [expr {round(60.0 * $dbu)}]
set clock_pin [[[$block findInst u_pad_adc_clk] findITerm p2c] getBBox]
set root_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set root_blockage [odb::dbBlockage_create $block [$core xMin] [expr {$root_y - $root_margin}] \
    [expr {[$core xMin] + $root_depth}] [expr {$root_y + $root_margin}]]
$root_blockage setSoft
