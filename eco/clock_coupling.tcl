# Clock coupling ECO

set eco_script_dir [file normalize [file dirname [info script]]]
set flow_script_dir [file normalize [file join $eco_script_dir .. flow]]
source [file join $flow_script_dir settings.tcl]
source [file join $flow_script_dir open.tcl]

set start_db [setting_from_env ECO_START build/flow/final.odb]
set eco_rounds [setting_from_env ECO_ROUNDS 5]
set top_net_name top_reserved_m7
set work_dir $flow_dir/clock_eco
file mkdir $work_dir $report_dir

# Keep 5% of each slew limit in hand on clock nets with the tracks empty, and 2% with the top's wires in
# Sign-off extracts the empty tracks a little slower than the router, by up to 1.8 ps on a clock pin, while the
# reserved-track check extracts the filled tracks exactly as here. Register, clock-gate and SRAM clock pins, and
# clock-gate outputs, have the 45 ps limit, the other pins of clock nets the 70 ps one.
set clock_pin_limit 45.0
set clock_net_limit 70.0
set empty_aim 0.95
set filled_aim 0.98

# Mend clock nets by size first, and then by a buffer halfway along risers of 70 um or more
# A buffer costs its branch 20 to 25 ps of latency, a larger driver only a few. Clock nets with 20 um or more of
# M7 and no larger driver go below M7, where M5 costs about half as much again in resistance but has no coupling
# to the top.
set riser_length 70.0
set keep_trunk_layers [setting_from_env CLOCK_ECO_KEEP_TRUNK 0]
set lower_length 20.0
set riser_buffer BUFx16f_ASAP7_75t_L
set gate_family {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Give the SRAM clock drivers the input of BUFx12, half that of BUFx16f
# Their SRAM clock pins see 25 to 32 ps against the 45 ps limit, so they can spare the drive, and the long riser
# ahead of them then carries less load.
set macro_driver_pattern sram_clock_driver_*
set macro_driver_small BUFx12_ASAP7_75t_L
set eco_setup_margin 5.0
set eco_hold_margin 3.0

# Read the router's incremental steps
set eco_hook [setting_from_env ECO_HOOK_TCL ""]
if {$eco_hook eq ""} {
  error "ECO_HOOK_TCL names no script with eco_begin, eco_keep_layers, eco_route and eco_end"
}
source $eco_hook

# Open the release 1.0 layout
puts "== open $start_db"
read_corner_libraries
read_db $start_db
read_timing_setup
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
set eco_report [open $report_dir/clock_eco.rpt w]

# Take out the fill and note every other cell
# Fill goes back in the final stage. The notes let the ECO report any cell of release 1.0 that moved or changed.
# The supply nets are held dont_touch, so the hold is lifted while the fill is taken off them.
set supply_nets [list [$block findNet VDD] [$block findNet VSS]]
set supply_held [lmap net $supply_nets {$net isDoNotTouch}]
foreach net $supply_nets {
  $net setDoNotTouch 0
}
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
foreach net $supply_nets held $supply_held {
  $net setDoNotTouch $held
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
puts "clock_eco: $fill_count fill cells taken out, [dict size $start_cells] cells held"

# Hold or free the cells of release 1.0
# Held, they neither move nor change size, so the repairs can only add cells.
proc hold_start_cells {held} {
  dict for {name values} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$held} {
      if {[lindex $values 3] ni {FIXED LOCKED}} {
        $inst setPlacementStatus FIRM
      }
      $inst setDoNotTouch 1
    } else {
      $inst setPlacementStatus [lindex $values 3]
      $inst setDoNotTouch [lindex $values 4]
    }
  }
}

