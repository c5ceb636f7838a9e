read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pad [$block findInst u_pad_adc_clk]
set trunk [[$pad findITerm p2c] getNet]

# VIA4 NEAREST THE PAD
set pad_box [$pad getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
$iterator begin [$trunk getWire]
set best {}
while {[$iterator next $shape]} {
    if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
        continue
    }
    set via [$shape getTechVia]
    if {[[$via getBottomLayer] getName] ne "Metal4"} {
        continue
    }
    set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
    set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
    set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
    }
}
lassign $best distance x y

# NEIGHBOUR STRAP
# The strap keeps the LEF's 0.21 um to the trunk wire but leaves every side of
# a two-cut Via4 there under the trunk rule's 0.42 um.
set neighbour [$block findNet _021_]
set strap [odb::dbSWire_create $neighbour ROUTED]
odb::dbSBox_create $strap [$tech findLayer Metal4] \
    [expr {$x + 520}] [expr {$y - 720}] [expr {$x + 720}] [expr {$y + 780}] STRIPE
puts "Trunk case: Metal4 strap of [$neighbour getName] at ([expr {($x + 520) / 1000.0}], [expr {($y - 720) / 1000.0}]) - ([expr {($x + 720) / 1000.0}], [expr {($y + 780) / 1000.0}]), beside the Via4 at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
write_db $::env(CASE_DB)
