# CLOCK TRUNK VIAS
# Every via of the trunk from the pad to the first buffers gets a second cut.
# Only the trunk is drawn again, and the router moves a neighbour if needed.
set build $::env(LACEWING_BUILD)
set routed_db $::env(TRUNK_ROUTED_DB)
set trunk_db $::env(TRUNK_DB)

read_db $routed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk [[[$block findInst u_pad_adc_clk] findITerm p2c] getNet]

# TRUNK RULE SPACING
# Every landing keeps the spacing of the trunk's own rule, which is wider than
# the LEF's, to every shape of another net on its layer.
set rule_spacing [dict create]
foreach layer_rule [[$trunk getNonDefaultRule] getLayerRules] {
    dict set rule_spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
}
if {[dict size $rule_spacing] == 0} {
    utl::error FLW 535 "the trunk [$trunk getName] has no non-default rule with a spacing"
}
puts "Clock trunk [$trunk getName]: rule [[$trunk getNonDefaultRule] getName], spacing [join [lmap {name spacing} $rule_spacing {format "%s %.3f um" $name [expr {$spacing / 1000.0}]}] {, }]"

# TRUNK WIRING
# Each step of the wire is kept in a list, with the point where it stands, so
# that every via can be drawn again in place.
proc read_wire {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set steps {}
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode {
            0 { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
            1 { lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            2 { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            3 { lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            4 {
                set point [$decoder getPoint]
                lappend steps [list point [$decoder getJunctionId] {*}$point]
            }
            5 {
                set point [lrange [$decoder getPoint_ext] 0 1]
                lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            6 { lappend steps [list via [$decoder getJunctionId] [$decoder getVia] {*}$point] }
            7 { lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia] {*}$point] }
            8 { lappend steps [list rect {*}[$decoder getRect]] }
            9 { lappend steps [list iterm [$decoder getITerm]] }
            10 { lappend steps [list bterm [$decoder getBTerm]] }
        }
    }
    return $steps
}

proc cut_count {via} {
    set cuts 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
        }
    }
    return $cuts
}

proc via_box {via layer x y} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
}

proc box_inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer a0 b0 a1 b1
    expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}
}

# NEIGHBOURS OF THE TRUNK
proc box_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    expr {hypot($dx, $dy)}
}

proc via_layer_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                               [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# A via shape of the wire iterator is the via's whole box, so its origin is
# found from the via's own box.
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set bbox [$via getBBox]
            lappend boxes {*}[via_layer_boxes $via [expr {[$shape xMin] - [$bbox xMin]}] \
                                  [expr {[$shape yMin] - [$bbox yMin]}]]
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

proc net_shapes {net} {
    set boxes [wire_boxes $net]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            set bbox [$via getBBox]
            lappend boxes {*}[via_layer_boxes $via [expr {[$sbox xMin] - [$bbox xMin]}] [expr {[$sbox yMin] - [$bbox yMin]}]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Every shape of another net, cell pin or obstruction in the window, by layer,
# as {x0 y0 x1 y1 owner instance}.
proc neighbour_shapes {block trunk window} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {$net eq $trunk} {
            continue
        }
        foreach box [net_shapes $net] {
            set rect [lrange $box 1 4]
            if {[box_distance $rect $window] == 0} {
                dict lappend shapes [lindex $box 0] [list {*}$rect "net [$net getName]" {}]
            }
        }
    }
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[box_distance [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $window] > 0} {
            continue
        }
        set geometry {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $trunk} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend geometry $box "pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        foreach box [[$inst getMaster] getObstructions] {
            lappend geometry $box "obstruction of [$inst getName]"
        }
        set transform [$inst getTransform]
        foreach {box owner} $geometry {
            if {[[$box getTechLayer] getType] ne "ROUTING"} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            if {[box_distance $rect $window] == 0} {
                dict lappend shapes [[$box getTechLayer] getName] [list {*}$rect $owner [$inst getName]]
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[box_distance $rect $window] == 0} {
            dict lappend shapes [[$box getTechLayer] getName] [list {*}$rect "placement obstruction" {}]
        }
    }
    return $shapes
}