# Extract with the tracks empty and filled, and write the couplings to the top's wires folded into ground
# x2c counts them twice on every net, and the block's wires crossing the top's wires twice as well, x2 counts them
# twice on signal nets and once on clock nets, x1 once and x0 not at all.
proc filled_extractions {round} {
  extract_parasitics {*}$::extract_args
  set ::empty_spef $::work_dir/empty_$round.spef
  write_spef $::empty_spef
  uplevel #0 [list source [file join $::flow_script_dir reserved_wires.tcl]]
  extract_parasitics {*}$::extract_args
  set filled $::work_dir/filled_$round.spef
  write_spef $filled
  remove_reserved_wires
  set clock_file $::work_dir/clock_nets.txt
  set out [open $clock_file w]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $out [$net getName]
    }
  }
  close $out
  set cases [dict create]
  foreach {name scale clock_scale} {x2c 2 2 x2 2 1 x1 1 1 x0 0 0} {
    set target $::work_dir/filled_${round}_$name.spef
    puts [exec python3 [file join $::flow_script_dir fold_couplings.py] $filled $target \
      --prefix ${::top_net_name}_ --scale $scale --clock-scale $clock_scale --clock-nets $clock_file]
    dict set cases $name $target
  }
  set crossed $::work_dir/filled_${round}_x2c_crossed.spef
  puts [exec python3 [file join $::eco_script_dir crossing_couplings.py] $filled $::empty_spef [dict get $cases x2c] \
    $crossed --prefix ${::top_net_name}_]
  file rename -force $crossed [dict get $cases x2c]
  file delete $filled
  return $cases
}

# Tell a trunk net, one whose loads are all tree buffers
proc trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp $::buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Find the limit of a pin on a clock net
proc clock_pin_limit {iterm} {
  set pin_name [[$iterm getMTerm] getName]
  if {$pin_name in {CLK clk GCLK}} {
    return $::clock_pin_limit
  }
  return $::clock_net_limit
}

# List the pins of clock nets over their aim, by net, with their slews
proc clock_pins_over_aim {aim} {
  set over [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $aim * [clock_pin_limit $iterm]} {
        dict lappend over [$net getName] [list [get_full_name $pin] $slew [$iterm isOutputSignal]]
      }
    }
  }
  return $over
}

# Time one extraction
# The constraints pick their reference registers for the port budgets as they are read, so they follow the parasitics.
proc load_case {spef} {
  read_spef $spef
  read_sdc $::sdc_file
}

