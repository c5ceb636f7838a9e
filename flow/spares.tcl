# SPARE CELLS
# Groups of spare gates and flops for metal-only changes. They go in after
# global placement and are fixed, so that repair and legalization work round
# them. Every input is tied low through a tie cell and every output is left
# open. The flops' clocks are the exception: they join the core clock before
# the tree is built, because sign-off wants a clock on every register clock
# pin, and a flop taken into use then needs no clock tree change. Held in
# reset, they stay out of the scan chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_mix {
    sg13g2_dfrbp_1 3
    sg13g2_nand2_1 4
    sg13g2_nor2_1 3
    sg13g2_inv_1 4
    sg13g2_and2_1 2
    sg13g2_or2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_mux2_1 2
    sg13g2_xor2_1 1
    sg13g2_buf_2 2
    sg13g2_dlygate4sd3_1 1
}
set tie_fanout 8
set group_reach [expr {round(250.0 * $dbu)}]
set group_gain 1
set grid_pitch [expr {round(40.0 * $dbu)}]
set group_width [expr {round(48.0 * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]

# ROWS
# The flow sources this file inside a procedure, so the two procedures below
# share their tables through the global namespace.
set ::spare_rows {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] $row]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set ::spare_site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $::spare_rows]]

proc row_covering {y x0 x1} {
    if {![dict exists $::spare_rows $y]} {
        return ""
    }
    foreach segment [dict get $::spare_rows $y] {
        lassign $segment left right row
        if {$left <= $x0 && $x1 <= $right} {
            return $row
        }
    }
    return ""
}

# BLOCKED AREAS
# Macros, their halos and every placement blockage, the trunk root's among them.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# CORE CLOCK
# The net that clocks the most registers before the tree is built.
set clock_loads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict incr clock_loads [[$clock_pin getNet] getName]
    }
}
set core_clock ""
set core_clock_loads 0
dict for {net_name loads} $clock_loads {
    if {$loads > $core_clock_loads} {
        set core_clock $net_name
        set core_clock_loads $loads
    }
}
set core_clock_net [$block findNet $core_clock]
utl::info FLW 570 "spare flops join the clock net $core_clock of $core_clock_loads registers"

# MIX
set group_cells {}
set group_inputs 0
set group_span 0
foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 560 "spare cell $master_name is not in the library"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend group_cells $master
        set group_span [expr {$group_span + [$master getWidth]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr group_inputs
            }
        }
    }
}
set tie_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set group_ties [expr {($group_inputs + $tie_fanout - 1) / $tie_fanout}]
set group_span [expr {$group_span + $group_ties * [$tie_master getWidth]}]
set group_rows [expr {($group_span + $group_width - 1) / $group_width + 1}]
utl::info FLW 561 "spare group: [llength $group_cells] cells, $group_inputs inputs on $group_ties tie cells, $group_rows rows"

# CANDIDATE PLACES
# A group may stand where its rows are whole and it keeps clear of macros,
# their 40 um halos and blockages, so that none lands in a channel between
# macros or in the trunk root's blockage.
set candidates {}
for {set x [expr {[$core xMin] + $grid_pitch / 2}]} {$x < [$core xMax]} {incr x $grid_pitch} {
    foreach y0 $row_ys {
        if {($y0 - [$core yMin]) % ($grid_pitch / $row_height * $row_height) != 0} {
            continue
        }
        set x0 [expr {$x - $group_width / 2}]
        set x1 [expr {$x + $group_width / 2}]
        set y1 [expr {$y0 + $group_rows * $row_height}]
        set whole 1
        for {set r 0} {$r < $group_rows} {incr r} {
            if {[row_covering [expr {$y0 + $r * $row_height}] $x0 $x1] eq ""} {
                set whole 0
                break
            }
        }
        if {!$whole} {
            continue
        }
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$x0 - $clearance < $bx1 && $bx0 < $x1 + $clearance && $y0 - $clearance < $by1 && $by0 < $y1 + $clearance} {
                set whole 0
                break
            }
        }
        if {$whole} {
            lappend candidates [list $x [expr {($y0 + $y1) / 2}] $y0]
        }
    }
}
utl::info FLW 562 "spare group places: [llength $candidates] candidates"

