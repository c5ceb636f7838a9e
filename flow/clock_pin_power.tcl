# SAME INPUTS AS THE SIGN-OFF POWER RUN
foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)

# Flat names hold dots, so only a slash divider reads them as sign-off did.
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
if {$divider ne "/"} { error "the parasitics use the divider $divider" }
read_spef $::env(POWER_SPEF)

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# CLOCK PIN ALONE
# Every pin of a register but its clock gets no toggles and keeps its duty,
# so the state-dependent internal power tables are weighted as signed off.
# This is done before any power is computed, because changing activities
# after that kept a first version of this run busy for over 25 minutes.
set registers 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set clock {}
    set others {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin is_register_clock]} { lappend clock $pin } else { lappend others $pin }
    }
    if {[llength $clock] != 1} continue
    incr registers
    foreach pin $others {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
}

# Every other instance must come out as in sign-off, which the caller checks.
report_power -instances [sta::network_leaf_instances] -format json -digits 10 > $::env(POWER_TABLE)
puts "REGISTERS $registers"
