# Timing with wires on the reserved tracks

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

set coupling_dir [setting_from_env COUPLING_DIR build/coupling]
set coupling_scale [setting_from_env COUPLING_SCALE 2]
set clock_coupling_scale [setting_from_env COUPLING_CLOCK_SCALE 1]
set top_net_name top_reserved_m7
file mkdir $coupling_dir
file delete -force $coupling_dir/reserved_coupling.rpt

open_stage final {ss ff}
set ::clock_tree_built 1

# Draw a wire on every reserved track
source [file join [file dirname [info script]] reserved_wires.tcl]

# Extract with the added wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set filled_spef $coupling_dir/final_filled.spef
write_spef $filled_spef
puts "reserved_coupling: wrote $filled_spef"

# Scale the couplings to the added nets in a copy of the extraction
# Each such coupling is multiplied, and every net's total follows.
proc scale_couplings {source target scale {clock_scale ""}} {
  if {$clock_scale eq ""} {
    set clock_scale $scale
  }
  set in [open $source]
  set out [open $target w]
  set top_ids {}
  set clock_ids {}
  set section ""
  set held {}
  set scaled_count 0
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      switch -- $keyword {
        *NAME_MAP - *PORTS - *CONN - *CAP - *RES {
          set section $keyword
        }
        *D_NET {
          set section $keyword
          lassign [split $line] -> net_id total
          set delta 0.0
          set held {}
          continue
        }
        *END {
          puts $out "*D_NET $net_id [expr {$total + $delta}]"
          puts $out [join $held \n]
          puts $out $line
          set held {}
          set section ""
          continue
        }
      }
      if {$section eq "*NAME_MAP" && [regexp "^(\\*\[0-9\]+) (${::top_net_name}_\[0-9_\]+)\$" $line -> id name]} {
        dict set top_ids $id 1
        dict set top_ids $name 1
      } elseif {$section eq "*NAME_MAP" && [regexp {^(\*[0-9]+) (\S+)$} $line -> id name] &&
                [dict exists $::clock_net_names [string map {\\ {}} $name]]} {
        dict set clock_ids $id 1
      }
    }
    set fields [split $line]
    if {$section eq "*CAP" && [llength $fields] == 4} {
      lassign $fields number first second value
      set first_net [lindex [split $first :] 0]
      set second_net [lindex [split $second :] 0]
      if {[dict exists $top_ids $first_net] || [dict exists $top_ids $second_net]} {
        set factor $scale
        if {[dict exists $clock_ids $first_net] || [dict exists $clock_ids $second_net]} {
          set factor $clock_scale
        }
        set delta [expr {$delta + ($factor - 1) * $value}]
        set line "$number $first $second [expr {$factor * $value}]"
        incr scaled_count
      }
    }
    if {$section in {*D_NET *CONN *CAP *RES}} {
      lappend held $line
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
  if {[dict size $top_ids] == 0} {
    error "no ${::top_net_name}_* nets in $source"
  }
  puts "reserved_coupling: $scaled_count couplings to ${::top_net_name}_* scaled by $scale in $target"
  return $scaled_count
}

# Collect the clock nets
# The tracks beside the block's clock wires carry only quiet top-level nets, so their couplings count once.
set clock_net_names [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_net_names [string map {\\ {}} [$net getName]] 1
  }
}
puts "reserved_coupling: [dict size $clock_net_names] clock nets, their couplings scaled by $clock_coupling_scale"

set scaled_spef $coupling_dir/final_filled_x$coupling_scale.spef
set free_spef $coupling_dir/final_filled_x0.spef
if {[scale_couplings $filled_spef $scaled_spef $coupling_scale $clock_coupling_scale] == 0} {
  error "no couplings to ${top_net_name}_* in $filled_spef"
}
scale_couplings $filled_spef $free_spef 0

# Count the couplings twice on clock wires as well, as if the top's nets beside them switched
set clock_spef $coupling_dir/final_filled_x${coupling_scale}_clock.spef
scale_couplings $filled_spef $clock_spef $coupling_scale $coupling_scale

# Find the worst slack, total negative slack and endpoint slacks of a scene
proc scene_slack {scene delay} {
  set worst ""
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} {
      dict set ends $endpoint $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay paths at $scene"
  }
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list $worst $total $ends]
}

