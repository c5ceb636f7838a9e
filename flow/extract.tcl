# ROUTED PARASITICS
# Written in a session without Liberty, since with the pad library loaded the
# router writes each pad pin's capacitance into the SPEF as well, and the
# timer then counts the 1.6 pF of every pad twice.
read_db $::env(EXTRACT_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
