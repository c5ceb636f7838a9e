# SUPPLY PAD STRAPS
# Each core supply pad joins the ring of its own net straight across the 30 um
# band. The pads carry their VDD bus outside their VSS bus, so the VDD ring is
# the outer one: on the north and south sides a VDD strap then meets its ring on
# TopMetal2, and a VSS strap passes under the VDD ring on TopMetal1. On the west
# and east sides every strap is on TopMetal2 across the TopMetal1 rings. Strap
# pieces keep clear of the other net's stripes where those reach the rings.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Hooks are sourced inside a procedure, so what via_array reads is global.
set ::top1 [$tech findLayer TopMetal1]
set ::top2 [$tech findLayer TopMetal2]
set ::top_via [$tech findLayer TopVia2]

set pad_depth [expr {round(180.0 * $dbu)}]
set strap_spacing [expr {round(3.0 * $dbu)}]
set min_piece [expr {round(6.0 * $dbu)}]

# Top metal wider than 30 um needs slits, so a strap is cut into pieces of at
# most 24 um with 4 um between them.
set max_piece [expr {round(24.0 * $dbu)}]
set slit [expr {round(4.0 * $dbu)}]
set ::cut_size [expr {round(0.9 * $dbu)}]
set ::cut_spacing [expr {round(1.06 * $dbu)}]
set ::cut_enclosure [expr {round(0.5 * $dbu)}]

# Pad pin and bus depths from the pad's outer edge, and their extent along it
set vdd_pin {141500 156500 7500 72500}
set vss_bus {160000 178000 0 80000}

proc pad_side {inst core} {
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMin]} { return west }
    if {[$box xMin] >= [$core xMax]} { return east }
    if {[$box yMax] <= [$core yMin]} { return south }
    return north
}

# A depth range and an along range of the pad, as a die box
proc pad_box {inst side depth0 depth1 along0 along1 pad_depth} {
    set box [$inst getBBox]
    switch $side {
        west  { return [list [expr {[$box xMin] + $depth0}] [expr {[$box yMin] + $along0}] \
                    [expr {[$box xMin] + $depth1}] [expr {[$box yMin] + $along1}]] }
        east  { return [list [expr {[$box xMax] - $depth1}] [expr {[$box yMin] + $along0}] \
                    [expr {[$box xMax] - $depth0}] [expr {[$box yMin] + $along1}]] }
        south { return [list [expr {[$box xMin] + $along0}] [expr {[$box yMin] + $depth0}] \
                    [expr {[$box xMin] + $along1}] [expr {[$box yMin] + $depth1}]] }
        north { return [list [expr {[$box xMin] + $along0}] [expr {[$box yMax] - $depth1}] \
                    [expr {[$box xMin] + $along1}] [expr {[$box yMax] - $depth0}]] }
    }
}

# The longest ring piece of a net on one side of the core
proc ring_box {net layer side core} {
    set best {}
    set best_length 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
                continue
            }
            set x0 [$sbox xMin]
            set y0 [$sbox yMin]
            set x1 [$sbox xMax]
            set y1 [$sbox yMax]
            switch $side {
                west  { set outside [expr {$x1 <= [$core xMin]}]; set length [expr {$y1 - $y0}] }
                east  { set outside [expr {$x0 >= [$core xMax]}]; set length [expr {$y1 - $y0}] }
                south { set outside [expr {$y1 <= [$core yMin]}]; set length [expr {$x1 - $x0}] }
                north { set outside [expr {$y0 >= [$core yMax]}]; set length [expr {$x1 - $x0}] }
            }
            if {$outside && $length > $best_length} {
                set best [list $x0 $y0 $x1 $y1]
                set best_length $length
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 511 "no $side ring of [$net getName] on [$layer getName]"
    }
    return $best
}

# Shapes of a net on a layer that overlap a box
proc net_shapes {net layer box} {
    lassign $box bx0 by0 bx1 by1
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
                continue
            }
            if {[$sbox xMax] > $bx0 && [$sbox xMin] < $bx1 && [$sbox yMax] > $by0 && [$sbox yMin] < $by1} {
                lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $found
}

