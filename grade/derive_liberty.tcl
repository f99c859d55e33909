# Grade Liberty derivation

source [file join [file dirname [file normalize [info script]]] liberty.tcl]

set usage "usage: tclsh derive_liberty.tcl -out DIR (-kit DIR \[-corner NAME\] | FILE..) \[-data PS\] \[-clock PS\]"
set kit ""
set corners {SS TT FF}
set out ""
set data_ps 70
set clock_ps 45
set inputs {}
fconfigure stdout -buffering line

# Read the command line
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -kit { set argv [lassign $argv kit] }
        -corner { set argv [lassign $argv corners] }
        -out { set argv [lassign $argv out] }
        -data { set argv [lassign $argv data_ps] }
        -clock { set argv [lassign $argv clock_ps] }
        default {
            if {[string match -* $word]} { puts stderr $usage; exit 2 }
            lappend inputs $word
        }
    }
}
if {$out eq "" || ($kit eq "") == ![llength $inputs]} { puts stderr $usage; exit 2 }

# Pair each source with its derived file
set jobs {}
foreach path $inputs {
    lappend jobs $path [file join $out [file rootname [file tail $path]][expr {[string match *.gz $path] ? "" : [file extension $path]}]]
}

# List the kit's libraries for every flavour, group and corner
# The SRAM has a typical view only, so each corner gets an unchanged copy of it.
if {$kit ne ""} {
    foreach corner $corners {
        foreach flavour {RVT LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set found [glob -nocomplain -directory $kit asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]

                # Keep only the link where the kit gives a file a second name, as the kit's own configuration does
                foreach path $found {
                    if {[file type $path] eq "link"} {
                        set target [file normalize [file join $kit [file readlink $path]]]
                        set found [lmap other $found { expr {[file normalize $other] eq $target ? [continue] : $other} }]
                    }
                }
                if {[llength $found] != 1} {
                    puts stderr "derive: expected one $group $flavour $corner library in $kit, found [llength $found]"
                    exit 1
                }
                set path [lindex $found 0]
                lappend jobs $path [file join $out [file tail [regsub {\.gz$} $path ""]]]
            }
        }
        lappend jobs [file join $kit fakeram7_2048x39.lib] [file join $out fakeram7_2048x39_${corner}.lib]
    }
}

file mkdir $out
set total_data 0
set total_clock 0
set failed 0

foreach {source target} $jobs {
    # Scan the source
    if {[catch {
        set lines [liberty_read $source]
        set scan [liberty_scan $lines]
    } message]} {
        puts stderr "derive: [file tail $source]: $message"
        incr failed
        continue
    }
    set unit [dict get $scan unit]
    set limit(data) [expr {$data_ps / $unit}]
    set limit(clock) [expr {$clock_ps / $unit}]
    array set count {data 0 clock 0 tightened 0 added 0 kept 0}
    set inserts {}

    # Tighten or add max_transition on every pin
    foreach pin [dict get $scan pins] {
        lassign $pin cell name line direction clock max_line max_value
        set kind [expr {$clock ? "clock" : "data"}]
        incr count($kind)
        if {$max_line >= 0} {
            if {$max_value <= $limit($kind)} {
                incr count(kept)
                continue
            }
            lset lines $max_line [regsub {(max_transition\s*:\s*)[^;]*} [lindex $lines $max_line] "\\1[format %.4g $limit($kind)]"]
            incr count(tightened)
        } else {
            regexp {^\s*} [lindex $lines $line] indent
            lappend inserts $line "$indent  max_transition : [format %.4g $limit($kind)];"
            incr count(added)
        }
    }

    # Tighten or add the library default
    set default [dict get $scan default]
    if {[llength $default]} {
        lassign $default default_line default_value
        if {$default_value > $limit(data)} {
            lset lines $default_line [regsub {(default_max_transition\s*:\s*)[^;]*} [lindex $lines $default_line] "\\1[format %.4g $limit(data)]"]
            set default_note "default $default_value -> [format %.4g $limit(data)]"
        } else {
            set default_note "default $default_value kept"
        }
    } else {
        lappend inserts [dict get $scan library] "  default_max_transition : [format %.4g $limit(data)];"
        set default_note "default added"
    }

    # Insert new lines from the bottom up so that line numbers stay valid
    foreach {line text} [lsort -integer -stride 2 -index 0 -decreasing $inserts] {
        set lines [linsert $lines [expr {$line + 1}] $text]
    }

    # Write the derived file whole or not at all
    set channel [open $target.part wb]
    puts -nonewline $channel [encoding convertto utf-8 [join $lines "\n"]]
    close $channel
    file rename -force $target.part $target

    puts [format "derive: %-46s %5d data pins, %4d clock pins: %5d tightened, %5d added, %4d already tighter; %s" \
        [file tail $target] $count(data) $count(clock) $count(tightened) $count(added) $count(kept) $default_note]
    incr total_data $count(data)
    incr total_clock $count(clock)
}

if {$failed} {
    puts stderr "derive: $failed of [expr {[llength $jobs] / 2}] libraries could not be derived"
    exit 1
}
puts "derive: [expr {[llength $jobs] / 2}] libraries in $out, $total_data data pins at $data_ps ps, $total_clock clock pins at $clock_ps ps"
