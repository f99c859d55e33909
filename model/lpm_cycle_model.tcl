# Lookup scheduling cycle model

namespace eval lpm_model {
    variable rob_depth 32
}

# Tabulate round-robin grant order for every pointer and request mask
proc lpm_model::grant_orders {} {
    set orders {}
    for {set pointer 0} {$pointer < 4} {incr pointer} {
        for {set mask 0} {$mask < 16} {incr mask} {
            set order {}
            for {set step 0} {$step < 4} {incr step} {
                set lane [expr {($pointer + $step) % 4}]
                if {$mask & (1 << $lane)} {
                    lappend order $lane
                }
            }
            lappend orders $order
        }
    }
    return $orders
}

# Draw one walk as {sequence accept_cycle bank0 .. bank4}, with bank -1 once it has ended.
# Traffic "uniform" runs every walk to full depth, "mixed" ends it at a uniform random
# level, "hot" sends every level-0 read to bank 0 and "isolated" keeps lane p on bank p.
proc lpm_model::new_walk {traffic banks lane sequence cycle} {
    switch -- $traffic {
        uniform {
            return [list $sequence $cycle \
                [expr {int(rand() * $banks)}] [expr {int(rand() * $banks)}] \
                [expr {int(rand() * $banks)}] [expr {int(rand() * $banks)}] \
                [expr {int(rand() * $banks)}]]
        }
        hot {
            return [list $sequence $cycle 0 \
                [expr {int(rand() * $banks)}] [expr {int(rand() * $banks)}] \
                [expr {int(rand() * $banks)}] [expr {int(rand() * $banks)}]]
        }
        isolated {
            set bank [expr {$lane % $banks}]
            return [list $sequence $cycle $bank $bank $bank $bank $bank]
        }
        mixed {
            set walk [list $sequence $cycle]
            set last_level [expr {int(rand() * 5)}]
            for {set level 0} {$level < 5} {incr level} {
                if {$level > $last_level} {
                    lappend walk -1
                } else {
                    lappend walk [expr {int(rand() * $banks)}]
                }
            }
            return $walk
        }
    }
    error "unknown traffic \"$traffic\""
}

proc lpm_model::fail {cycle message} {
    error "cycle $cycle: $message"
}

