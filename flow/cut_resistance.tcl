# CUT RESISTANCE
# The cut layers of a flow database hold the estimate values of setRC.tcl
# (2 ohm for a Via1 cut, and a thousandth of that once the script is sourced
# again), while the extraction takes each via's resistance from them. The
# database's single-cut vias keep the technology LEF's RESISTANCE, so each cut
# layer gets that value back. Source this after setRC.tcl, never before it.
set tech [ord::get_db_tech]
set cut_ohms [dict create]
foreach via [$tech getVias] {
    set cuts {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend cuts [[$box getTechLayer] getName]
        }
    }
    set ohms [$via getResistance]
    if {[llength $cuts] != 1 || $ohms <= 0} {
        continue
    }
    set layer [lindex $cuts 0]
    if {[dict exists $cut_ohms $layer] && [dict get $cut_ohms $layer] != $ohms} {
        utl::error FLW 543 "single-cut vias on $layer disagree: [dict get $cut_ohms $layer] and $ohms ohm"
    }
    dict set cut_ohms $layer $ohms
}
if {[dict size $cut_ohms] == 0} {
    utl::error FLW 541 "no single-cut via with a resistance in the technology"
}
dict for {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
puts "cut resistance $cut_ohms"