# Read the clock latency of clk at a scene
proc clock_latency {scene} {
  with_output_to_variable text [list report_clock_latency -clocks clk -scenes $scene -digits 1]
  set start [string first "rise -> rise" $text]
  if {$start < 0 ||
      ![regexp -line -start $start {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> early late] ||
      ![regexp -line -start $start {^\s*(-?[0-9.]+) skew$} $text -> spread]} {
    error "no clk latency at $scene: $text"
  }
  with_output_to_variable text [list report_clock_skew -[expr {$scene eq "ss" ? "setup" : "hold"}] -clocks clk -scenes $scene -digits 1]
  if {![regexp {(-?[0-9.]+) (setup|hold) skew} $text -> skew]} {
    error "no clk skew at $scene: $text"
  }
  return [list $early $late $spread $skew]
}

# Find the worst slew on the clock and signal nets that use the reserved layer
proc layer_slew {nets} {
  set worst [dict create CLOCK {0 {}} SIGNAL {0 {}}]
  foreach name $nets {
    set type [expr {[[$::block findNet $name] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      set slew [get_property $pin slew_max]
      if {$slew > [lindex [dict get $worst $type] 0]} {
        dict set worst $type [list $slew $name]
      }
    }
  }
  return $worst
}

# List the pins over their slew limit
# The added ports take the SDC's input driving cell onto their long wires, so they are left out.
proc slew_violations {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)\s*$} $line] && ![string match "${::top_net_name}_*" $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# Time one extraction at both corners
proc time_case {name spef} {
  puts "reserved_coupling: timing $name"
  read_spef $spef
  read_sdc $::sdc_file
  lassign [scene_slack ss max] setup_worst setup_total setup_ends
  lassign [scene_slack ff min] hold_worst hold_total hold_ends
  set slews [layer_slew $::layer_nets]
  set slew_violations [slew_violations]
  set latency_ss [clock_latency ss]
  set latency_ff [clock_latency ff]
  set paths $::coupling_dir/paths_$name.rpt
  report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $paths
  report_checks -path_delay max -scenes ss -fields {slew capacitance} -digits 1 >> $paths
  report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $paths
  report_checks -path_delay min -scenes ff -fields {slew capacitance} -digits 1 >> $paths
  set out [open $paths a]
  puts $out "\nPins over their slew limit\n[join $slew_violations \n]"
  close $out
  dict set ::cases $name [dict create setup_worst $setup_worst setup_total $setup_total hold_worst $hold_worst \
    hold_total $hold_total setup_ends $setup_ends hold_ends $hold_ends slews $slews slew_violations $slew_violations \
    latency_ss $latency_ss latency_ff $latency_ff]
  puts [format "reserved_coupling: %s setup %.1f ps, hold %.1f ps" $name $setup_worst $hold_worst]
}

# Time the four extractions
set cases [dict create]
time_case normal $flow_dir/final.spef
time_case filled $filled_spef
time_case filled_x$coupling_scale $scaled_spef
time_case filled_x0 $free_spef
time_case clock_x$coupling_scale $clock_spef

# Take the worse of one and zero couplings for hold
set hold_case filled
if {[dict get $cases filled_x0 hold_worst] < [dict get $cases filled hold_worst]} {
  set hold_case filled_x0
}
set setup_case filled_x$coupling_scale

# Write the summary
set report $coupling_dir/reserved_coupling.rpt
set out [open $report w]
puts $out "Timing with $piece_count wires on the reserved $reserved_layer tracks (${top_net_name}_*), couplings to it scaled by $coupling_scale for setup"
puts $out "Setup at ss, hold at ff, times in ps. Slews are the worst on clock and signal nets that use $reserved_layer,"
puts $out "slew_over counts the pins over their limit, and latency is the earliest and latest clk arrival at a sink."
puts $out ""
puts $out [format "%-12s %9s %9s %9s %9s %9s %9s %9s %-15s %-15s %9s %9s" case setup_wns setup_tns hold_wns hold_tns \
  m7_clock m7_signal slew_over latency_ss latency_ff skew_ss skew_ff]
dict for {name figures} $cases {
  set latency_ss [dict get $figures latency_ss]
  set latency_ff [dict get $figures latency_ff]
  set slews [dict get $figures slews]
  puts $out [format "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9d %-15s %-15s %9.1f %9.1f" $name \
    [dict get $figures setup_worst] [dict get $figures setup_total] [dict get $figures hold_worst] \
    [dict get $figures hold_total] [lindex [dict get $slews CLOCK] 0] [lindex [dict get $slews SIGNAL] 0] \
    [llength [dict get $figures slew_violations]] "[lindex $latency_ss 0] to [lindex $latency_ss 1]" \
    "[lindex $latency_ff 0] to [lindex $latency_ff 1]" [lindex $latency_ss 3] [lindex $latency_ff 3]]
}
puts $out ""
dict for {name figures} $cases {
  set slews [dict get $figures slews]
  puts $out "$name worst $reserved_layer slews on [lindex [dict get $slews CLOCK] 1] and [lindex [dict get $slews SIGNAL] 1]"
}

# List the endpoints whose slack moves most
foreach {delay case_name key} [list setup $setup_case setup_ends hold $hold_case hold_ends] {
  set base [dict get $cases normal $key]
  set moved {}
  dict for {endpoint slack} [dict get $cases $case_name $key] {
    if {[dict exists $base $endpoint]} {
      lappend moved [list [expr {$slack - [dict get $base $endpoint]}] $slack [dict get $base $endpoint] $endpoint]
    }
  }
  puts $out ""
  puts $out "Worst $delay endpoints in $case_name against normal"
  foreach row [lrange [lsort -real -index 1 $moved] 0 9] {
    lassign $row change slack normal endpoint
    puts $out [format "  %9.1f %9.1f %+7.1f  %s" $normal $slack $change $endpoint]
  }
  puts $out "Largest $delay slack losses in $case_name against normal"
  foreach row [lrange [lsort -real -index 0 $moved] 0 9] {
    lassign $row change slack normal endpoint
    puts $out [format "  %9.1f %9.1f %+7.1f  %s" $normal $slack $change $endpoint]
  }
}

set setup_worst [dict get $cases $setup_case setup_worst]
set setup_filled [dict get $cases filled setup_worst]
set hold_worst [dict get $cases $hold_case hold_worst]
puts $out ""
puts $out [format "setup with the filled extraction: %.1f ps (x1), %.1f ps (%s)" $setup_filled $setup_worst $setup_case]
puts $out [format "hold with the filled extraction: %.1f ps (%s, the worse of x1 and x0)" $hold_worst $hold_case]

# Judge the quiet-track requirement
# Where the clock case meets every limit too, the top need not keep its nets beside the block's clock wires quiet.
set clock_case clock_x$coupling_scale
set clock_met [expr {[dict get $cases $clock_case setup_worst] >= 0 && [dict get $cases $clock_case hold_worst] >= 0 &&
  [llength [dict get $cases $clock_case slew_violations]] == 0}]
puts $out [format "with clock couplings scaled by %s too: setup %.1f ps, hold %.1f ps, %d pins over their slew limit, quiet tracks %s" \
  $coupling_scale [dict get $cases $clock_case setup_worst] [dict get $cases $clock_case hold_worst] \
  [llength [dict get $cases $clock_case slew_violations]] [expr {$clock_met ? "not needed" : "needed"}]]
close $out
puts "reserved_coupling: wrote $report"

# Fail on negative slack or a slew over its limit in any of the four cases
set missed {}
foreach name [list normal filled $setup_case filled_x0] {
  set figures [dict get $cases $name]
  set slew_over [llength [dict get $figures slew_violations]]
  if {[dict get $figures setup_worst] < 0 || [dict get $figures hold_worst] < 0 || $slew_over > 0} {
    lappend missed [format "%s (setup %.1f ps, hold %.1f ps, %d pins over their slew limit)" $name \
      [dict get $figures setup_worst] [dict get $figures hold_worst] $slew_over]
  }
}
if {[llength $missed] > 0} {
  error "limits missed: [join $missed {, }]"
}
puts "reserved_coupling: slack and slews met with the tracks empty and filled"
