# Harare-LPM synthesis

# Read the settings from the command line (NAME=VALUE words)
array set setting {
    banks 6
    threads 4
    grade build/grade/lib
    out build/synth
    flavours {LVT RVT}
    sdc constraints/func.sdc
    rtl rtl
}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value] || ![info exists setting($name)]} {
        error "synth: unknown setting $word"
    }
    set setting($name) $value
}
puts "synth: $setting(rtl) with BANKS=$setting(banks), flavours $setting(flavours), $setting(threads) threads, into $setting(out)"
file mkdir $setting(out)
set_thread_count $setting(threads)

# Read the derived slow libraries, SRAM last
# The first flavour read gives the flops and clock buffers, and the first file the units.
foreach flavour $setting(flavours) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain -directory $setting(grade) asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib]
        if {[llength $found] != 1} { error "synth: no single $group $flavour SS library in $setting(grade)" }
        read_liberty [lindex $found 0]
    }
}
read_liberty [file join $setting(grade) fakeram7_2048x39_SS.lib]

# Bar cells the layout flow cannot take
# The flow swaps DFFHQN flops for SDFH scan flops after the floorplan, so every other flop, latch
# and scan cell is barred. The smallest drive strengths are barred as in the layout flow.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the RTL
read_rtl -top harare_lpm -include $setting(rtl) -parameter BANKS=$setting(banks) {*}[lsort [glob $setting(rtl)/*.v]]

# Keep registers as written for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n presetn}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $setting(sdc)

# Time ports from the registers' clock edge, with no tree in between
# Port budgets count from the mean clock arrival at the registers, where the tree's insertion delay cancels.
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "synth: [llength $gates] clock gates held"
if {[llength $gates]} { set_dont_touch $gates }

# Synthesize, keeping the stages for the equivalence check
puts "synth: synthesizing"
synthesize -stages [file join $setting(out) stages]

# Write the netlist and reports
write_netlist [file join $setting(out) harare_lpm.v]
write_register_record [file join $setting(out) registers.tsv]
report_results > [file join $setting(out) results.txt]
report_cell_usage -flat > [file join $setting(out) cells.txt]
report_checks -path_count 20 > [file join $setting(out) paths.txt]
report_estimate -path_count 4 > [file join $setting(out) estimate.txt]
report_check_types > [file join $setting(out) limits.txt]
report_results

# Count cells, buffers, flops and the SLVT share
array set count {cells 0 buffers 0 flops 0 macros 0 slvt 0}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    incr count(cells)
    if {[get_property $cell is_buffer]} { incr count(buffers) }
    if {[string match DFF* $master]} { incr count(flops) }
    if {[get_property $cell is_macro]} { incr count(macros) }
    if {[string match *_SL $master]} { incr count(slvt) }
}
set summary [format "BANKS=%s cells %d, without buffers %d, buffers %d, flops %d, macros %d, area %.1f um2, SLVT %.1f%%" \
    $setting(banks) $count(cells) [expr {$count(cells) - $count(buffers)}] $count(buffers) $count(flops) $count(macros) \
    $area [expr {100.0 * $count(slvt) / $count(cells)}]]
set channel [open [file join $setting(out) summary.txt] w]
puts $channel $summary
close $channel
puts "synth: $summary"
puts "synth: netlist [file join $setting(out) harare_lpm.v]"
