# FLAT PORT TIMING, THE REFERENCE FOR THE TIMING MODELS
# The netlist view with the kit's libraries of one corner, the view's
# parasitics of that corner and the func constraints view, timed flat. It
# writes each port's worst slack over all its paths, as the board check
# writes it for the model, and the slack of every port path that sign-off's
# timing facts list, so that the reference is seen to repeat sign-off.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $::env(CHECK_CORNER)] cells pads sram_corner
read_liberty $platform/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pads.lib
foreach sram {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
        RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/${sram}_$sram_corner.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_NAME)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(CHECK_OUT) w]

# SIGN-OFF'S PORT PATHS
# Fields of a slack fact: slack, max or min, check, unconstrained flag, value,
# endpoint, startpoint. An input's path runs from the port to the endpoint
# pin, an output's through the register pin that starts it to the port.
set facts [open $::env(CHECK_SIGNOFF_TSV)]
while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    lassign $fields - delay check - value endpoint startpoint
    # A pin that the netlist view lacks (a bond pad's) gives "missing".
    if {[string first / $startpoint] < 0} {
        set port [get_ports -quiet $startpoint]
        set pin [get_pins -quiet $endpoint]
        set paths [expr {[llength $port] && [llength $pin]
            ? [find_timing_paths -from $port -to $pin -path_delay $delay] : "missing"}]
    } elseif {[string first / $endpoint] < 0} {
        set port [get_ports -quiet $endpoint]
        set pin [get_pins -quiet $startpoint]
        set paths [expr {[llength $port] && [llength $pin]
            ? [find_timing_paths -through $pin -to $port -path_delay $delay] : "missing"}]
    } else {
        continue
    }
    if {$paths eq "missing"} {
        set flat missing
    } elseif {[llength $paths]} {
        set flat [get_property [lindex $paths 0] slack]
    } else {
        set flat none
    }
    puts $out "path\t$delay\t$check\t$startpoint\t$endpoint\t$value\t$flat"
}
close $facts

# WORST SLACK OF EACH PORT
# As the model writer is run: without the checks of chain 8's first scan
# input in the spi_sck domain, which func keeps only bounded.
set_disable_timing -from CLK -to SCD [all_registers -clock spi_sck -cells]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        foreach path $paths {
            puts $out "port\t$name\t$delay\t[get_property $path slack]"
        }
    }
}
close $out
