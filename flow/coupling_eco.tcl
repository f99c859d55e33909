# Repair with the top's wires on the reserved tracks
# The last repairs of detailed routing extract with the reserved tracks empty, and the nets that they route on long
# M7 runs then break the slew limit once the top's wires lie beside them. Each round here draws a wire on every
# reserved track, extracts, takes the wires out again and folds their couplings into the block's ground
# capacitance, twice on signal nets for a neighbour switching the other way, and once on clock nets, whose
# neighbours the top keeps quiet. Slews and setup are repaired on that extraction, hold
# on the one with the couplings counted once, and the changed nets are placed, routed and extracted again. Rounds
# end when slews, setup and hold are met with the tracks empty and the couplings counted twice and once, or after
# the last round.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

set top_net_name top_reserved_m7
set eco_dir $flow_dir/[setting_from_env COUPLING_ECO_TO coupling_eco]
set eco_rounds [setting_from_env ECO_ROUNDS 4]
set stuck_clock_nets {}
set eco_hold_margin 5
set split_buffer BUFx4f_ASAP7_75t_R
set clock_split_buffer BUFx12f_ASAP7_75t_L

# Keep 5% of the 45 ps clock pin limit in hand
# Sign-off's extraction read a clock gate's pin 1.8 ps slower than this stage's, 45.2 ps where the stage saw 43.4 ps.
set clock_pin_limit 45.0
set clock_pin_aim [expr {0.95 * $clock_pin_limit}]
file mkdir $eco_dir

# Read the router's incremental steps
set eco_hook [setting_from_env ECO_HOOK_TCL ""]
if {$eco_hook eq ""} {
  error "ECO_HOOK_TCL names no script with eco_begin, eco_keep_layers, eco_route and eco_end"
}
source $eco_hook

# Release 2.0 runs this stage again after the clock repair, with the clock couplings counted twice for setup
set from_stage [setting_from_env COUPLING_ECO_FROM routed]
set to_stage [setting_from_env COUPLING_ECO_TO coupling_eco]
set clock_coupling_scale [setting_from_env COUPLING_ECO_CLOCK_SCALE 1]
# The run after the clock repair also splits clock wires over the 70 ps limit whose driver is the largest, since that
# repair can leave a riser below M7 with no lever left.
set split_clock_wires [setting_from_env COUPLING_ECO_SPLIT_CLOCKS 0]
open_stage $from_stage {ss ff}
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers
set top_layer [lindex [split $signal_layers -] 1]
set bottom_layer [lindex [split $signal_layers -] 0]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set block [ord::get_db_block]

# Extract with the top's wires and write the folded extractions
# Returns the paths of the extractions with the couplings counted twice (once on clock nets) and once.
proc filled_extractions {round} {
  uplevel #0 [list source [file join $::flow_script_dir reserved_wires.tcl]]
  extract_parasitics {*}$::extract_args
  set filled $::eco_dir/filled_$round.spef
  write_spef $filled
  remove_reserved_wires
  set clock_file $::eco_dir/clock_nets.txt
  set out [open $clock_file w]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $out [$net getName]
    }
  }
  close $out
  set folded {}
  foreach {name scale clock_scale} [list x2 2 $::clock_coupling_scale x1 1 1] {
    set target $::eco_dir/filled_${round}_$name.spef
    puts [exec python3 [file join $::flow_script_dir fold_couplings.py] $filled $target \
      --prefix ${::top_net_name}_ --scale $scale --clock-scale $clock_scale --clock-nets $clock_file]
    lappend folded $target
  }
  file delete $filled
  return $folded
}
set flow_script_dir [file dirname [info script]]

# Count the pins over their slew or capacitance limits, and read the worst slacks
proc limits_and_slack {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set over 0
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)\s*$} $line]} {
      incr over
      if {$over <= 10} {
        puts $::eco_report "  over: [string trim $line]"
      }
    }
  }
  foreach {pin_name slew} [close_clock_pins] {
    if {$slew <= $::clock_pin_limit} {
      incr over
      puts $::eco_report [format "  close: %s %.2f ps, aim %.2f ps" $pin_name $slew $::clock_pin_aim]
    }
  }
  with_output_to_variable text {report_worst_slack -max -digits 1}
  if {![regexp {worst slack max (-?[0-9.]+)} $text -> setup]} {
    error "no setup slack in: $text"
  }
  with_output_to_variable text {report_worst_slack -min -digits 1}
  if {![regexp {worst slack min (-?[0-9.]+)} $text -> hold]} {
    error "no hold slack in: $text"
  }
  return [list $over $setup $hold]
}