# Nearest neighbour of a trunk box, as {distance owner}. A box that lies
# inside a pin of a trunk cell is not held to that cell's own pins and
# obstructions, whose spacing the cell layout fixes.
proc clearance {layer rect} {
    global neighbours own_pins
    set exempt {}
    foreach pin $own_pins {
        if {[lindex $pin 0] eq $layer && [box_inside $rect [lrange $pin 1 4]]} {
            lappend exempt [lindex $pin 5]
        }
    }
    set best [list Inf {}]
    if {[dict exists $neighbours $layer]} {
        foreach shape [dict get $neighbours $layer] {
            if {[lindex $shape 5] ne {} && [lindex $shape 5] in $exempt} {
                continue
            }
            set distance [box_distance $rect [lrange $shape 0 3]]
            if {$distance < [lindex $best 0]} {
                set best [list $distance [lindex $shape 4]]
            }
        }
    }
    return $best
}

# PIN SHAPES
# A second cut on a cell pin must land inside the pin, so the pin shapes of
# the trunk's cells are collected per layer.
set pin_boxes [dict create]
set own_pins {}
foreach iterm [$trunk getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            dict lappend pin_boxes [[$box getTechLayer] getName] \
                [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend own_pins [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] \
                                  [$rect xMax] [$rect yMax] [[$iterm getInst] getName]]
        }
    }
}

# The window holds every shape that a landing could come within the rule's
# spacing of, since each landing reaches under a micron from its trunk point.
set window {Inf Inf -Inf -Inf}
foreach box [wire_boxes $trunk] {
    lassign $box name x0 y0 x1 y1
    lassign $window a0 b0 a1 b1
    set window [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
}
set margin [expr {[tcl::mathfunc::max {*}[dict values $rule_spacing]] + 1000}]
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set neighbours [neighbour_shapes $block $trunk $window]

# WIRE DIRECTIONS AT EACH POINT
# A second cut goes preferably along a trunk wire that leaves the via, so that
# its landing lies on that wire.
set steps [read_wire $trunk]
set leaving [dict create]
set last {}
set layer {}
foreach step $steps {
    set args [lassign $step kind]
    switch $kind {
        path - junction - short - virtual {
            set layer [lindex $args [expr {$kind eq "path" ? 0 : 1}]]
            set last {}
        }
        point - point_ext {
            set here [lrange $args 1 2]
            if {$last ne {}} {
                lassign $last x0 y0
                lassign $here x1 y1
                set name [$layer getName]
                if {$x1 > $x0} { dict lappend leaving "$name $x0 $y0" L; dict lappend leaving "$name $x1 $y1" R }
                if {$x1 < $x0} { dict lappend leaving "$name $x0 $y0" R; dict lappend leaving "$name $x1 $y1" L }
                if {$y1 > $y0} { dict lappend leaving "$name $x0 $y0" B; dict lappend leaving "$name $x1 $y1" T }
                if {$y1 < $y0} { dict lappend leaving "$name $x0 $y0" T; dict lappend leaving "$name $x1 $y1" B }
            }
            set last $here
        }
        tech_via - via {
            set last [lrange $args 2 3]
        }
    }
}

# TWO-CUT VIAS
# The kit's double-cut vias are named by the side of the first cut: DC1L has
# its second cut to the right of the origin, DC1B above it.
proc pick_via {cut_layer bottom top x y pin_boxes leaving previous} {
    global rule_spacing
    set tech [ord::get_db_tech]
    set crowded {}
    set order {}
    foreach side [concat $previous \
                      [expr {[dict exists $leaving "[$top getName] $x $y"] ? [dict get $leaving "[$top getName] $x $y"] : {}}] \
                      [expr {[dict exists $leaving "[$bottom getName] $x $y"] ? [dict get $leaving "[$bottom getName] $x $y"] : {}}] \
                      {L R B T}] {
        if {$side ni $order} {
            lappend order $side
        }
    }
    set candidates {}
    foreach side $order {
        set via [$tech findVia "[$cut_layer getName]_DC1$side"]
        if {$via eq "NULL"} {
            continue
        }

        # On a pin layer the landing must lie inside one pin shape of the point.
        set fits 1
        foreach layer [list $bottom $top] {
            set name [$layer getName]
            if {![dict exists $pin_boxes $name]} {
                continue
            }
            set under {}
            foreach pin [dict get $pin_boxes $name] {
                lassign $pin a0 b0 a1 b1
                if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1} {
                    lappend under $pin
                }
            }
            if {$under eq {}} {
                continue
            }
            set fits 0
            foreach pin $under {
                if {[box_inside [via_box $via $layer $x $y] $pin]} {
                    set fits 1
                }
            }
        }
        if {!$fits} {
            continue
        }

        # Each landing keeps the rule's spacing to every other net.
        foreach box [via_layer_boxes $via $x $y] {
            set rect [lrange $box 1 4]
            set name [lindex $box 0]
            if {![dict exists $rule_spacing $name]} {
                continue
            }
            lassign [clearance $name $rect] distance owner
            if {$distance < [dict get $rule_spacing $name]} {
                lappend crowded [format "%s %s landing %.3f um from %s" [$via getName] $name [expr {$distance / 1000.0}] $owner]
                set fits 0
            }
        }
        if {$fits} {
            lappend candidates [list $via $side]
        }
    }
    if {$candidates eq {}} {
        if {$crowded ne {}} {
            utl::error FLW 536 "no two-cut via at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) on [$cut_layer getName] keeps the trunk rule's spacing: [join $crowded {, }]"
        }
        utl::error FLW 531 "no two-cut via fits at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) on [$cut_layer getName]"
    }
    return $candidates
}