# REGISTERS
# Counted in bins, then covered greedily: each new group goes where it reaches
# the most registers that no group reaches yet, until every register that some
# place can reach has a group.
set bins {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    lassign [$inst getLocation] ix iy
    set key [list [expr {$ix / $grid_pitch}] [expr {$iy / $grid_pitch}]]
    dict incr bins $key
    lappend registers [list [$inst getName] $ix $iy]
}
set reach_of {}
set index 0
foreach candidate $candidates {
    lassign $candidate cx cy
    set reached {}
    dict for {key count} $bins {
        lassign $key bx by
        set dx [expr {($bx + 0.5) * $grid_pitch - $cx}]
        set dy [expr {($by + 0.5) * $grid_pitch - $cy}]
        if {$dx * $dx + $dy * $dy <= double($group_reach) * $group_reach} {
            lappend reached $key
        }
    }
    dict set reach_of $index $reached
    incr index
}
set uncovered $bins
set groups {}
while {[dict size $uncovered] > 0} {
    set best -1
    set best_count 0
    dict for {index reached} $reach_of {
        set count 0
        foreach key $reached {
            if {[dict exists $uncovered $key]} {
                incr count [dict get $uncovered $key]
            }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
    }
    if {$best < 0 || $best_count < $group_gain} {
        set left 0
        dict for {key count} $uncovered {
            incr left $count
        }
        utl::info FLW 563 "$left registers lie beyond the reach of every group"
        break
    }
    set chosen [lindex $candidates $best]
    lappend groups $chosen
    foreach key [dict get $reach_of $best] {
        dict unset uncovered $key
    }
    lassign $chosen chosen_x chosen_y
    dict for {index reached} $reach_of {
        lassign [lindex $candidates $index] cx cy
        if {abs($cx - $chosen_x) < $group_width + $clearance && abs($cy - $chosen_y) < $group_rows * $row_height + $clearance} {
            dict unset reach_of $index
        }
    }
}

# PLACEMENT AND TIES
proc place_fixed {inst x y row} {
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($x - $origin) / $::spare_site_width) * $::spare_site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return [expr {$x + [[$inst getMaster] getWidth]}]
}

set spare_count 0
set spare_area 0
set dont_touch_cells {}
set dont_touch_nets {}
set group_index 0
foreach group $groups {
    lassign $group cx cy y0
    set name [format "spare_g%02d" $group_index]
    set x0 [expr {$cx - $group_width / 2}]
    set cursor $x0
    set row_index 0
    set row [row_covering $y0 $x0 [expr {$x0 + $group_width}]]
    set tie_net ""
    set tie_loads $tie_fanout
    set placed_ties 0
    set ties {}
    set cells {}
    set type_count {}
    foreach master [concat $group_cells [lrepeat $group_ties $tie_master]] {
        if {$cursor + [$master getWidth] > $x0 + $group_width} {
            incr row_index
            set cursor $x0
            set row [row_covering [expr {$y0 + $row_index * $row_height}] $x0 [expr {$x0 + $group_width}]]
        }
        if {$master eq $tie_master} {
            set inst_name "${name}_tie_$placed_ties"
            set inst [lindex $ties $placed_ties]
            incr placed_ties
        } else {
            set type [string map {sg13g2_ ""} [$master getName]]
            dict incr type_count $type
            set inst_name "${name}_${type}_[expr {[dict get $type_count $type] - 1}]"
            set inst [odb::dbInst_create $block $master $inst_name]
            lappend cells $inst
        }
        set cursor [place_fixed $inst $cursor $y0 $row]
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        if {$master eq $tie_master} {
            lappend dont_touch_cells $inst_name
            continue
        }
        if {![$master isSequential]} {
            lappend dont_touch_cells $inst_name
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $core_clock_net
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {$tie_loads == $tie_fanout} {
                set tie_index [llength $ties]
                set tie [odb::dbInst_create $block $tie_master "${name}_tie_$tie_index"]
                lappend ties $tie
                set tie_net_name "${name}_low_$tie_index"
                set tie_net [odb::dbNet_create $block $tie_net_name]
                [$tie findITerm L_LO] connect $tie_net
                lappend dont_touch_nets $tie_net_name
                set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
        }
    }
    utl::info FLW 564 [format "%s at (%.1f, %.1f) um: %d cells and %d tie cells" $name \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $cells] [llength $ties]]
    incr group_index
}

