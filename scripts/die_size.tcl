#!/usr/bin/env tclsh
# Usage: tclsh scripts/die_size.tcl ?cell_area_um2? ?num_bands?
# The default is the standard-cell area of the routed chip at RTL freeze, with
# scan, clock tree and repair buffers, and without fillers and decaps.

# INPUTS
set cell_area_placed [expr {[llength $argv] > 0 ? [lindex $argv 0] : 782000.0}]
set num_bands       [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
set utilization     0.52
set aspect          1.40    ;# die height over die width
set seal_ring       70.0
set bond_pad        70.0
set pad_depth       180.0
set pad_width       80.0
set core_ring       30.0
set halo            40.0
set north_signals   20.0    ;# channel between the halos of the upper averager pair
set channel_cells   15452   ;# transform cells of the first synthesis, less averager, accumulators and host port
set decimator_cells 2570
set synth_cells     39180

# MACRO SIZES
set lef_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef]

proc macro_size {lef_dir name} {
    set handle [open [file join $lef_dir RM_IHPSG13_${name}_c2_bm_bist.lef]]
    set text [read $handle]
    close $handle
    regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
    return [list $width $height]
}

set macro_count [dict create 1P_1024x32 $num_bands 2P_512x32 2 1P_512x64 $num_bands 1P_512x16 1]
set macro_area 0.0
dict for {name count} $macro_count {
    lassign [macro_size $lef_dir $name] width height
    set size($name) [list $width $height]
    set macro_area [expr {$macro_area + $count * $width * $height}]
    puts [format "macro %-11s %2d x %7.2f x %7.2f um" $name $count $width $height]
}

# CORE AREA
set core_area [expr {($cell_area_placed + $macro_area) / $utilization}]

# The upper averager pair sets the narrowest core: two macros side by side and
# the gap between their halos, through which the north pads' signals pass.
lassign $size(1P_512x64) accum_width accum_height
set min_core_width [expr {2.0 * $accum_width + 2.0 * $halo + $north_signals}]
puts [format "min_core_width_um     %.1f" $min_core_width]

# Die = core + 2 x edge, height = aspect x width, so the core width solves a quadratic.
set edge [expr {$seal_ring + $bond_pad + $pad_depth + $core_ring}]
set a $aspect
set b [expr {2.0 * $edge * ($aspect - 1.0)}]
set c [expr {-$core_area}]
set core_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {$core_area / $core_width}]
if {$core_width < $min_core_width} {
    puts [format "core width %.0f um is below the %.0f um floor" $core_width $min_core_width]
    set core_width $min_core_width
    set core_height [expr {($core_width + 2.0 * $edge) * $aspect - 2.0 * $edge}]
}
set die_width [expr {$core_width + 2.0 * $edge}]
set die_height [expr {$core_height + 2.0 * $edge}]

puts [format "macro_area_mm2        %.3f" [expr {$macro_area / 1e6}]]
puts [format "cell_area_placed_mm2  %.3f" [expr {$cell_area_placed / 1e6}]]
puts [format "core_area_mm2         %.3f" [expr {$core_area / 1e6}]]
puts [format "core_um               %.0f x %.0f" $core_width $core_height]
puts [format "die_um                %.0f x %.0f" $die_width $die_height]