proc cut_layer {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            return [$box getTechLayer]
        }
    }
}

# The vias are chosen from the lowest layer up, so that a stack follows the
# side that its pin allows.
set single {}
set index 0
foreach step $steps {
    if {[lindex $step 0] eq "tech_via" && [cut_count [lindex $step 2]] < 2} {
        lappend single [list $index [[[lindex $step 2] getBottomLayer] getRoutingLevel]]
    }
    incr index
}
set candidates [dict create]
set choice [dict create]
set stack_side [dict create]
foreach entry [lsort -integer -index 1 $single] {
    set index [lindex $entry 0]
    lassign [lindex $steps $index] kind id via x y
    set previous [expr {[dict exists $stack_side "$x $y"] ? [dict get $stack_side "$x $y"] : {}}]
    set fitting [pick_via [cut_layer $via] [$via getBottomLayer] [$via getTopLayer] \
                     $x $y $pin_boxes $leaving $previous]
    dict set candidates $index $fitting
    dict set choice $index 0
    dict set stack_side "$x $y" [lindex $fitting 0 1]
}

proc write_trunk {trunk steps candidates choice} {
    set rule [$trunk getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$trunk getWire]
    set ids [dict create]
    set index -1
    foreach step $steps {
        incr index
        set args [lassign $step kind]
        switch $kind {
            path {
                lassign $args layer type
                $encoder newPath $layer $type [$rule getLayerRule $layer]
            }
            junction {
                lassign $args junction layer type
                $encoder newPath [dict get $ids $junction] $type [$rule getLayerRule $layer]
            }
            short {
                lassign $args junction layer type
                $encoder newPathShort [dict get $ids $junction] $layer $type [$rule getLayerRule $layer]
            }
            virtual {
                lassign $args junction layer type
                $encoder newPathVirtualWire [dict get $ids $junction] $layer $type [$rule getLayerRule $layer]
            }
            point {
                lassign $args id x y
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args id x y extension
                dict set ids $id [$encoder addPoint $x $y $extension]
            }
            via {
                lassign $args id via
                dict set ids $id [$encoder addVia $via]
            }
            tech_via {
                lassign $args id via
                if {[dict exists $choice $index]} {
                    set via [lindex [dict get $candidates $index] [dict get $choice $index] 0]
                }
                dict set ids $id [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                $encoder addITerm {*}$args
            }
            bterm {
                $encoder addBTerm {*}$args
            }
        }
    }
    $encoder end
}

# A landing that the router cannot mend by moving a neighbour, against the
# trunk itself, a pin or a supply wire, moves that via to its next side.
set check_report $build/reports/5_5_trunk_check.rpt
for {set round 1} {$round <= 4} {incr round} {
    write_trunk $trunk $steps $candidates $choice
    detailed_route -check_only -output_drc $check_report -verbose 0
    set channel [open $check_report]
    set report [read $channel]
    close $channel
    set fixed {}
    foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        if {[lsearch -exact $sources net:[$trunk getName]] < 0} {
            continue
        }
        set movable 0
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && $name ne [$trunk getName]
                && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
                set movable 1
            }
        }
        if {$movable} {
            continue
        }
        dict for {index position} $choice {
            lassign [lindex $steps $index] kind id via x y
            set x [expr {$x / 1000.0}]
            set y [expr {$y / 1000.0}]
            if {$x >= $x0 - 1.0 && $x <= $x1 + 1.0 && $y >= $y0 - 1.0 && $y <= $y1 + 1.0 && $index ni $fixed} {
                lappend fixed $index
            }
        }
    }
    if {$fixed eq {}} {
        break
    }
    foreach index $fixed {
        set next [expr {[dict get $choice $index] + 1}]
        if {$next >= [llength [dict get $candidates $index]]} {
            utl::error FLW 534 "every two-cut via at trunk step $index meets the trunk, a pin or a supply wire"
        }
        dict set choice $index $next
    }
}
dict for {index position} $choice {
    lassign [lindex $steps $index] kind id via x y
    puts "Trunk via at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]): [$via getName] -> [[lindex [dict get $candidates $index] $position 0] getName]"
}
puts "Clock trunk [$trunk getName]: [dict size $choice] vias given a second cut in $round rounds"