# List the register and clock-gate clock pins over the aim, with their slews
proc close_clock_pins {} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_pin_aim} {
      lappend found [get_full_name $pin] $slew
    }
  }
  return $found
}

# Time the three extractions: tracks empty, couplings twice and once
proc time_cases {round x2 x1} {
  extract_parasitics {*}$::extract_args
  set empty $::eco_dir/empty_$round.spef
  write_spef $empty
  read_spef $empty
  set figures [dict create]
  puts $::eco_report "round $round empty"
  dict set figures empty [limits_and_slack]
  read_spef $x2
  puts $::eco_report "round $round x2"
  dict set figures x2 [limits_and_slack]
  read_spef $x1
  puts $::eco_report "round $round x1"
  dict set figures x1 [limits_and_slack]
  dict for {name values} $figures {
    lassign $values over setup hold
    set line [format "round %d %-5s limits over %4d  setup %7.1f ps  hold %7.1f ps" $round $name $over $setup $hold]
    puts "coupling_eco: $line"
    puts $::eco_report $line
  }
  flush $::eco_report
  return $figures
}

proc cases_met {figures} {
  dict for {name values} $figures {
    lassign $values over setup hold
    if {$over > 0 || $setup < 0 || $hold < 0} {
      return 0
    }
  }
  return 1
}

# Find the nets over their limits that run on the reserved layer, and route them below it
# Clock nets go only where their driver is already the largest of its family.
proc nets_off_layer {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set layer [[ord::get_db_tech] findLayer $::reserved_layer]
  set below [[$layer getLowerLayer] getLowerLayer]
  set names [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set names [get_full_name $net] 1
    }
  }
  set moved {}
  set shape_itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach name [dict keys $names] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" ||
        ([$net getSigType] eq "CLOCK" && [lsearch -exact $::stuck_clock_nets $name] < 0)} {
      continue
    }
    set on_layer 0
    $shape_itr begin [$net getWire]
    while {[$shape_itr next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        set on_layer 1
        break
      }
    }
    if {$on_layer} {
      lappend moved $net
    }
  }
  set clock_bottom [lindex [split $::clock_layers -] 0]
  foreach net $moved {
    set bottom [expr {[$net getSigType] eq "CLOCK" ? $clock_bottom : $::bottom_layer}]
    eco_keep_layers [get_nets [$net getName]] $bottom [$below getName]
    odb::dbWire_destroy [$net getWire]
  }
  return $moved
}

