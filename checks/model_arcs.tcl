# Timing model arcs against the netlist

set usage "usage: tclsh model_arcs.tcl \[-views DIR\] \[-corners {ss ff}\] \[-work DIR\]"
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corners {ss ff}
set work_dir ""
fconfigure stdout -buffering line

# Read the command line
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -views { set argv [lassign $argv views_dir] }
    -corners { set argv [lassign $argv corners] }
    -work { set argv [lassign $argv work_dir] }
    default { puts stderr $usage; exit 2 }
  }
}
if {$work_dir eq ""} {
  set work_dir [file join [file dirname [file normalize $views_dir]] views_check]
}
proc stop {text} {
  puts "model_arcs: FAIL $text"
  exit 1
}

# Find the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]
set netlist [file join $views_dir $design.v]
set spef(ss) [file join $views_dir ${design}_filled.spef]
set spef(ff) [file join $views_dir $design.spef]
foreach file [list $netlist $spef(ss) $spef(ff)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
foreach corner $corners {
  if {$corner ni {ss ff}} {
    stop "unknown corner $corner"
  }
  set model($corner) [file join $views_dir ${design}_$corner.lib]
  set libraries($corner) [expr {$corner eq "ss" ? $liberty_files : $liberty_files_fast}]
  if {![file readable $model($corner)] || [llength $libraries($corner)] < 11} {
    stop "missing the $corner model or Liberty set"
  }
}
file mkdir $work_dir

# Wrap the model in a netlist with the block's ports
set channel [open $netlist]
set header ""
while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  append header $line \n
}
close $channel
if {![regexp "module $design \\((\[^)\]*)\\);" $header -> port_list]} {
  stop "no port list of $design in $netlist"
}
set ports [lmap port [split $port_list ,] { string trim $port }]
set wrapper [file join $work_dir ${design}_model.v]
set channel [open $wrapper w]
puts $channel "module ${design}_model ([join $ports {, }]);"
foreach line [split $header \n] {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    puts $channel $line
  }
}
puts $channel " $design u_model ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
puts $channel "endmodule"
close $channel
puts "model_arcs: model wrapped with [llength $ports] ports in $wrapper"

# Time the netlist and the model, as written and with the hand-off derates
# The core period is the functional one, which the models were written with. Four sessions run at a time.
set session [file join $root checks arc_values.tcl]
proc relay {label pipe log} {
  if {[gets $pipe line] >= 0} {
    puts $log $line
    if {[string match "arc_values: *" $line]} {
      puts "model_arcs: $label [string range $line 12 end]"
    }
    return
  }
  if {[eof $pipe]} {
    fconfigure $pipe -blocking 1
    set ::status($label) [catch {close $pipe}]
    close $log
    incr ::running -1
  }
}
proc start {corner view} {
  global work_dir libraries netlist spef model wrapper design session
  set label ${view}_$corner
  set ::env(ARC_VIEW) $view
  set ::env(ARC_PERIOD) 869.5
  set ::env(ARC_OUT) [file join $work_dir arcs_$label.tsv]
  if {$view eq "netlist"} {
    set ::env(ARC_LIBERTY) $libraries($corner)
    set ::env(ARC_NETLIST) $netlist
    set ::env(ARC_TOP) $design
    set ::env(ARC_SPEF) $spef($corner)
  } else {
    set ::env(ARC_LIBERTY) [list $model($corner)]
    set ::env(ARC_NETLIST) $wrapper
    set ::env(ARC_TOP) ${design}_model
    set ::env(ARC_SPEF) ""
  }
  file delete $::env(ARC_OUT)
  set log [open [file join $work_dir arcs_$label.log] w]
  set pipe [open |[list sta -no_init -no_splash -threads 1 -exit $session 2>@1] r]
  fconfigure $pipe -blocking 0 -buffering line
  fileevent $pipe readable [list relay $label $pipe $log]
  incr ::running
}
set views {netlist model derated}
set jobs {}
foreach view $views {
  foreach corner $corners {
    lappend jobs $corner $view
  }
}
set running 0
while {[llength $jobs] || $running > 0} {
  if {[llength $jobs] && $running < 4} {
    set jobs [lassign $jobs corner view]
    start $corner $view
    continue
  }
  vwait running
}

