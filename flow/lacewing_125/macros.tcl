# MACRO PLACEMENT
# Macros are found by master and sorted by instance name, so that bank 0, band 0
# and so on come first whatever the hierarchy above them is called.
set macro_halo 40.0
set transform_channel 450.0
set frame_channel 150.0
set averager_channel 150.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        utl::error FLW 501 "no instance of $master_name"
    }
    return [lsort -dictionary $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower left on the site and row grid, rounded toward the core's lower left so
# that a macro flush with the north or east edge stays inside the core, or up
# where a halo above another macro must be kept.
proc put_macro {name x y orient {round_y floor}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set site_width 0.48
    set row_height 3.78
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set rows [expr {($y - $core_y0) / $row_height}]
    set rows [expr {$round_y eq "ceil" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    set y [expr {$core_y0 + $rows * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

lassign [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] bank0 bank1
lassign [macros_of RM_IHPSG13_1P_1024x32_c2_bm_bist] frame0 frame1 frame2 frame3
lassign [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] accum0 accum1 accum2 accum3
set window [macros_of RM_IHPSG13_1P_512x16_c2_bm_bist]

lassign [macro_size $bank0] bank_width bank_height
lassign [macro_size $frame0] frame_width frame_height
lassign [macro_size $accum0] accum_width accum_height
lassign [macro_size $window] window_width window_height

# TRANSFORM GROUP, SOUTH
# The lower row is mirrored so that its pins face the channel above it. No
# signal crosses it, so it takes the wider macros, and the upper row, which
# the wires between the channel and the middle band cross, keeps the widest gaps.
put_macro $bank1 $core_x0 $core_y0 MX
put_macro $frame1 [expr {$core_x1 - $frame_width}] $core_y0 MX
set frame2_x [expr {($core_x0 + $bank_width + $core_x1 - 2 * $frame_width) / 2.0}]
put_macro $frame2 $frame2_x $core_y0 MX

set lower_top [expr {$core_y0 + max($bank_height, $frame_height)}]
set upper_y [expr {$lower_top + $transform_channel}]
put_macro $bank0 $core_x0 $upper_y R0
put_macro $window [expr {$core_x1 - $window_width}] $upper_y R0
set frame0_x [expr {($core_x0 + $bank_width + $core_x1 - $window_width - $frame_width) / 2.0}]
put_macro $frame0 $frame0_x $upper_y R0

# FRAME BUFFER OF BAND 3
# Above the east end of the transform group, pins down toward the engine that
# reads it, as on the five-band chip. The west half of the middle stays open
# for the front end.
set upper_top [expr {$upper_y + max($bank_height, $frame_height, $window_height)}]
put_macro $frame3 [expr {$core_x1 - $frame_width}] [expr {$upper_top + $frame_channel}] R0 ceil

# AVERAGER GROUP, NORTH
set top_y [expr {$core_y1 - $accum_height}]
set second_y [expr {$top_y - $averager_channel - $accum_height}]
put_macro $accum0 $core_x0 $top_y R0
put_macro $accum1 [expr {$core_x1 - $accum_width}] $top_y R0
put_macro $accum2 $core_x0 $second_y MX
put_macro $accum3 [expr {$core_x1 - $accum_width}] $second_y MX

# HALOS
# Rows are cut around each macro, but global placement reads no rows, so the
# halo is also a hard placement blockage.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

source [file join [file dirname [info script]] front_region.tcl]
