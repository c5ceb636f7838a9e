# ROUTED PARASITICS
# Written in a session without Liberty, since with the pad library loaded the
# router writes each pad pin's capacitance into the SPEF as well, and the
# timer then counts the 1.6 pF of every pad twice.
read_db $::env(EXTRACT_DB)
source flow/cut_resistance.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# CORNER COPIES
# The slow corner takes 12% more capacitance and the fast one 12% less, as the
# sign-off extraction corners do, by the SPEF's capacitance unit.
set nominal [open $::env(EXTRACT_SPEF)]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        utl::error FLW 531 "no *C_UNIT 1 PF line in $::env(EXTRACT_SPEF)"
    }
    set copy [open [file rootname $::env(EXTRACT_SPEF)]_$corner.spef w]
    puts -nonewline $copy $scaled
    close $copy
}