# Buffer the far loads of nets whose wire alone breaks the slew limit
# Sizing the driver does not help there, and the routed wire is not cut for length, so a buffer goes midway.
proc split_long_wires {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set loads [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend loads [get_full_name $net] $pin_name
    }
  }
  set dbu [$::block getDbUnitsPerMicron]
  set split {}
  dict for {net_name pin_names} $loads {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || ([$net getSigType] eq "CLOCK" && !$::split_clock_wires)} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getBBox]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin_name $pin_names {
      set box [[$::block findInst [get_name [get_cells -of_objects [get_pins $pin_name]]]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pin_names]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pin_names]}]
    }
    set x [expr {(($x + ([$driver xMin] + [$driver xMax]) / 2.0) / 2.0) / $dbu}]
    set y [expr {(($y + ([$driver yMin] + [$driver yMax]) / 2.0) / 2.0) / $dbu}]
    if {[$net getSigType] ne "CLOCK"} {
      insert_buffer -buffer_cell $::split_buffer -load_pins [get_pins $pin_names] -location [list $x $y] -buffer_name split
      lappend split $net_name
      continue
    }
    # Lift the hold on held loads, such as the SRAM chains' mouths, while their input is rewired
    set held {}
    foreach pin_name $pin_names {
      set load [$::block findInst [get_name [get_cells -of_objects [get_pins $pin_name]]]]
      if {[$load isDoNotTouch]} {
        $load setDoNotTouch 0
        lappend held $load
      }
    }
    set buffer [insert_buffer -buffer_cell $::clock_split_buffer -load_pins [get_pins $pin_names] -location [list $x $y] \
      -buffer_name clock_split]
    foreach load $held {
      $load setDoNotTouch 1
    }
    if {[catch {get_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    foreach iterm [[$::block findInst $buffer_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    lappend split $net_name
  }
  return $split
}

# Size up the drivers of clock nets over their limits
# The tree's own cells and clock gates go one size up in their family, which the placement then makes room for.
# Cells held against change, such as the SRAM clock drivers, are left as they are.
set clock_families [list $cts_buffers {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}]
proc upsize_clock_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers [dict create]
  set pin_names [dict keys [close_clock_pins]]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin_name]} {
      lappend pin_names $pin_name
    }
  }
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        dict set drivers [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  set sized {}
  set ::stuck_clock_nets {}
  dict for {inst_name master_name} $drivers {
    set grown 0
    foreach family $::clock_families {
      set index [lsearch -exact $family $master_name]
      if {$index >= 0 && $index < [llength $family] - 1} {
        replace_cell [get_cells $inst_name] [lindex $family [expr {$index + 1}]]
        lappend sized "$inst_name [lindex $family [expr {$index + 1}]]"
        set grown 1
      }
    }
    if {!$grown} {
      foreach iterm [[$::block findInst $inst_name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ::stuck_clock_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  return $sized
}

# Buffer the clock pins over the aim whose driver is already the largest, midway along the wire
# Nets taken off the reserved layer in the same round wait for their new route.
proc split_clock_pins {moved} {
  set moved_names [lmap net $moved {$net getName}]
  set dbu [$::block getDbUnitsPerMicron]
  set split {}
  foreach {pin_name slew} [close_clock_pins] {
    set pin [get_pins $pin_name]
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [lsearch -exact $::stuck_clock_nets [$net getName]] < 0 ||
        [lsearch -exact $moved_names [$net getName]] >= 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getBBox]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set load [[$::block findInst [get_name [get_cells -of_objects $pin]]] getBBox]
    set x [expr {([$driver xMin] + [$driver xMax] + [$load xMin] + [$load xMax]) / 4.0 / $dbu}]
    set y [expr {([$driver yMin] + [$driver yMax] + [$load yMin] + [$load yMax]) / 4.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $::clock_split_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name clock_split]
    if {[catch {get_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    foreach iterm [[$::block findInst $buffer_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    lappend split [format "%s %.2f" $pin_name $slew]
  }
  return $split
}

set eco_report [open $report_dir/coupling_eco.rpt w]
puts $eco_report "Repair with a wire on every reserved $reserved_layer track: limits over (slew and capacitance pins),"
puts $eco_report "setup at ss and hold at ff, with the tracks empty, the couplings counted twice (once on clock nets) and once"
set cell_count_before [llength [$block getInsts]]
set met 0
set session 0
for {set round 0} {$round <= $eco_rounds} {incr round} {
  lassign [filled_extractions $round] x2_spef x1_spef
  set figures [time_cases $round $x2_spef $x1_spef]
  if {[cases_met $figures]} {
    set met 1
    break
  }
  if {$round == $eco_rounds} {
    break
  }

  # Keep the nets that break their limits off the reserved layer
  # Their wires are taken up, so that they are routed again below it, and the repairs then size and buffer them.
  eco_begin
  set session 1
  read_spef $x2_spef
  set sized [upsize_clock_drivers]
  puts $eco_report "round [expr {$round + 1}]: [llength $sized] clock drivers sized up: $sized"
  set moved [nets_off_layer]
  puts $eco_report "round [expr {$round + 1}]: [llength $moved] nets over their limits taken off $reserved_layer"

  # Repair slews and setup with the couplings counted twice, hold with them once
  repair_design
  set split [split_long_wires]
  puts $eco_report "round [expr {$round + 1}]: [llength $split] nets split midway"
  set clock_split [split_clock_pins $moved]
  puts $eco_report "round [expr {$round + 1}]: [llength $clock_split] clock pins buffered midway: $clock_split"
  repair_timing -setup -setup_margin $repair_setup_margin
  read_spef $x1_spef
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $repair_setup_margin
  set result [eco_route $route_args $extract_args]
  puts "coupling_eco: round [expr {$round + 1}] routed: $result"
  puts $eco_report "round [expr {$round + 1}] routed: $result"
}
set markers [expr {$session ? [eco_end] : 0}]

# Mend what the incremental routes left
set markers [finish_route]
puts $eco_report "cells [expr {[llength [$block getInsts]] - $cell_count_before}] added, router markers left $markers"
puts $eco_report [expr {$met ? "met in all three cases" : "not met in all three cases after $eco_rounds rounds"}]
close $eco_report
foreach file [glob -nocomplain $eco_dir/filled_*.spef $eco_dir/empty_*.spef] {
  file delete $file
}

connect_supplies
save_stage $to_stage
