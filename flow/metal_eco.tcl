# METAL-ONLY ECO
# Connects the spare cells that the patch names on the routed base and routes
# the touched nets. No instance is added, removed, moved or resized, so only
# wires and vias on Metal1 to Metal5 change.
# The router's Tcl has no package path of its own, so the system's tcllib is named.
lappend auto_path /usr/share/tcltk
package require json

set build $::env(METAL_BUILD)
read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]
set fd [open $::env(METAL_PATCH)]
set patch [json::json2dict [read $fd]]
close $fd

set placement_before {}
foreach inst [$block getInsts] {
    dict set placement_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set instance_count [llength [$block getInsts]]

source flow/route_layers.tcl

# CONNECTIONS
# Every touched net loses its wires, and the incremental global route then
# gives guides to those nets alone.
global_route -start_incremental

set new_nets 0
foreach net_name [dict get $patch new_nets] {
    if {[$block findNet $net_name] ne "NULL"} {
        utl::error FLW 580 "new net $net_name exists in the base"
    }
    odb::dbNet_create $block $net_name
    incr new_nets
}
set touched {}
set connections 0
# The revision bits' moves to their partner tie cells are connections too.
foreach connection [concat [dict get $patch connect] [dict get $patch revision]] {
    set inst [$block findInst [dict get $connection inst]]
    if {$inst eq "NULL"} {
        utl::error FLW 581 "patch names no instance [dict get $connection inst]"
    }
    set iterm [$inst findITerm [dict get $connection pin]]
    set net [$block findNet [dict get $connection net]]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 582 "patch connection [dict get $connection inst]/[dict get $connection pin] to [dict get $connection net] names nothing"
    }
    # The spares and their tie nets are dont_touch against the flow's repairs.
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    incr connections
}
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 583 "patch: $connections connections, $new_nets new nets, [dict size $touched] nets touched, $rerouted of them with wires"

global_route -end_incremental -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_metal_drc.rpt -verbose 1
check_antennas

# The base layers: the same instances, masters and places.
if {[llength [$block getInsts]] != $instance_count} {
    utl::error FLW 584 "the ECO changed the instance count from $instance_count to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
    set before [dict get $placement_before [$inst getName]]
    if {$before ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        utl::error FLW 585 "the ECO moved or changed [$inst getName]"
    }
}

# NEW NETS
set longest 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    set pins [llength [$net getITerms]]
    puts [format "ECO net %-48s %3d pins %9.1f um" $net_name $pins $length]
    if {$length > $longest} {
        set longest $length
        set longest_net $net_name
    }
}
utl::info FLW 586 [format "ECO longest touched net %s, %.1f um" $longest_net $longest]

write_db $build/5_route.odb
write_def $build/5_route.def
