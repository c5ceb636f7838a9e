# CLOCK TRUNK WIDTH
# The router draws the pin access of a net with a non-default rule at the
# default width. The trunk's wiring is written again with the rule on every
# path, so that it keeps twice the default width up to the pad and buffer pins.
set block [ord::get_db_block]
set trunk [[[$block findInst u_pad_adc_clk] findITerm p2c] getNet]
set trunk_rule [$trunk getNonDefaultRule]
if {$trunk_rule eq "NULL"} {
    utl::error FLW 521 "the clock trunk [$trunk getName] has no non-default rule"
}

# The wiring is read into a list first, since the encoder clears the wire.
set wire [$trunk getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set steps {}
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode {
        0 { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
        1 { lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
        2 { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
        3 { lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
        4 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
        5 { lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
        6 { lappend steps [list via [$decoder getJunctionId] [$decoder getVia]] }
        7 { lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
        8 { lappend steps [list rect {*}[$decoder getRect]] }
        9 { lappend steps [list iterm [$decoder getITerm]] }
        10 { lappend steps [list bterm [$decoder getBTerm]] }
    }
}

set encoder [odb::dbWireEncoder]
$encoder begin $wire
set ids [dict create]
set paths 0
foreach step $steps {
    set args [lassign $step kind]
    switch $kind {
        path {
            lassign $args layer type
            $encoder newPath $layer $type [$trunk_rule getLayerRule $layer]
            incr paths
        }
        junction {
            lassign $args junction layer type
            $encoder newPath [dict get $ids $junction] $type [$trunk_rule getLayerRule $layer]
            incr paths
        }
        short {
            lassign $args junction layer type
            $encoder newPathShort [dict get $ids $junction] $layer $type [$trunk_rule getLayerRule $layer]
        }
        virtual {
            lassign $args junction layer type
            $encoder newPathVirtualWire [dict get $ids $junction] $layer $type [$trunk_rule getLayerRule $layer]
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
puts "Clock trunk [$trunk getName]: $paths paths written with the rule [$trunk_rule getName]"