# REVISION FIELD
# Each bit's tie cell gets a partner of the other kind beside it, so that a
# bit changes by its metal connection alone.
set revision_bits 0
set revision_places {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![string match {u_core.u_host.u_regs.u_revision.g_bit*} $inst_name]} {
        continue
    }
    set master [$inst getMaster]
    if {$master ne $tie_master && $master ne $high_master} {
        continue
    }
    set partner_master [expr {$master eq $tie_master ? $high_master : $tie_master}]
    regexp {g_bit\\?\[([0-9]+)\\?\]} $inst_name -> bit
    lassign [$inst getLocation] ix iy
    set y [lindex $row_ys 0]
    foreach row_y $row_ys {
        if {$row_y <= $iy} {
            set y $row_y
        }
    }
    set width [expr {[$master getWidth] + [$partner_master getWidth]}]
    set row [row_covering $y $ix [expr {$ix + $width}]]
    if {$row eq ""} {
        utl::error FLW 565 "no whole row for revision bit $bit at [expr {double($ix) / $dbu}] um"
    }
    set partner_name "u_core.u_host.u_regs.u_revision.g_bit\\\[$bit\\\].metal_[expr {$master eq $tie_master ? "high" : "low"}]"
    # Pairs whose ties global placement put together go side by side.
    set slot [expr {$ix / $width}]
    while {[lsearch -exact $revision_places [list $y $slot]] >= 0} {
        incr slot
    }
    lappend revision_places [list $y $slot]
    set ix [expr {$slot * $width}]
    set partner [odb::dbInst_create $block $partner_master $partner_name]
    set next [place_fixed $inst $ix $y $row]
    place_fixed $partner $next $y $row
    lappend dont_touch_cells $inst_name $partner_name
    set pin [expr {$master eq $tie_master ? "L_LO" : "L_HI"}]
    lappend dont_touch_nets [[[$inst findITerm $pin] getNet] getName]
    incr revision_bits
}
if {$revision_bits != 4} {
    utl::error FLW 566 "found $revision_bits revision bit tie cells, not 4"
}

global_connect
foreach name $dont_touch_cells {
    set_dont_touch [get_cells $name]
}
foreach name $dont_touch_nets {
    set_dont_touch [get_nets $name]
}

# REACH
# The farthest register from its nearest group, by unit.
set farthest {}
foreach register $registers {
    lassign $register reg_name rx ry
    set nearest 1e18
    foreach group $groups {
        lassign $group cx cy
        set d [expr {hypot($rx - $cx, $ry - $cy)}]
        if {$d < $nearest} {
            set nearest $d
        }
    }
    set unit [join [lrange [lrange [split $reg_name .] 0 end-1] 0 2] .]
    if {![dict exists $farthest $unit] || [dict get $farthest $unit] < $nearest} {
        dict set farthest $unit $nearest
    }
}
dict for {unit distance} $farthest {
    utl::info FLW 567 [format "spare reach %-36s %6.1f um" $unit [expr {$distance / $dbu}]]
}
utl::info FLW 568 [format "spare cells: %d in %d groups, %.1f um2, revision partners %d" \
    $spare_count [llength $groups] [expr {double($spare_area) / $dbu / $dbu}] $revision_bits]