# Pieces of the range lo..hi left between blocked ranges
proc free_pieces {lo hi blocked min_piece} {
    set pieces {}
    set start $lo
    foreach range [lsort -integer -index 0 $blocked] {
        lassign $range b0 b1
        if {$b0 - $start >= $min_piece} {
            lappend pieces [list $start [expr {min($b0, $hi)}]]
        }
        set start [expr {max($start, $b1)}]
    }
    if {$hi - $start >= $min_piece} {
        lappend pieces [list $start $hi]
    }
    return $pieces
}

# Boxes of the net's vias on TopVia2 that overlap a box
proc net_cuts {net box} {
    lassign $box bx0 by0 bx1 by1
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {[$sbox xMax] > $bx0 && [$sbox xMin] < $bx1 && [$sbox yMax] > $by0 && [$sbox yMin] < $by1} {
                lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $found
}

# Every edge and via centre on a 10 nm grid, twice the manufacturing grid
proc on_grid {value} {
    return [expr {10 * int(floor($value / 10.0))}]
}

# Pieces of at most max_piece, evenly spread over the range lo..hi with slits between them
proc slit_pieces {lo hi max_piece slit} {
    set count [expr {int(ceil(double($hi - $lo + $slit) / ($max_piece + $slit)))}]
    set width [expr {($hi - $lo - ($count - 1) * $slit) / $count}]
    set pieces {}
    for {set index 0} {$index < $count} {incr index} {
        set start [on_grid [expr {$lo + $index * ($width + $slit)}]]
        set end [expr {$index == $count - 1 ? $hi : [on_grid [expr {$start + $width}]]}]
        lappend pieces [list $start $end]
    }
    return $pieces
}

# A TopVia2 array filling a box
proc via_array {block box} {
    global top1 top2 top_via cut_size cut_spacing cut_enclosure
    lassign $box x0 y0 x1 y1
    set columns [expr {($x1 - $x0 - 20 - 2 * $cut_enclosure + $cut_spacing) / ($cut_size + $cut_spacing)}]
    set rows [expr {($y1 - $y0 - 20 - 2 * $cut_enclosure + $cut_spacing) / ($cut_size + $cut_spacing)}]
    set name "pad_strap_via_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer $top1
        $params setCutLayer $top_via
        $params setTopLayer $top2
        $params setXCutSize $cut_size
        $params setYCutSize $cut_size
        $params setXCutSpacing $cut_spacing
        $params setYCutSpacing $cut_spacing
        $params setXBottomEnclosure $cut_enclosure
        $params setYBottomEnclosure $cut_enclosure
        $params setXTopEnclosure $cut_enclosure
        $params setYTopEnclosure $cut_enclosure
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        set via [odb::dbVia_create $block $name]
        $via setViaParams $params
    }
    return [list $via [on_grid [expr {($x0 + $x1) / 2}]] [on_grid [expr {($y0 + $y1) / 2}]] [expr {$columns * $rows}]]
}

# RING ORDER
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set west_vdd [ring_box $vdd $::top1 west $core]
set west_vss [ring_box $vss $::top1 west $core]
if {[lindex $west_vdd 0] > [lindex $west_vss 0]} {
    utl::error FLW 512 "the VDD ring lies inside the VSS ring; the pad straps need it outside"
}