# Round the die width to the nearest 10 um, so that both die sides and the pad rows are
# whole microns and the utilization stays within a few tenths of a point of its target.
# The core's lower left sits on the site and row grids, and its far sides keep the same edge.
set die_width [expr {10.0 * round($die_width / 10.0)}]
set core_x [expr {0.48 * round($edge / 0.48)}]
set core_y [expr {3.78 * round($edge / 3.78)}]
while {0.48 * floor(($die_width - $core_x - $edge) / 0.48) < $min_core_width} {
    set die_width [expr {$die_width + 10.0}]
}
set die_height [expr {$aspect * $die_width}]
set core_width [expr {0.48 * floor(($die_width - $core_x - $edge) / 0.48)}]
set core_height [expr {3.78 * floor(($die_height - $core_y - $edge) / 3.78)}]
puts [format "die_rounded_um        %.0f x %.0f" $die_width $die_height]
puts [format "core_box_um           %.2f %.2f %.2f %.2f" $core_x $core_y \
    [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "core_rounded_um       %.2f x %.2f" $core_width $core_height]
puts [format "rows                  %d" [expr {int(round($core_height / 3.78))}]]
puts [format "die_aspect            %.3f" [expr {$die_height / $die_width}]]
puts [format "die_area_um2          %.0f" [expr {$die_width * $die_height}]]
puts [format "utilization_pct       %.1f" [expr {100.0 * ($cell_area_placed + $macro_area) / ($core_width * $core_height)}]]

# MACRO ROWS ACROSS THE CORE
lassign $size(1P_512x64) accum_width accum_height
lassign $size(1P_1024x32) frame_width frame_height
lassign $size(2P_512x32) bank_width bank_height
lassign $size(1P_512x16) window_width window_height
set north_gap [expr {$core_width - 2.0 * $accum_width}]
set upper_row [expr {$bank_width + 2.0 * $frame_width + 2.0 * $halo}]
set lower_row [expr {$bank_width + $frame_width + $window_width + 2.0 * $halo}]
puts [format "north_pair_gap_um     %.0f" $north_gap]
puts [format "transform_upper_row   %.0f um of %.0f" $upper_row $core_width]
puts [format "transform_lower_row   %.0f um of %.0f" $lower_row $core_width]

# HEIGHT BUDGET
set channel 450.0
set averager_channel 150.0
set transform_group [expr {2.0 * $frame_height + $channel}]
set averager_group [expr {2.0 * $accum_height + $averager_channel}]
set middle_band [expr {$core_height - $transform_group - $averager_group - 2.0 * $halo}]
puts [format "transform_group_um    %.0f" $transform_group]
puts [format "averager_group_um     %.0f" $averager_group]
puts [format "middle_band_um        %.0f" $middle_band]

# FIVE BANDS
# Band 3 and 4's frame buffers stand in a row of their own above the east half
# of the transform group, and the fifth accumulator below the east averager
# pair. The front end takes the open core west of them.
if {$num_bands == 5} {
    set frame_channel 150.0
    set frame_row_top [expr {$transform_group + $frame_channel + $frame_height}]
    set east_stack [expr {$frame_row_top + $halo + 3.0 * $accum_height + 2.0 * $averager_channel}]
    set front_width [expr {$core_width - 2.0 * $frame_width - 2.0 * $halo}]
    set bank_top [expr {$frame_height + $channel + $bank_height}]
    set front_height [expr {$core_height - $averager_group - $bank_top - 2.0 * $halo}]
    puts [format "frame_row_top_um      %.0f" $frame_row_top]
    puts [format "east_stack_um         %.0f of %.0f" $east_stack $core_height]
    puts [format "front_end_area_um     %.0f x %.0f" $front_width $front_height]
}

# TRANSFORM CHANNEL DENSITY
set area_per_cell [expr {$cell_area_placed / $synth_cells}]
set channel_rows [expr {($channel - 2.0 * $halo) * $core_width}]
foreach {label cells} [list without_decimator $channel_cells with_decimator [expr {$channel_cells + $decimator_cells}]] {
    set channel_density [expr {$cells * $area_per_cell / $channel_rows}]
    puts [format "channel_density_pct   %.0f %s" [expr {100.0 * $channel_density}] $label]
}

# PAD EDGES
set pad_row_width [expr {$die_width - 2.0 * ($seal_ring + $bond_pad + $pad_depth)}]
set pad_row_height [expr {$die_height - 2.0 * ($seal_ring + $bond_pad + $pad_depth)}]
foreach {side count length} [list west 22 $pad_row_height east 30 $pad_row_height \
        north 12 $pad_row_width south 4 $pad_row_width] {
    set spare [expr {$length - $count * $pad_width}]
    puts [format "pads_%-5s %2d pads, %4.0f um row, %4.0f um spare, %5.1f um a gap" \
        $side $count $length $spare [expr {$spare / ($count + 1)}]]
}
