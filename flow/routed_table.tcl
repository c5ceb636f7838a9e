package require json
package require sha256

lassign $argv build signoff_report
set stages [lrange $argv 2 end]

# SIGN-OFF FIGURES
# The table holds only when sign-off read the same final layout.
set channel [open $signoff_report]
set report [json::json2dict [read $channel]]
close $channel
set signed_def ""
dict for {path digest} [dict get $report inputs] {
    if {[string match */6_final.def $path]} {
        set signed_def $digest
    }
}
set final_def [sha2::sha256 -hex -filename $build/6_final.def]
if {$signed_def ne $final_def} {
    puts stderr "$signoff_report is of another 6_final.def than $build/6_final.def"
    exit 1
}
set figures [dict get $report figures]
set signoff [dict create]
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    foreach check {setup hold} {
        dict set signoff $check $corner [dict get $figures ${check}_slack_func_${name}_ns]
    }
}

# FLOW FIGURES
set flow [dict create]
foreach stage $stages {
    set channel [open $build/reports/routed_${stage}_func.log]
    set log [read $channel]
    close $channel
    foreach corner {slow fast} {
        foreach check {setup hold} {
            if {![regexp -line "^$check func $corner worst (\\S+) ns\$" $log -> slack]} {
                puts stderr "no $check slack at the $corner corner in routed_${stage}_func.log"
                exit 1
            }
            dict set flow $stage $check $corner $slack
        }
    }
}

# TABLE
foreach corner {slow fast} {
    puts ""
    puts ".. list-table:: Func mode, $corner corner, ns"
    puts "   :header-rows: 1"
    puts ""
    foreach heading {Stage "Flow setup" "Sign-off setup" Difference "Flow hold" "Sign-off hold" Difference} {
        puts [format "   %s %s" [expr {$heading eq "Stage" ? "* -" : "  -"}] $heading]
    }
    foreach stage $stages {
        puts "   * - ``$stage``"
        foreach check {setup hold} {
            set flow_slack [dict get $flow $stage $check $corner]
            set signoff_slack [dict get $signoff $check $corner]
            puts [format "     - %+.3f" $flow_slack]
            puts [format "     - %+.3f" $signoff_slack]
            puts [format "     - %+.3f" [expr {$flow_slack - $signoff_slack}]]
        }
    }
}
