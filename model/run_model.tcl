#!/usr/bin/env tclsh
# Queue sizing sweep

set model_dir [file dirname [file normalize [info script]]]
source [file join $model_dir lpm_cycle_model.tcl]

# options
set cycles 20000
set warmup 1000
set seed 1
set output [file join [file dirname $model_dir] build model figures.txt]
foreach {option value} $argv {
    switch -- $option {
        -cycles {set cycles $value}
        -output {set output $value}
        default {
            puts stderr "usage: run_model.tcl ?-cycles N? ?-output FILE?"
            exit 2
        }
    }
}

# sweep points
set points {}
foreach banks {8 7 6} {
    foreach lane_depth {6 8 10 12} {
        foreach credit_delay {1 2} {
            lappend points [list uniform $banks $lane_depth $credit_delay]
        }
    }
}
lappend points {mixed 8 8 2} {mixed 8 10 2} {hot 8 10 2}

set format "%-8s %5s %10s %12s %14s %14s %12s %12s"
set table [list [format $format traffic BANKS LANE_DEPTH CREDIT_DELAY lookups/cycle "lone latency" "mean latency" "max latency"]]
set started [clock milliseconds]
set number 0
foreach point $points {
    lassign $point traffic banks lane_depth credit_delay
    incr number
    puts -nonewline stderr [format "point %2d of %d: %-7s BANKS %d LANE_DEPTH %2d CREDIT_DELAY %d ... " \
        $number [llength $points] $traffic $banks $lane_depth $credit_delay]
    flush stderr
    set point_started [clock milliseconds]

    # time one walk alone
    set lone [lpm_model::simulate $banks $lane_depth $credit_delay isolated 100 0 $seed 4]
    if {[dict get $lone retired] != 4} {
        puts stderr "FAIL: lone walks did not all retire"
        exit 1
    }

    # run saturated traffic
    set result [lpm_model::simulate $banks $lane_depth $credit_delay $traffic $cycles $warmup $seed]
    set rate [dict get $result lookups_per_cycle]
    puts stderr [format "%.3f lookups/cycle (%.1f s)" $rate [expr {([clock milliseconds] - $point_started) / 1000.0}]]

    lappend table [format $format $traffic $banks $lane_depth $credit_delay [format %.3f $rate] \
        [dict get $lone latency_max] [format %.1f [dict get $result latency_mean]] [dict get $result latency_max]]
}

# write the table
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
lappend table "" "$cycles cycles per point after $warmup of warm-up, seed $seed, latency in cycles from accept to result"
puts [join $table \n]
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $table \n]
close $channel
puts stderr [format "wrote %s after %.0f s" $output $elapsed]