# STRAPS
set straps 0
set cuts 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net $vdd
        set other $vss
        lassign $vdd_pin depth0 depth1 along0 along1
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net $vss
        set other $vdd
        lassign $vss_bus depth0 depth1 along0 along1
    } else {
        continue
    }
    set side [pad_side $inst $core]
    set vertical [expr {$side in {north south}}]
    set ring_layer [expr {$vertical ? $::top2 : $::top1}]
    set ring [ring_box $net $ring_layer $side $core]
    set outer_ring [expr {$net eq $vdd}]
    if {$vertical && !$outer_ring} {
        set strap_layer $::top1
    } else {
        set strap_layer $::top2
    }

    # Strap box from the pad's pin or bus to the far edge of its ring
    lassign [pad_box $inst $side $depth0 $depth1 $along0 $along1 $pad_depth] px0 py0 px1 py1
    lassign $ring rx0 ry0 rx1 ry1
    switch $side {
        west  { set strap [list $px0 $py0 $rx1 $py1] }
        east  { set strap [list $rx0 $py0 $px1 $py1] }
        south { set strap [list $px0 $py0 $px1 $ry1] }
        north { set strap [list $px0 $ry0 $px1 $py1] }
    }

    # Gaps around the other net's shapes in the band between pad and core
    lassign $strap sx0 sy0 sx1 sy1
    if {$vertical} {
        set band [list $sx0 [expr {min($sy0, $sy1)}] $sx1 $sy1]
    } else {
        set band $strap
    }
    # Stripe ends of either net keep 3 um from the strap, since a narrower gap
    # breaks the top metals' spacing and a joint would make them too wide.
    # The ring of the strap's own net, long along the pad row, is its target.
    set blocked {}
    set shapes [net_shapes $other $strap_layer $band]
    foreach shape [net_shapes $net $strap_layer $band] {
        lassign $shape ox0 oy0 ox1 oy1
        if {($vertical ? $ox1 - $ox0 : $oy1 - $oy0) < round(100.0 * $dbu)} {
            lappend shapes $shape
        }
    }
    foreach shape $shapes {
        lassign $shape ox0 oy0 ox1 oy1
        if {$vertical} {
            lappend blocked [list [expr {$ox0 - $strap_spacing}] [expr {$ox1 + $strap_spacing}]]
        } else {
            lappend blocked [list [expr {$oy0 - $strap_spacing}] [expr {$oy1 + $strap_spacing}]]
        }
    }
    set pieces {}
    foreach free [free_pieces [expr {$vertical ? $sx0 : $sy0}] [expr {$vertical ? $sx1 : $sy1}] $blocked $min_piece] {
        lappend pieces {*}[slit_pieces {*}$free $max_piece $slit]
    }
    if {![llength $pieces]} {
        utl::error FLW 513 "no room for the strap of [$inst getName]"
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
        lassign $piece lo hi
        if {$vertical} {
            set box [list $lo $sy0 $hi $sy1]
            set ring_overlap [list $lo $ry0 $hi $ry1]
        } else {
            set box [list $sx0 $lo $sx1 $hi]
            set ring_overlap [list $rx0 $lo $rx1 $hi]
        }
        lassign $box bx0 by0 bx1 by1
        odb::dbSBox_create $swire $strap_layer $bx0 $by0 $bx1 $by1 STRIPE
        incr straps

        # Vias where the strap changes layer: at the ring, and at the VSS bus of a west or east pad
        set via_boxes {}
        if {$strap_layer ne $ring_layer} {
            lappend via_boxes $ring_overlap
        }
        if {!$vertical && $net eq $vss} {
            lassign [pad_box $inst $side $depth0 $depth1 $along0 $along1 $pad_depth] vx0 vy0 vx1 vy1
            lappend via_boxes [list $vx0 $lo $vx1 $hi]
        }
        # The grid's own vias where a stripe meets the ring stay, and the
        # strap's vias fill the room beside them.
        foreach via_box $via_boxes {
            lassign $via_box vx0 vy0 vx1 vy1
            set taken {}
            foreach cut_box [net_cuts $net $via_box] {
                lassign $cut_box cx0 cy0 cx1 cy1
                if {$vertical} {
                    lappend taken [list [expr {$cx0 - $::cut_spacing}] [expr {$cx1 + $::cut_spacing}]]
                } else {
                    lappend taken [list [expr {$cy0 - $::cut_spacing}] [expr {$cy1 + $::cut_spacing}]]
                }
            }
            set span [expr {$vertical ? [list $vx0 $vx1] : [list $vy0 $vy1]}]
            foreach part [free_pieces {*}$span $taken [expr {2 * $::cut_size + $::cut_spacing}]] {
                lassign $part lo hi
                set part_box [expr {$vertical ? [list $lo $vy0 $hi $vy1] : [list $vx0 $lo $vx1 $hi]}]
                lassign [via_array $block $part_box] via x y count
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr cuts $count
            }
        }
    }
    set width 0
    foreach piece $pieces {
        incr width [expr {[lindex $piece 1] - [lindex $piece 0]}]
    }
    puts [format "pad strap %-16s %-5s %s %2d pieces, %7.1f um wide" [$inst getName] $side \
        [$strap_layer getName] [llength $pieces] [expr {$width / double($dbu)}]]
}
puts "Pad straps: $straps pieces, $cuts TopVia2 cuts"
