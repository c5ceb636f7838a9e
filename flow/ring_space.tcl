# CORE RING SPACE
# Metal-only step on the routed database. The two core rings are 9 um wide
# and 3 um apart, and on the north and south sides both are TopMetal2, where
# the kit's rule TM2.bR asks for 5 um beside a line over 5 um wide along a run
# of more than 50 um. Each ring wire of such a pair gives up the strip of its
# facing edge that the space lacks, half from each, so cells, signal wires and
# every via stay in place. The vias on the rings keep their full 9 um, so they
# stand out of the trimmed edge by at most their own 16 um, far below the run.
# A database whose rings already keep the space passes through unchanged.
read_db $::env(RINGS_ROUTED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer TopMetal2]

set rule_space [expr {round(5.0 * $dbu)}]
set rule_width [expr {round(5.0 * $dbu)}]
set rule_run [expr {round(50.0 * $dbu)}]
set grid [expr {round(0.01 * $dbu)}]

# RING WIRES
set rings {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 592 "no supply net $name"
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getWireShapeType] eq "RING"} {
                lappend rings [list $name $swire $sbox]
            }
        }
    }
}
if {[llength $rings] == 0} {
    utl::error FLW 593 "no ring wires on TopMetal2"
}

# FACING PAIRS
# Two ring wires of different nets face each other across a gap along x or y.
# Each one's new box is kept by its sbox, so that a wire between two others
# gives up a strip on each side.
set trims [dict create]
set pairs 0
foreach first $rings {
    lassign $first first_net first_swire first_box
    foreach second $rings {
        lassign $second second_net second_swire second_box
        if {$first_net ne "VDD" || $second_net ne "VSS"} {
            continue
        }
        set a [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
        set b [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$run_x > $rule_run && $by0 >= $ay1} {
            set side {a top b bottom}
            set gap [expr {$by0 - $ay1}]
        } elseif {$run_x > $rule_run && $ay0 >= $by1} {
            set side {a bottom b top}
            set gap [expr {$ay0 - $by1}]
        } elseif {$run_y > $rule_run && $bx0 >= $ax1} {
            set side {a right b left}
            set gap [expr {$bx0 - $ax1}]
        } elseif {$run_y > $rule_run && $ax0 >= $bx1} {
            set side {a left b right}
            set gap [expr {$ax0 - $bx1}]
        } else {
            continue
        }
        set widths [list [expr {min($ax1 - $ax0, $ay1 - $ay0)}] [expr {min($bx1 - $bx0, $by1 - $by0)}]]
        if {$gap >= $rule_space || [tcl::mathfunc::max {*}$widths] < $rule_width} {
            continue
        }

        # Half the shortfall from each wire, rounded up to the 10 nm grid
        set strip [expr {(($rule_space - $gap + 1) / 2 + $grid - 1) / $grid * $grid}]
        foreach {which edge} $side {
            set box [expr {$which eq "a" ? $first_box : $second_box}]
            set swire [expr {$which eq "a" ? $first_swire : $second_swire}]
            if {[dict exists $trims $box]} {
                lassign [dict get $trims $box] swire cut
            } else {
                set cut [dict create]
            }
            dict set cut $edge $strip
            dict set trims $box [list $swire $cut]
        }
        incr pairs
        puts [format "Ring pair VDD (%.2f %.2f %.2f %.2f) and VSS (%.2f %.2f %.2f %.2f): %.2f um apart over %.1f um, %.2f um off each facing edge" \
            {*}[lmap value [concat $a $b] {expr {$value / double($dbu)}}] [expr {$gap / double($dbu)}] \
            [expr {max($run_x, $run_y) / double($dbu)}] [expr {$strip / double($dbu)}]]
    }
}

# OWN-NET METAL ON TOPMETAL2
# Wire boxes and the TopMetal2 boxes of vias, for the gaps that a trim leaves.
proc net_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $layer} {
                    lappend boxes [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            lassign [$sbox getViaXY] vx vy
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list $sbox [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                        [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
                }
            }
        }
    }
    return $boxes
}

# TRIM
# The wire is drawn again with its old type and the trimmed box. Where the
# net's own vias and straps cover the removed strip, a piece of the strip
# between two of them, or between one and the wire's end, is kept when it is
# shorter than the layer's spacing, since a notch there would break it.
set min_space [$layer getSpacing]
set kept 0
foreach box [dict keys $trims] {
    lassign [dict get $trims $box] swire cut
    set net [$swire getNet]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set strips {}
    dict for {edge strip} $cut {
        switch $edge {
            bottom { lappend strips [list x $x0 $y0 $x1 [expr {$y0 + $strip}]]; incr y0 $strip }
            top { lappend strips [list x $x0 [expr {$y1 - $strip}] $x1 $y1]; incr y1 -$strip }
            left { lappend strips [list y $x0 $y0 [expr {$x0 + $strip}] $y1]; incr x0 $strip }
            right { lappend strips [list y [expr {$x1 - $strip}] $y0 $x1 $y1]; incr x1 -$strip }
        }
    }
    if {min($x1 - $x0, $y1 - $y0) < $rule_width} {
        utl::error FLW 594 "a trimmed ring wire would be under 5 um wide"
    }

    # Pieces of each strip along its edge: covered by other metal of the net, or free
    set fills {}
    foreach strip $strips {
        lassign $strip axis sx0 sy0 sx1 sy1
        set covered {}
        foreach other [net_boxes $net $layer] {
            lassign $other owner ox0 oy0 ox1 oy1
            if {$owner eq $box || $ox1 <= $sx0 || $ox0 >= $sx1 || $oy1 <= $sy0 || $oy0 >= $sy1} {
                continue
            }
            if {$axis eq "x"} {
                lappend covered [list [expr {max($ox0, $sx0)}] [expr {min($ox1, $sx1)}]]
            } else {
                lappend covered [list [expr {max($oy0, $sy0)}] [expr {min($oy1, $sy1)}]]
            }
        }
        set start [expr {$axis eq "x" ? $sx0 : $sy0}]
        set end [expr {$axis eq "x" ? $sx1 : $sy1}]
        set free_from $start
        foreach range [concat [lsort -integer -index 0 $covered] [list [list $end $end]]] {
            lassign $range lo hi
            if {$lo > $free_from && $lo - $free_from < $min_space} {
                lappend fills [expr {$axis eq "x" ? [list $free_from $sy0 $lo $sy1] : [list $sx0 $free_from $sx1 $lo]}]
            }
            set free_from [expr {max($free_from, $hi)}]
        }
    }

    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 RING
    foreach fill $fills {
        odb::dbSBox_create $swire $layer {*}$fill RING
        incr kept
        puts [format "Ring strip kept on [$net getName] at (%.2f %.2f %.2f %.2f), a gap under the %.2f um spacing" \
            {*}[lmap value $fill {expr {$value / double($dbu)}}] [expr {$min_space / double($dbu)}]]
    }
}
puts "Ring space: [llength $rings] ring wires on TopMetal2, $pairs pairs under 5 um, [dict size $trims] wires trimmed, $kept strips kept"

write_db $::env(RINGS_DB)
