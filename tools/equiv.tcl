# Harare-LPM equivalence driver

# Read the settings from the command line (NAME=VALUE words)
array set setting {
    netlist build/synth/harare_lpm.v
    stages build/synth/stages
    banks 8
    grade build/grade/lib
    work build/equiv
    scan 0
    wall 3600
    threads 4
    rtl rtl
}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value] || ![info exists setting($name)]} {
        puts stderr "equiv: unknown setting $word"
        exit 5
    }
    set setting($name) $value
}
fconfigure stdout -buffering line
set started [clock seconds]
set template [file join [file dirname [file normalize [info script]]] equiv.yaml]

# Run eqcheck in the real folder, since it refuses paths through links
set work [file normalize $setting(work)]
set inputs [file join $work in]
file delete -force $inputs
file mkdir $inputs
puts "equiv: [file normalize $setting(netlist)] against the RTL in $setting(rtl) (BANKS=$setting(banks)) in $work"

# Copy the netlist, and take the scan outputs off a netlist with scan chains
set channel [open $setting(netlist)]
set netlist [read $channel]
close $channel
if {$setting(scan)} {
    if {![regexp -indices {module\s+harare_lpm\s*\([^;]*\);} $netlist header]} {
        puts stderr "equiv: no module harare_lpm in $setting(netlist)"
        exit 5
    }
    set head [string range $netlist {*}$header]
    set ports [regsub {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $head ""]
    if {$ports eq $head} {
        puts stderr "equiv: scan_out is not a port of $setting(netlist)"
        exit 5
    }
    set netlist "[string range $netlist 0 [lindex $header 0]-1]$ports[string range $netlist [lindex $header 1]+1 end]"
    set netlist [regsub {\moutput(\s+\[15:0\]\s+scan_out\s*;)} $netlist {wire\1}]
}
set channel [open [file join $inputs net.v] w]
puts -nonewline $channel $netlist
close $channel

# Collect the libraries of the flavours that the netlist uses
set flavours {}
foreach {tag flavour} {_ASAP7_75t_L LVT _ASAP7_75t_R RVT _ASAP7_75t_SL SLVT} {
    if {[string first "$tag " $netlist] >= 0} { lappend flavours $flavour }
}
set libraries {}
foreach flavour $flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob -directory [file normalize $setting(grade)] asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib]
    }
}
lappend libraries [file join [file normalize $setting(grade)] fakeram7_2048x39_SS.lib]
puts "equiv: netlist uses [join $flavours {, }]"

# Name the layout's cells that have no logic, and refuse any other unknown cell
set known {}
foreach library $libraries {
    set channel [open $library]
    foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)} [read $channel]] { dict set known $name 1 }
    close $channel
}
set ignored {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(} $netlist] {
    if {$master in {module input output inout wire assign} || [dict exists $known $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*$} $master]} {
        if {$master ni $ignored} { lappend ignored $master }
        continue
    }
    puts stderr "equiv: the netlist instantiates $master, which no library holds"
    exit 5
}
unset netlist

# Write the reference from the RTL
set reference [list gatesyn ref --top harare_lpm -I $setting(rtl) -G BANKS=$setting(banks) \
    -o [file join $inputs ref.v] --findings [file join $inputs ref.found]]
foreach library $libraries { lappend reference --lib $library }
if {$setting(scan)} { lappend reference --remove-port scan_out }
lappend reference {*}[lsort [glob $setting(rtl)/*.v]]
puts "equiv: writing the reference"
if {[catch {exec {*}$reference 2>@stderr} message]} {
    puts stderr "equiv: the reference could not be written: $message"
    exit 5
}

# Let an x of the RTL take any value where the reference holds one, as simulation does
set channel [open [file join $inputs ref.found]]
set findings [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(x|undriven|full_case|parallel_case)\s}]
close $channel
set golden_x free
if {[llength $findings]} {
    set golden_x dont_care
    puts "equiv: the RTL holds unknown values, so they match any value:"
    foreach finding $findings { puts "equiv:   $finding" }
}

# Copy the synthesis stages, which guide the proof
file copy [file normalize $setting(stages)] [file join $inputs stages]

# Fill in the job
set scan_keys ""
if {$setting(scan)} { set scan_keys "constants: {scan_en: 0}" }
if {[llength $ignored]} {
    append scan_keys "\nignored_cells: \[[join [lmap name $ignored { format '%s' $name }] {, }]\]"
    puts "equiv: cells without logic left out: [join $ignored {, }]"
}
set channel [open $template]
set job [string map [list \
    @LIBERTY@ "\[[join [lmap library $libraries { format '%s' $library }] {, }]\]" \
    @GOLDEN_X@ $golden_x \
    @SCAN@ $scan_keys \
    @WALL@ $setting(wall) \
    @THREADS@ $setting(threads)] [read $channel]]
close $channel
set channel [open [file join $work job.yaml] w]
puts -nonewline $channel $job
close $channel

# Prove, in the working folder
puts "equiv: running eqcheck, at most $setting(wall) s"
cd $work
set code [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set status 0
if {$code} {
    set status 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set status [lindex [dict get $options -errorcode] 2] }
}
set minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]
if {$status == 0} {
    puts "equiv: PASS, equivalent ($minutes min)"
} else {
    puts "equiv: FAIL, eqcheck exit $status ($minutes min); see [file join $work eqcheck.log]"
}
exit $status
