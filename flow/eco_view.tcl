# ENDPOINT SLACK VIEWS
# A view is every endpoint's setup and hold slack at the slow corner, one
# line each, on whatever parasitics the session holds.
proc write_view {path} {
    set view [open $path w]
    foreach {check kind} {setup max hold min} {
        with_output_to_variable text {
            report_checks -path_delay $kind -scene slow -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4
        }
        set count 0
        foreach {line endpoint slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
            puts $view "$check $endpoint $slack"
            incr count
        }
        if {$count == 0} {
            utl::error FLW 551 "no $check endpoint in the slow corner's report"
        }
    }
    close $view
}

proc read_view {path} {
    set view [open $path]
    set slacks [dict create setup {} hold {}]
    foreach line [split [read $view] \n] {
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 3 || [lindex $line 0] ni {setup hold}} {
            utl::error FLW 552 "$path: unreadable line: $line"
        }
        lassign $line check endpoint slack
        if {![dict exists $slacks $check $endpoint] || $slack < [dict get $slacks $check $endpoint]} {
            dict set slacks $check $endpoint $slack
        }
    }
    close $view
    dict for {check endpoints} $slacks {
        if {[dict size $endpoints] == 0} {
            utl::error FLW 553 "$path: no $check endpoint"
        }
    }
    return $slacks
}

proc worst_endpoints {endpoints count} {
    lrange [lmap {endpoint slack} [lsort -real -stride 2 -index 1 $endpoints] {set endpoint}] 0 [expr {$count - 1}]
}

# The worst slack of each check, and every one of the worst endpoints of
# either view, must agree within the tolerance. Returns the number of misses.
proc compare_views {repair fresh tolerance count} {
    set misses 0
    foreach check {setup hold} {
        set repair_slacks [dict get $repair $check]
        set fresh_slacks [dict get $fresh $check]
        set repair_worst [tcl::mathfunc::min {*}[dict values $repair_slacks]]
        set fresh_worst [tcl::mathfunc::min {*}[dict values $fresh_slacks]]
        set difference [expr {$repair_worst - $fresh_worst}]
        puts [format "ECO view %s slow worst: repair %+.3f, fresh %+.3f, difference %+.3f ns" \
            $check $repair_worst $fresh_worst $difference]
        if {abs($difference) > $tolerance} {
            incr misses
        }
        set endpoints [lsort -unique [concat [worst_endpoints $repair_slacks $count] [worst_endpoints $fresh_slacks $count]]]
        set largest 0.0
        foreach endpoint $endpoints {
            if {![dict exists $repair_slacks $endpoint] || ![dict exists $fresh_slacks $endpoint]} {
                puts "ECO view $check: $endpoint is in one view only"
                incr misses
                continue
            }
            set difference [expr {[dict get $repair_slacks $endpoint] - [dict get $fresh_slacks $endpoint]}]
            if {abs($difference) > abs($largest)} {
                set largest $difference
            }
            if {abs($difference) > $tolerance} {
                puts [format "ECO view %s slow %s: repair %+.3f, fresh %+.3f ns" $check $endpoint \
                    [dict get $repair_slacks $endpoint] [dict get $fresh_slacks $endpoint]]
                incr misses
            }
        }
        puts [format "ECO view %s slow: %d worst endpoints, largest difference %+.3f ns" \
            $check [llength $endpoints] $largest]
    }
    return $misses
}