# Run one configuration and return a dict of its figures.
# Arrivals and bank queues hold flat groups: issue cycle, destination, lane, walk and
# issue cycle, lane, walk.
# Lane queues and credits are indexed level * 4 + lane. Credit index i guards lane queue i,
# so the port spends index lane and a lane at level L spends index (L + 1) * 4 + lane.
# Destination 5 is the ROB.
proc lpm_model::simulate {banks lane_depth credit_delay traffic cycles warmup seed {walk_limit 0}} {
    variable rob_depth
    expr {srand($seed)}
    set grant_order [grant_orders]

    # lane and port state
    for {set index 0} {$index < 24} {incr index} {
        set lane_queue($index) {}
        set last_landed($index) -1
        set landing_edge($index) -1
        set landing_count($index) 0
        set credit($index) $lane_depth
    }
    for {set port 0} {$port < 4} {incr port} {
        set rob_count($port) 0
        set rob_written($port) {}
        set last_retired($port) -1
        set sequence($port) 0
        set retired_per_port($port) 0
    }
    for {set bank_index 0} {$bank_index < 5 * $banks} {incr bank_index} {
        set round_robin($bank_index) 0
    }
    array set bank_queue {}
    array set arrival {}
    array set credit_return {}

    # counters
    set retired 0
    set retired_total 0
    set accepted_total 0
    set latency_sum 0
    set latency_min 1000000
    set latency_max 0
    set end_cycle [expr {$warmup + $cycles}]

    for {set cycle 0} {$cycle < $end_cycle} {incr cycle} {

        # land walks written at this edge, older issue first
        if {[info exists arrival($cycle)]} {
            foreach {issued destination lane walk} [lsort -stride 4 -integer -index 0 $arrival($cycle)] {
                set index [expr {$destination * 4 + $lane}]
                if {$landing_edge($index) != $cycle} {
                    set landing_edge($index) $cycle
                    set landing_count($index) 1
                } elseif {[incr landing_count($index)] > 2} {
                    fail $cycle "more than two walks land on level $destination lane $lane"
                }
                set walk_sequence [lindex $walk 0]
                if {$walk_sequence <= $last_landed($index)} {
                    fail $cycle "walk $walk_sequence out of order on level $destination lane $lane"
                }
                set last_landed($index) $walk_sequence
                if {$destination == 5} {
                    lappend rob_written($lane) $walk
                } elseif {[llength [lappend lane_queue($index) $walk]] > $lane_depth} {
                    fail $cycle "lane queue overflow on level $destination lane $lane"
                }
            }
            unset arrival($cycle)
        }

        # count returned credits
        if {[info exists credit_return($cycle)]} {
            foreach index $credit_return($cycle) {
                incr credit($index)
            }
            unset credit_return($cycle)
        }

        # accept requests on registered ready
        for {set port 0} {$port < 4} {incr port} {
            if {$credit($port) <= 0 || $rob_count($port) >= $rob_depth} {
                continue
            }
            if {$walk_limit && $accepted_total >= $walk_limit} {
                continue
            }
            set walk [new_walk $traffic $banks $port $sequence($port) $cycle]
            incr sequence($port)
            lappend arrival([expr {$cycle + 2}]) $cycle 0 $port $walk
            incr credit($port) -1
            incr rob_count($port)
            incr accepted_total
        }

        # retire one result per port
        for {set port 0} {$port < 4} {incr port} {
            if {[llength $rob_written($port)] == 0} {
                continue
            }
            lassign [lindex $rob_written($port) 0] walk_sequence accept_cycle
            set rob_written($port) [lrange $rob_written($port) 1 end]
            incr rob_count($port) -1
            if {$walk_sequence != $last_retired($port) + 1} {
                fail $cycle "port $port retires walk $walk_sequence out of order"
            }
            set last_retired($port) $walk_sequence
            incr retired_total
            if {$cycle < $warmup} {
                continue
            }
            incr retired
            incr retired_per_port($port)
            set latency [expr {$cycle - $accept_cycle}]
            incr latency_sum $latency
            if {$latency < $latency_min} {
                set latency_min $latency
            }
            if {$latency > $latency_max} {
                set latency_max $latency
            }
        }

        # present lane heads
        array unset request
        for {set index 0} {$index < 20} {incr index} {
            if {[llength $lane_queue($index)] == 0} {
                continue
            }
            set level [expr {$index / 4}]
            set credit_index [expr {$index + 4}]
            if {$level < 4 && $credit($credit_index) <= 0} {
                continue
            }
            set bank [lindex $lane_queue($index) 0 [expr {$level + 2}]]
            if {$bank >= 0} {
                set bank_index [expr {$level * $banks + $bank}]
                incr request($bank_index) [expr {1 << ($index % 4)}]
                if {![info exists bank_queue($bank_index)]} {
                    set bank_queue($bank_index) {}
                }
                continue
            }

            # issue an ended walk to the bypass path
            set walk [lindex $lane_queue($index) 0]
            set lane_queue($index) [lrange $lane_queue($index) 1 end]
            lappend arrival([expr {$cycle + 4}]) $cycle [expr {$level + 1}] [expr {$index % 4}] $walk
            if {$level < 4} {
                incr credit($credit_index) -1
            }
            lappend credit_return([expr {$cycle + $credit_delay}]) $index
        }

        # arbitrate and pop busy banks
        foreach {bank_index queue} [array get bank_queue] {
            set level [expr {$bank_index / $banks}]

            # send the queue head to the SRAM
            if {[llength $queue] > 0} {
                lassign $queue issued lane walk
                set queue [lrange $queue 3 end]
                lappend arrival([expr {$cycle + 3}]) $issued [expr {$level + 1}] $lane $walk
            }

            # grant lanes in round-robin order while the queue has room after the pop
            if {[info exists request($bank_index)]} {
                set order [lindex $grant_order [expr {$round_robin($bank_index) * 16 + $request($bank_index)}]]
                foreach lane [lrange $order 0 [expr {1 - [llength $queue] / 3}]] {
                    set index [expr {$level * 4 + $lane}]
                    lappend queue $cycle $lane [lindex $lane_queue($index) 0]
                    set lane_queue($index) [lrange $lane_queue($index) 1 end]
                    if {$level < 4} {
                        incr credit([expr {$index + 4}]) -1
                    }
                    lappend credit_return([expr {$cycle + $credit_delay}]) $index
                    set round_robin($bank_index) [expr {($lane + 1) % 4}]
                }
            }

            if {[llength $queue] > 0} {
                set bank_queue($bank_index) $queue
            } else {
                unset bank_queue($bank_index)
            }
        }

        if {$walk_limit && $retired_total >= $walk_limit} {
            break
        }
    }

    set per_port {}
    for {set port 0} {$port < 4} {incr port} {
        lappend per_port $retired_per_port($port)
    }
    return [dict create \
        lookups_per_cycle [expr {double($retired) / $cycles}] \
        retired $retired \
        per_port $per_port \
        latency_mean [expr {$retired ? double($latency_sum) / $retired : 0.0}] \
        latency_min $latency_min \
        latency_max $latency_max]
}
