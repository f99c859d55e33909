# Grade Liberty check

source [file join [file dirname [file normalize [info script]]] liberty.tcl]

set usage "usage: tclsh check_liberty.tcl (-set DIR | FILE..) \[-data PS\] \[-clock PS\]"
set directory ""
set data_ps 70
set clock_ps 45
set files {}
fconfigure stdout -buffering line

# Read the command line
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -set { set argv [lassign $argv directory] }
        -data { set argv [lassign $argv data_ps] }
        -clock { set argv [lassign $argv clock_ps] }
        default {
            if {[string match -* $word]} { puts stderr $usage; exit 2 }
            lappend files $word
        }
    }
}
if {($directory eq "") == ![llength $files]} { puts stderr $usage; exit 2 }
set faults 0

# Require the whole set: every flavour, group and corner, and the SRAM at each corner
if {$directory ne ""} {
    foreach corner {SS TT FF} {
        foreach flavour {RVT LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set found [glob -nocomplain -directory $directory asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib]
                if {[llength $found] != 1} {
                    puts "check: FAIL $group $flavour $corner: [llength $found] libraries in $directory"
                    incr faults
                }
                lappend files {*}$found
            }
        }
        set sram [file join $directory fakeram7_2048x39_${corner}.lib]
        if {![file exists $sram]} {
            puts "check: FAIL [file tail $sram] missing"
            incr faults
            continue
        }
        lappend files $sram
    }
}

foreach path $files {
    if {[catch {set scan [liberty_scan [liberty_read $path]]} message]} {
        puts "check: FAIL [file tail $path]: $message"
        incr faults
        continue
    }
    set unit [dict get $scan unit]
    set limit(data) [expr {$data_ps / $unit}]
    set limit(clock) [expr {$clock_ps / $unit}]
    set bad {}
    array set count {data 0 clock 0}

    # Hold the library default to the data limit
    set default [dict get $scan default]
    if {![llength $default] || [lindex $default 1] > $limit(data)} {
        lappend bad "default_max_transition [expr {[llength $default] ? [lindex $default 1] : "missing"}]"
    }

    # Hold every pin to its own limit
    foreach pin [dict get $scan pins] {
        lassign $pin cell name line direction clock max_line max_value
        set kind [expr {$clock ? "clock" : "data"}]
        incr count($kind)
        if {$max_line < 0} {
            lappend bad "$cell/$name ($kind) has no max_transition"
        } elseif {$max_value > $limit($kind)} {
            lappend bad "$cell/$name ($kind) max_transition $max_value"
        }
    }

    if {[llength $bad]} {
        puts "check: FAIL [file tail $path]: [llength $bad] over the grade (data $limit(data), clock $limit(clock))"
        foreach line [lrange $bad 0 9] { puts "check:   $line" }
        incr faults
    } else {
        puts [format "check: ok   %-46s %5d data pins, %4d clock pins" [file tail $path] $count(data) $count(clock)]
    }
}

if {$faults} {
    puts "check: $faults of the libraries fail the grade"
    exit 1
}
puts "check: [llength $files] libraries meet the grade of $data_ps ps on data pins and $clock_ps ps on clock pins"
