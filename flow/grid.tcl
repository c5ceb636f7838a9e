# GRID DIMENSIONS
set ring_width 9.0
set ring_spacing 3.0
set ring_core_offset 3.0
set rail_width 0.44
set stripe_width 16.0
set stripe_pitch 100.0
set stripe_spacing [expr {$stripe_pitch / 2 - $stripe_width}]
set stripe_offset 25.0
set stack_cuts 2
set sram_strap_width 6.0
set sram_strap_pitch 30.0
set sram_strap_spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
set sram_strap_edge 3.0

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING AND MESH
# The VSS ring is the inner one, as the pads' VSS bus is the inner bus. The
# supply pads join the rings by straps of their own (pad_straps.tcl), so the
# ring takes no connection from the bus of every pad.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with GROUND
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -spacing $stripe_spacing -offset $stripe_offset -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
    -spacing $stripe_spacing -offset $stripe_offset -starts_with POWER -extend_to_core_ring

# Stacks to the rails stay two cuts wide, so that Metal2 to Metal5 keep their tracks.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $stack_cuts
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM STRAPS
# The short VDD! pins sit in the periphery band along the pin edge, which is the
# bottom edge in R0 and the top edge in MX. The first VDD strap lies 3 um inside
# that edge, so every master and orientation in use gets a grid of its own offset.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_grids {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        dict set sram_grids [$master getName] [$inst getOrient] [expr {double([$master getHeight]) / $dbu}]
    }
}

set first_strap [expr {$sram_strap_edge + $sram_strap_width / 2}]
dict for {name orients} $sram_grids {
    dict for {orient height} $orients {
        set offset $first_strap
        if {$orient eq "MX"} {
            set offset [expr {fmod($height - $first_strap, $sram_strap_pitch)}]
            if {$offset < $sram_strap_width / 2} {
                set offset [expr {$offset + $sram_strap_pitch}]
            }
        }
        set grid "sram_${name}_${orient}"
        define_pdn_grid -name $grid -macro -cells [list "^${name}\$"] -orient $orient \
            -voltage_domains CORE -halo 0.0 -grid_over_boundary -starts_with POWER
        add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
            -spacing $sram_strap_spacing -offset $offset -starts_with POWER
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }
}
