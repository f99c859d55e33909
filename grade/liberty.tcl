# Liberty pin scanner

# Return the time unit of a library in picoseconds
proc liberty_unit_ps {text} {
    if {![regexp {^"?(1|10|100)(ps|ns)"?$} $text -> count unit]} {
        error "time_unit \"$text\" is not understood"
    }
    expr {$unit eq "ps" ? double($count) : $count * 1000.0}
}

# Scan the lines of one Liberty library.
# The result is a dict: unit (ps per time unit), library (line of the library group),
# default (line and value of default_max_transition, or empty), and pins, a list of
# {cell pin line direction clock max_line max_value}. A pin is a clock pin when it says
# so itself or when a flip-flop, latch or memory write of its cell is clocked by it.
# Any text that does not fit the Liberty group structure is an error.
proc liberty_scan {lines} {
    set depth 0
    set in_comment 0
    set in_string 0
    set unit ""
    set library -1
    set default {}
    set pins {}
    set number -1

    foreach line $lines {
        incr number

        # Read the attributes that matter in the group that is open
        if {!$in_comment && !$in_string && $depth > 0 && [string first : $line] >= 0
                && $type($depth) in {library pin bus ff ff_bank latch latch_bank memory_write}
                && [regexp {^\s*([A-Za-z_]\w*)\s*:\s*"?([^";]*?)"?\s*;} $line -> key value]} {
            switch -- $type($depth) {
                library {
                    if {$key eq "time_unit"} {
                        set unit [liberty_unit_ps $value]
                    } elseif {$key eq "default_max_transition"} {
                        if {![string is double -strict $value]} {
                            error "line [expr {$number + 1}]: default_max_transition \"$value\" is no number"
                        }
                        set default [list $number $value]
                    }
                }
                pin - bus {
                    switch -- $key {
                        direction { set attribute($depth,direction) $value }
                        clock - clock_gate_clock_pin - clock_gate_out_pin {
                            if {$value eq "true"} { set attribute($depth,clock) 1 }
                        }
                        max_transition {
                            if {![string is double -strict $value]} {
                                error "line [expr {$number + 1}]: max_transition \"$value\" is no number"
                            }
                            set attribute($depth,max_line) $number
                            set attribute($depth,max_value) $value
                        }
                    }
                }
                ff - ff_bank - latch - latch_bank - memory_write {
                    if {$key in {clocked_on clocked_on_also enable enable_also}} {
                        foreach name [regexp -all -inline {[A-Za-z_][\w\[\]]*} $value] {
                            lappend clocks($cell) $name
                        }
                    }
                }
            }
        }

        # Count only quotes on lines without braces or comments
        if {!$in_comment && [string first "\{" $line] < 0 && [string first "\}" $line] < 0
                && [string first "/*" $line] < 0 && [string first "*/" $line] < 0
                && [string first "\\\"" $line] < 0} {
            if {([string length $line] - [string length [string map {\" ""} $line]]) % 2} {
                set in_string [expr {!$in_string}]
            }
            continue
        }

        # Follow strings, comments and group braces
        foreach span [regexp -all -inline -indices {\\"|"|/\*|\*/|[{}]} $line] {
            lassign $span from to
            set token [string range $line $from $to]
            if {$in_comment} {
                if {$token eq "*/"} { set in_comment 0 }
                continue
            }
            if {$in_string} {
                if {$token eq "\""} { set in_string 0 }
                continue
            }
            switch -- $token {
                "\"" { set in_string 1 }
                "/*" { set in_comment 1 }
                "*/" { error "line [expr {$number + 1}]: comment ends that never began" }
                "\\\"" { error "line [expr {$number + 1}]: escaped quote outside a string" }
                "\{" {
                    set head [string range $line 0 [expr {$from - 1}]]
                    if {![regexp {^\s*([A-Za-z_]\w*)\s*\(([^()]*)\)\s*$} $head -> kind name]} {
                        error "line [expr {$number + 1}]: group header not understood: [string trim $line]"
                    }
                    set name [string trim $name " \t\""]
                    incr depth
                    set type($depth) $kind
                    array unset attribute $depth,*
                    switch -- $kind {
                        library {
                            if {$depth != 1 || $library >= 0} {
                                error "line [expr {$number + 1}]: library group inside another group or repeated"
                            }
                            set library $number
                        }
                        cell {
                            if {$depth != 2} { error "line [expr {$number + 1}]: cell $name outside the library group" }
                            set cell $name
                            set clocks($cell) {}
                            set found($cell) {}
                        }
                        pin - bus {
                            if {$depth < 3 || $type(2) ne "cell"} {
                                error "line [expr {$number + 1}]: $kind $name outside a cell"
                            }
                            set attribute($depth,name) $name
                            set attribute($depth,line) $number
                        }
                    }
                }
                "\}" {
                    if {$depth == 0} { error "line [expr {$number + 1}]: closing brace without a group" }
                    switch -- $type($depth) {
                        pin - bus {
                            set direction [expr {[info exists attribute($depth,direction)] ? $attribute($depth,direction) : ""}]
                            if {$direction ne "internal"} {
                                lappend found($cell) [list $cell $attribute($depth,name) $attribute($depth,line) \
                                    $direction [info exists attribute($depth,clock)] \
                                    [expr {[info exists attribute($depth,max_line)] ? $attribute($depth,max_line) : -1}] \
                                    [expr {[info exists attribute($depth,max_value)] ? $attribute($depth,max_value) : ""}]]
                            }
                        }
                        cell {
                            foreach pin $found($cell) {
                                if {[lindex $pin 1] in $clocks($cell)} { lset pin 4 1 }
                                lappend pins $pin
                            }
                        }
                    }
                    incr depth -1
                }
            }
        }
    }

    # Refuse a file that ends inside a group, string or comment
    if {$in_comment || $in_string} { error "file ends inside a [expr {$in_comment ? "comment" : "string"}]" }
    if {$depth != 0} { error "file ends with $depth groups open" }
    if {$library < 0} { error "no library group" }
    if {$unit eq ""} { error "library has no time_unit" }
    if {![llength $pins]} { error "library has no cell pins" }

    dict create unit $unit library $library default $default pins $pins
}

# Read a Liberty file, plain or gzip, as a list of lines
proc liberty_read {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    split [encoding convertfrom utf-8 $data] "\n"
}