# NEIGHBOURS
# The router moves whatever now stands too close to a larger landing, and
# keeps the trunk as written.
set drc_report $build/reports/5_5_trunk_drc.rpt
detailed_route -first_nets [$trunk getName] -output_drc $drc_report -verbose 1

# CHECKS
set single 0
foreach step [read_wire $trunk] {
    if {[lindex $step 0] eq "tech_via" && [cut_count [lindex $step 2]] < 2} {
        puts "Trunk via with one cut: [[lindex $step 2] getName] at ([lindex $step 3], [lindex $step 4])"
        incr single
    }
}
if {$single > 0} {
    utl::error FLW 532 "$single vias of the clock trunk have one cut after routing"
}
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
if {$markers > 0} {
    utl::error FLW 533 "$markers router markers after the trunk vias, see $drc_report"
}
puts "Clock trunk [$trunk getName]: every via has two or more cuts, $markers router markers"

# TRUNK SPACING AFTER ROUTING
# The last route may have moved neighbours, so they are read again.
set neighbours [neighbour_shapes $block $trunk $window]
set nearest [dict create]
foreach box [wire_boxes $trunk] {
    set name [lindex $box 0]
    lassign [clearance $name [lrange $box 1 4]] distance owner
    if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
        dict set nearest $name [list $distance $owner]
    }
}
set crowded 0
foreach name [lsort [dict keys $nearest]] {
    lassign [dict get $nearest $name] distance owner
    set spacing [dict get $rule_spacing $name]
    if {$distance > $margin} {
        puts [format "Clock trunk %s spacing on %s: over %.3f um, rule %.3f um" \
                  [$trunk getName] $name [expr {$margin / 1000.0}] [expr {$spacing / 1000.0}]]
    } else {
        puts [format "Clock trunk %s spacing on %s: %.3f um to %s, rule %.3f um" \
                  [$trunk getName] $name [expr {$distance / 1000.0}] $owner [expr {$spacing / 1000.0}]]
    }
    if {$distance < $spacing} {
        incr crowded
    }
}
if {$crowded > 0} {
    utl::error FLW 537 "the clock trunk is closer to another net than its rule's spacing on $crowded layers"
}

write_db $trunk_db
write_def [file rootname $trunk_db].def