# Count the pins over their limits and read the worst slacks
proc limits_and_slack {case aim} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set over 0
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)\s*$} $line]} {
      incr over
      if {$over <= 5} {
        puts $::eco_report "  $case over: [string trim $line]"
      }
    }
  }
  set close 0
  dict for {net_name pins} [clock_pins_over_aim $aim] {
    foreach pin $pins {
      incr close
      if {$close <= 5} {
        puts $::eco_report [format "  %s over aim: %s %.1f ps" $case {*}[lrange $pin 0 1]]
      }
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
  return [list $over $close $setup $hold]
}

# Time the empty tracks and the four folded cases
proc time_cases {round cases} {
  set figures [dict create]
  foreach {name spef} [concat [list empty $::empty_spef] $cases] {
    load_case $spef
    dict set figures $name [limits_and_slack $name [expr {$name eq "empty" ? $::empty_aim : $::filled_aim}]]
    lassign [dict get $figures $name] over close setup hold
    set line [format "round %d %-5s over limit %3d  over aim %3d  setup %7.1f ps  hold %7.1f ps" \
      $round $name $over $close $setup $hold]
    puts "clock_eco: $line"
    puts $::eco_report $line
  }
  flush $::eco_report
  return $figures
}

proc cases_met {figures} {
  dict for {name values} $figures {
    lassign $values over close setup hold
    if {$over > 0 || $close > 0 || $setup < 0 || $hold < 0} {
      return 0
    }
  }
  return 1
}

# Sum a net's wire on one layer, in um
proc layer_length {net layer_name} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set length 0
  set shape_itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
      incr length [expr {max([$shape getDX], [$shape getDY]) - [$layer getWidth]}]
    }
  }
  return [expr {double($length) / $::dbu}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Describe the clock nets over their aim
proc describe_clock_nets {over} {
  dict for {net_name pins} $over {
    set net [$::block findNet $net_name]
    set driver [net_driver $net]
    set driver_text "no driver"
    if {$driver ne "NULL"} {
      set driver_text "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
    }
    set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
    puts $::eco_report [format "  %s: %d pins over aim, worst %s %.1f ps, driver %s, %d loads, M7 %.1f um, M6 %.1f um, M5 %.1f um" \
      $net_name [llength $pins] {*}[lrange $worst 0 1] $driver_text [expr {[llength [$net getITerms]] - 1}] \
      [layer_length $net M7] [layer_length $net M6] [layer_length $net M5]]
  }
}

# Join two lists of pins over their aim, keeping each pin's worse slew
proc merge_over {first second} {
  dict for {net_name pins} $second {
    set known [expr {[dict exists $first $net_name] ? [dict get $first $net_name] : {}}]
    foreach pin $pins {
      set index [lsearch -exact -index 0 $known [lindex $pin 0]]
      if {$index < 0} {
        lappend known $pin
      } elseif {[lindex $pin 1] > [lindex $known $index 1]} {
        lset known $index $pin
      }
    }
    dict set first $net_name $known
  }
  return $first
}

# Collect the placed boxes of every row, and the blocked areas
# Macros, blockages and halos are kept apart, since they span rows.
proc collect_placement {} {
  set ::row_boxes [dict create]
  set ::blocked_boxes {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend ::blocked_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend ::blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    dict lappend ::row_boxes [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend ::blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Check that a cell can take a wider master without moving
# The cell keeps its origin, so the added width must be free to its right, inside the core.
proc room_to_grow {inst master} {
  set box [$inst getBBox]
  set low [$box xMax]
  set high [expr {[$box xMin] + [$master getWidth]}]
  if {$high <= $low} {
    return 1
  }
  if {$high > [[$::block getCoreArea] xMax]} {
    return 0
  }
  foreach other [expr {[dict exists $::row_boxes [$box yMin]] ? [dict get $::row_boxes [$box yMin]] : {}}] {
    lassign $other other_low other_high name
    if {$name ne [$inst getName] && $other_low < $high && $other_high > $low} {
      return 0
    }
  }
  foreach blocked $::blocked_boxes {
    lassign $blocked x0 y0 x1 y1
    if {$x0 < $high && $x1 > $low && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# Find the shift to the left that lets a cell take a wider master with its right edge kept, or -1
# Only where asked, as in release 2.0, since the cells of release 1.0 stay where they stand in release 1.1.
proc room_to_grow_left {inst master} {
  if {!$::keep_trunk_layers} {
    return -1
  }
  set box [$inst getBBox]
  set shift [expr {[$master getWidth] - [$box dx]}]
  set low [expr {[$box xMin] - $shift}]
  set high [$box xMin]
  if {$low < [[$::block getCoreArea] xMin]} {
    return -1
  }
  foreach other [expr {[dict exists $::row_boxes [$box yMin]] ? [dict get $::row_boxes [$box yMin]] : {}}] {
    lassign $other other_low other_high name
    if {$name ne [$inst getName] && $other_low < $high && $other_high > $low} {
      return -1
    }
  }
  foreach blocked $::blocked_boxes {
    lassign $blocked x0 y0 x1 y1
    if {$x0 < $high && $x1 > $low && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return -1
    }
  }
  return $shift
}

# Give a cell the largest size of its family that fits where it stands, and return the new master or nothing
proc grow_cell {inst} {
  set master_name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[LRS]+$} $master_name {} base
  foreach family [list $::cts_buffers $::gate_family] {
    set bases [lmap name $family {regsub {_ASAP7_75t_[LRS]+$} $name {}}]
    set index [lsearch -exact $bases $base]
    if {$index < 0} {
      continue
    }
    for {set larger [expr {[llength $family] - 1}]} {$larger > $index} {incr larger -1} {
      set master [[ord::get_db] findMaster [lindex $family $larger]]
      set shift [expr {[room_to_grow $inst $master] ? 0 : [room_to_grow_left $inst $master]}]
      if {$shift >= 0} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] [$master getName]
        if {$shift > 0} {
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x - $shift}] $y
        }
        $inst setDoNotTouch $held
        dict lappend ::row_boxes [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
        return [$master getName]
      }
    }
  }
  return ""
}

# Give a net's over-aim loads a copy of its driver, placed beside it, and return the change
# The copy keeps the loads' stage count and the net's layers. Only the driver's input net gains a load.
set copy_count 0
proc copy_driver {net driver_inst pins} {
  set name clock_copy_$::copy_count
  incr ::copy_count
  set copy [odb::dbInst_create $::block [$driver_inst getMaster] $name]
  lassign [$driver_inst getLocation] x y
  $copy setOrient [$driver_inst getOrient]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set input_net [[$driver_inst findITerm A] getNet]
  set net_held [list [$input_net isDoNotTouch] [$net isDoNotTouch]]
  $input_net setDoNotTouch 0
  $net setDoNotTouch 0
  [$copy findITerm A] connect $input_net
  set copy_net [odb::dbNet_create $::block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net

  # Move the loads, with the hold on them lifted for the move alone, as on the SRAM clock chains
  set moved 0
  foreach pin $pins {
    lassign $pin pin_name slew is_output
    if {$is_output} {
      continue
    }
    set load [$::block findInst [get_name [get_cells -of_objects [get_pins $pin_name]]]]
    set iterm [$load findITerm [lindex [split $pin_name /] end]]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $copy_net
    $load setDoNotTouch $held
    incr moved
  }
  $input_net setDoNotTouch [lindex $net_held 0]
  $net setDoNotTouch [lindex $net_held 1]
  $copy_net setDoNotTouch [lindex $net_held 1]
  foreach changed [list $net $input_net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  eco_keep_layers [get_nets [list [$net getName] [$copy_net getName]]] {*}[split $::trunk_layers -]
  return [format "%s: %d loads to %s, a copy of %s" [$net getName] $moved $name [$driver_inst getName]]
}

# Mend the clock nets over their aim
# SRAM clock drivers among the loads take a smaller input, and the driver the largest size that fits. A riser of
# 70 um or more whose every load breaks the aim then gets a buffer halfway, between the driver and the loads'
# centre, and other nets with 20 um or more of M7 go below it.
set riser_count 0
proc mend_clock_nets {over} {
  set changes {}
  set clock_bottom [lindex [split $::clock_layers -] 0]
  set below [[[[ord::get_db_tech] findLayer $::reserved_layer] getLowerLayer] getLowerLayer]
  collect_placement
  dict for {net_name pins} $over {
    set net [$::block findNet $net_name]
    set driver [net_driver $net]
    if {$net eq "NULL" || $driver eq "NULL"} {
      continue
    }
    set m7 [layer_length $net $::reserved_layer]
    set done 0

    # Take a smaller input on SRAM clock drivers
    foreach pin $pins {
      lassign $pin pin_name slew is_output
      set load [$::block findInst [get_name [get_cells -of_objects [get_pins $pin_name]]]]
      if {!$is_output && [string match $::macro_driver_pattern [$load getName]] &&
          [[$load getMaster] getName] ne $::macro_driver_small} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        replace_cell [$load getName] $::macro_driver_small
        $load setDoNotTouch $held
        lappend changes "$net_name: load [$load getName] to $::macro_driver_small"
        set done 1
      }
    }

    # Size up the driver
    set driver_inst [$driver getInst]
    set grown [grow_cell $driver_inst]
    if {$grown ne ""} {
      lappend changes "$net_name: driver [$driver_inst getName] to $grown"
      set done 1
    }
    if {$done} {
      continue
    }

    # Take the net below M7 unless it is a riser whose loads all break the aim
    # A buffer that takes only some of the loads would put them a stage behind the others, and the port and SRAM
    # branches of the tree have no latency to spare. Where asked, as in release 2.0, a trunk net whose loads all
    # break the aim gets its buffer however short its M7, which keeps it on the trunk layers.
    set load_count [expr {[llength [$net getITerms]] - 1}]
    set load_over [llength [lsearch -all -exact -index 2 $pins 0]]
    set keep_trunk [expr {$::keep_trunk_layers && $load_over == $load_count && [trunk_net $net]}]
    # Where asked, a trunk riser whose driver is at its largest gives its over-aim loads a copy of the driver
    # Taking it below M7 would slow it on M5, and a buffer would put those loads a stage behind the others.
    if {$::keep_trunk_layers && !$keep_trunk && $m7 >= $::riser_length && $load_over < $load_count &&
        [trunk_net $net]} {
      lappend changes [copy_driver $net $driver_inst $pins]
      continue
    }

    # Where asked, a trunk net taken below M7 keeps M6 for its runs along M6, so that only its runs across leave the
    # trunk layers.
    if {!$keep_trunk && $m7 >= $::lower_length && ($m7 < $::riser_length || $load_over < $load_count)} {
      $net setDoNotTouch 0
      set bottom $clock_bottom
      set top [$below getName]
      if {$::keep_trunk_layers && [trunk_net $net]} {
        set bottom [$below getName]
        set top [lindex [split $::trunk_layers -] 0]
      }
      eco_keep_layers [get_nets $net_name] $bottom $top
      odb::dbWire_destroy [$net getWire]
      lappend changes [format "%s: below %s (M7 %.1f um)" $net_name $::reserved_layer $m7]
      continue
    }
    if {!$keep_trunk && $m7 < $::riser_length} {
      lappend changes [format "%s: no lever (M7 %.1f um, driver %s at its largest)" $net_name $m7 \
        [[$driver_inst getMaster] getName]]
      continue
    }

    # Buffer the riser halfway
    lassign [centre [$driver_inst getBBox]] x y
    set pin_x 0.0
    set pin_y 0.0
    set load_pins {}
    foreach pin $pins {
      set pin_name [lindex $pin 0]
      if {[lindex $pin 2]} {
        continue
      }
      lassign [centre [[$::block findInst [get_name [get_cells -of_objects [get_pins $pin_name]]]] getBBox]] load_x load_y
      set pin_x [expr {$pin_x + $load_x}]
      set pin_y [expr {$pin_y + $load_y}]
      lappend load_pins $pin_name
    }
    if {[llength $load_pins] == 0} {
      lappend changes "$net_name: no lever (only the driver's pin is over)"
      continue
    }
    set pin_x [expr {$pin_x / [llength $load_pins]}]
    set pin_y [expr {$pin_y / [llength $load_pins]}]
    set location [list [expr {($x + $pin_x) / 2.0 / $::dbu}] [expr {($y + $pin_y) / 2.0 / $::dbu}]]

    # Lift the hold on the net and its cells for the insertion alone, as on the SRAM clock chains
    set held {}
    foreach iterm [$net getITerms] {
      lappend held [$iterm getInst] [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
    }
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::riser_buffer -load_pins [get_pins $load_pins] -location $location \
      -buffer_name clock_riser_$::riser_count -net_name clock_riser_${::riser_count}_net]
    foreach {inst was_held} $held {
      $inst setDoNotTouch $was_held
    }
    incr ::riser_count
    if {[catch {get_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    set new_net [[[$::block findInst $buffer_name] findITerm Y] getNet]
    $new_net setSigType CLOCK
    eco_keep_layers [get_nets [list $net_name [$new_net getName]]] {*}[split $::trunk_layers -]
    lappend changes [format "%s: riser (M7 %.1f um) buffered by %s at %.1f %.1f um" $net_name $m7 $buffer_name \
      {*}$location]
  }
  return $changes
}

# Repair setup, slews and hold with the cells of release 1.0 held
proc repair_round {cases} {
  hold_start_cells 1
  load_case [dict get $cases x2c]
  repair_design
  foreach name {x2c x2} {
    load_case [dict get $cases $name]
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_cell_moves
  }
  foreach name {x2c x1 x0} {
    load_case [dict get $cases $name]
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin -skip_cell_moves
  }
  hold_start_cells 0
}

puts $eco_report "Clock coupling ECO: limits over (slew and capacitance pins), clock pins over their aim"
puts $eco_report "([expr {round(100 * $empty_aim)}]% of the limit with the tracks empty, [expr {round(100 * $filled_aim)}]% with the top's wires in),"
puts $eco_report "setup at SS and hold at FF, with the tracks empty (empty) and the couplings to the top's wires counted twice"
puts $eco_report "on every net with the crossings of the top's wires counted twice too (x2c), twice on signal nets only (x2),"
puts $eco_report "once (x1) and not at all (x0)"
# Repair in rounds with the top's wires switching beside every block wire
# Release 1.0 asked the top to keep its nets quiet beside the block's M7 clock wires. Each round here extracts with
# a wire on every reserved track and folds the couplings to them into ground, on clock nets too, mends the clock
# nets over their aim and repairs setup and hold. The cells of release 1.0 stay where they stand, so only new cells
# are placed, and rounds end once all five cases meet their limits or nothing is left to change.
set met 0
set session 0
for {set round 0} {$round <= $eco_rounds} {incr round} {
  set cases [filled_extractions $round]
  set figures [time_cases $round $cases]
  if {[cases_met $figures]} {
    set met 1
    break
  }
  if {$round == $eco_rounds} {
    break
  }

  # Mend the clock nets over their aim, with the tracks empty and with the couplings counted twice
  if {!$session} {
    eco_begin
    set session 1
  }
  load_case $empty_spef
  set over [clock_pins_over_aim $empty_aim]
  load_case [dict get $cases x2c]
  set over [merge_over $over [clock_pins_over_aim $filled_aim]]
  puts $eco_report "round [expr {$round + 1}]: [dict size $over] clock nets over their aim"
  describe_clock_nets $over
  set changes [mend_clock_nets $over]
  foreach change $changes {
    puts $eco_report "round [expr {$round + 1}]: $change"
  }

  set cells_before [llength [$block getInsts]]
  repair_round $cases
  set repaired [expr {[llength [$block getInsts]] - $cells_before}]
  puts $eco_report "round [expr {$round + 1}]: $repaired cells added by the repairs"
  hold_start_cells 1
  set result [eco_route $route_args $extract_args]
  hold_start_cells 0
  puts "clock_eco: round [expr {$round + 1}] routed: $result"
  puts $eco_report "round [expr {$round + 1}] routed: $result"

  # Stop once a round finds nothing to change
  if {[llength $changes] == 0 && $repaired == 0} {
    set figures [time_cases [expr {$round + 1}] [filled_extractions [expr {$round + 1}]]]
    set met [cases_met $figures]
    break
  }
}
set markers [expr {$session ? [eco_end] : [finish_route]}]

# Report what changed against release 1.0
set moved 0
set resized 0
set removed 0
dict for {name values} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts $eco_report "removed: $name"
    continue
  }
  lassign $values location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts $eco_report "moved: $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $eco_report "resized: $name"
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}]
puts $eco_report "cells of release 1.0: $moved moved, $resized resized, $removed removed; $added cells added; router markers left $markers"
puts $eco_report [expr {$met ? "met in all five cases" : "not met in all five cases after $eco_rounds rounds"}]
close $eco_report
foreach file [glob -nocomplain $work_dir/filled_*.spef $work_dir/empty_*.spef] {
  file delete $file
}

connect_supplies
save_stage coupling_eco