# Read the arc values
foreach corner $corners {
  foreach view $views {
    set label ${view}_$corner
    set table_file [file join $work_dir arcs_$label.tsv]
    if {$status($label) || ![file readable $table_file]} {
      stop "the $label session failed, see [file join $work_dir arcs_$label.log]"
    }
    set values($label) [dict create]
    set channel [open $table_file]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] group port late early
      dict set values($label) $group $port [list $late $early]
    }
    close $channel
  }

  # Take the model's clock insertion at an ideal clock edge from its clock tree paths
  set channel [open $model($corner)]
  set text [read $channel]
  close $channel
  foreach clock {clk pclk} {
    set insertion($corner,$clock) {none none}
    set pin_at [string first "pin(\"$clock\")" $text]
    foreach {side index} {max 0 min 1} {
      set at [string first "timing_type : ${side}_clock_tree_path" $text $pin_at]
      if {$pin_at < 0 || $at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("(-?[0-9.]+)} $text -> value]} {
        stop "no $side clock tree path of $clock in $model($corner)"
      }
      lset insertion($corner,$clock) $index $value
    }
  }
}

# Compare the arcs
# Each row takes the port that the netlist gives the largest setup or hold time, or the longest or shortest
# clock-to-output delay, and names the port of the largest difference in the group, for the model as written
# and with the derates.
set arcs {
  "request inputs" late "setup, request inputs" max
  "request inputs" early "hold, request inputs" max
  "request ready" late "clk to req_ready, longest" max
  "request ready" early "clk to req_ready, shortest" min
  "result outputs" late "clk to results, longest" max
  "result outputs" early "clk to results, shortest" min
  "APB inputs" late "setup, APB inputs" max
  "APB inputs" early "hold, APB inputs" max
  "APB outputs" late "pclk to APB outputs, longest" max
  "APB outputs" early "pclk to APB outputs, shortest" min
  "scan inputs" late "setup, scan_in 0-14" max
  "scan inputs" early "hold, scan_in 0-14" max
  "scan outputs" late "clk to scan_out 0-14, longest" max
  "scan outputs" early "clk to scan_out 0-14, shortest" min
  "pclk scan input" late "setup, scan_in 15" max
  "pclk scan output" late "pclk to scan_out 15, longest" max
  "core reset" late "rst_n to its synchroniser" max
  "APB reset" late "presetn to its synchroniser" max
}
foreach corner $corners {
  puts ""
  puts "model_arcs: [string toupper $corner] model against the netlist with its parasitics, times in ps"
  puts [format "%-32s %-14s %8s %8s %8s %8s %8s   %s" arc port model derated netlist diff "diff" "largest diffs in group"]
  puts [format "%-32s %-14s %8s %8s %8s %8s %8s" "" "" "" "" "" model derated]
  foreach {group side title pick} $arcs {
    set index [expr {$side eq "late" ? 0 : 1}]
    set chosen ""
    set largest [dict create model "" derated ""]
    dict for {port pair} [dict get $values(netlist_$corner) $group] {
      set netlist_value [lindex $pair $index]
      set row [list $port $netlist_value]
      foreach view {model derated} {
        set ports [dict get $values(${view}_$corner) $group]
        set value [expr {[dict exists $ports $port] ? [lindex [dict get $ports $port] $index] : "none"}]
        lappend row $value
        if {$netlist_value eq "none" || $value eq "none"} {
          if {$netlist_value ne $value} {
            dict set largest $view [list unmatched $port]
          }
          continue
        }
        set difference [expr {$value - $netlist_value}]
        set previous [dict get $largest $view]
        if {[lindex $previous 0] ne "unmatched" && ($previous eq "" || abs($difference) > abs([lindex $previous 0]))} {
          dict set largest $view [list [format %.1f $difference] $port]
        }
      }
      if {"none" in $row} {
        continue
      }
      if {$chosen eq "" || ($pick eq "max" ? $netlist_value > [lindex $chosen 1] : $netlist_value < [lindex $chosen 1])} {
        set chosen $row
      }
    }
    set spread "[join [dict get $largest model]] / [join [dict get $largest derated]]"
    if {$chosen eq ""} {
      puts [format "%-32s %-14s %8s %8s %8s %8s %8s   %s" $title - none none none - - $spread]
      continue
    }
    lassign $chosen port netlist_value model_value derated_value
    puts [format "%-32s %-14s %8.1f %8.1f %8.1f %8.1f %8.1f   %s" $title $port $model_value $derated_value \
      $netlist_value [expr {$model_value - $netlist_value}] [expr {$derated_value - $netlist_value}] $spread]
  }
  foreach clock {clk pclk} {
    if {![dict exists $values(netlist_$corner) insertion $clock]} {
      stop "no clock latency of $clock from the netlist at $corner"
    }
    lassign [dict get $values(netlist_$corner) insertion $clock] late early
    lassign $insertion($corner,$clock) model_late model_early
    puts [format "%-32s %-14s %8.1f %8s %8.1f %8.1f" "$clock insertion, latest" $clock $model_late - $late \
      [expr {$model_late - $late}]]
    puts [format "%-32s %-14s %8.1f %8s %8.1f %8.1f" "$clock insertion, earliest" $clock $model_early - $early \
      [expr {$model_early - $early}]]
  }
}
puts ""
puts "model_arcs: done"
