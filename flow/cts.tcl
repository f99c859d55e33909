# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage placed {ss ff}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Repair the scan enable tree for slew
# Case analysis holds scan_en constant, so repair never sees the enable's slews, which shift mode needs within the
# limit. The case is lifted and the tree's hold released while it is repaired, and both are restored after.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match scan_en_tree_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
# A fifth of the limit is kept in hand, since routing slowed the densest leaves by up to 20%.
set scan_en_slew_margin 20
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_en_slew_margin
detailed_placement
read_sdc $sdc_file
lassign [buffer_tree_nets scan_en 0] trunk_nets leaf_nets
foreach net [concat $trunk_nets $leaf_nets] {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "cts: scan enable tree of [llength [concat $trunk_nets $leaf_nets]] nets repaired and held"

# Estimate clock wires on the trunk layers
# The kit's clock value is about four times the resistance of M6 and M7, and would lengthen the tree for nothing.
# M7 carries the quiet neighbour on its reserved track.
set_layer_rc -layer M7 -capacitance $m7_clock_capacitance
set_wire_rc -clock -layers [split $trunk_layers -]
set_layer_rc -layer M7 -capacitance $m7_capacitance

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, early against the registers. Where a clock gate
# drives the macro, the gate's clock pin comes off instead, and the gate becomes the macro's leaf driver, resized
# to drive the macro pin within the clock pin limit.
set sram_pins {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_pins $iterm
  set gate ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq ""} {
    $iterm disconnect
    continue
  }
  dict set sram_gates $iterm $gate
  [$gate findITerm CLK] disconnect
  $gate swapMaster [$db findMaster $sram_clock_gate]
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree, [dict size $sram_gates] of them behind clock gates"

# Build the trees
# The router's own tree options, such as its skew bound, come from the make include.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none {*}[setting_from_env CTS_ARGS ""]

# Group the SRAM clock pins by channel
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [expr {round($sram_pin_cluster * $dbu)}]
set groups {}
foreach iterm $sram_pins {
  lassign [centre [$iterm getBBox]] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) < $reach && abs($group_y - $y) < $reach} {
      lappend members $iterm
      lset groups $index [list $group_x $group_y $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $iterm]]
  }
}

# List the leaf drivers of clk ahead of any clock gate
lassign [buffer_tree_nets clk 0] trunk_nets leaf_nets
set leaf_drivers {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_drivers [$iterm getInst]
    }
  }
}
if {[llength $leaf_drivers] == 0} {
  error "clk has no leaf drivers"
}

# Count the buffers from the clk port to each net of its tree, and the driver of each net
set net_depth [dict create]
set depth_nets [dict create]
set queue [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  dict set net_depth [$net getName] $depth
  dict lappend depth_nets $depth $net
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {![$iterm isOutputSignal] && [regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]] &&
        $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [list [$output getNet] [expr {$depth + 1}]]
    }
  }
}

proc add_clock_buffer {name x y input_net {master_name ""}} {
  # Place a tree buffer on input_net and return the net that it drives
  if {$master_name eq ""} {
    set master_name $::sram_clock_buffer
  }
  set master [$::db findMaster $master_name]
  set core [$::block getCoreArea]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setPlacementStatus PLACED
  lappend ::sram_drivers $inst $net
  return $net
}

# Hang each channel's SRAMs on a buffer chain
# A 160 um M7 riser from the band to the clock pins is too slow for the 45 ps pin limit, so a repeater halves it,
# and each macro gets its own driver at the outer end. The chain starts one level above the nearest leaf driver's
# feed, which makes up for its extra buffers.
set core [$block getCoreArea]
set die_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_step [expr {round(2.0 * $dbu)}]
set channel_step [expr {round(5.0 * $dbu)}]
set sram_drivers {}
set index 0
set chains {}
foreach group $groups {
  set members [lindex $group 2]
  set x 0
  set y 0
  foreach iterm $members {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set macro_box [[[lindex $members 0] getInst] getBBox]
  if {[llength $members] == 1} {
    set side [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set x [expr {$x + $side * $channel_step}]
  }
  if {$y > $die_centre_y} {
    set mouth_y [expr {[$macro_box yMin] - $band_step - [[$db findMaster $sram_clock_buffer] getHeight]}]
  } else {
    set mouth_y [expr {[$macro_box yMax] + $band_step}]
  }

  # Find the feed
  set best ""
  foreach inst $leaf_drivers {
    lassign [centre [$inst getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $mouth_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed_net [[$best findITerm A] getNet]
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set feed_net [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # Give a chain of clock gates a second repeater, and start it a level higher to make up for it
  # A gate's clock pin loads the riser five times as much as a buffer's, which at half the riser's length
  # missed the 45 ps clock pin limit by 15 ps with the reserved tracks empty. The repeaters are the largest
  # buffers, whose input is no larger than the mouth's, and the upper one is nearer the gates, which load it most.
  set gated [dict exists $sram_gates [lindex $members 0]]
  if {$gated} {
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
        set feed_net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  lappend chains [list $index $x $y $mouth_y $members $feed_net $gated]
  incr index
}

# Start every chain of clock gates at the depth that most of them found, on the net there nearest the mouth
# The chains then have the same stage count from the root. A chain two levels above its nearest leaves can start a
# level higher than the rest, on a net that spans a fifth of the die, and such a mouth at the far end missed the
# 70 ps limit by 35 ps with the tracks empty.
set depth_count [dict create]
foreach chain $chains {
  lassign $chain index x y mouth_y members feed_net gated
  if {$gated} {
    dict incr depth_count [dict get $net_depth [$feed_net getName]]
  }
}
set common_depth ""
dict for {depth count} $depth_count {
  if {$common_depth eq "" || $count > [dict get $depth_count $common_depth]} {
    set common_depth $depth
  }
}
if {$common_depth ne ""} {
  puts "cts: chains of clock gates start at depth $common_depth, where [dict get $depth_count $common_depth] of\
    [llength $chains] chains found their feed"
}
set placed_chains {}
foreach chain $chains {
  lassign $chain index x y mouth_y members feed_net gated
  if {$gated} {
    set feed_distance ""
    foreach candidate [dict get $depth_nets $common_depth] {
      foreach iterm [$candidate getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        lassign [centre [[$iterm getInst] getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $mouth_y)}]
        if {$feed_distance eq "" || $distance < $feed_distance} {
          set feed_net $candidate
          set feed_distance $distance
        }
      }
    }
  }
  lappend placed_chains [list $index $x $y $mouth_y $members $feed_net $gated]
}

foreach chain $placed_chains {
  lassign $chain index x y mouth_y members feed_net gated

  # Lay the chain from the mouth to the outer end
  set net [add_clock_buffer sram_clock_mouth_$index $x $mouth_y $feed_net]
  if {$gated} {
    set net [add_clock_buffer sram_clock_repeater_$index $x [expr {$mouth_y + 2 * ($y - $mouth_y) / 5}] $net \
      $sram_gate_repeater]
    set net [add_clock_buffer sram_clock_repeater_${index}_upper $x [expr {$mouth_y + 3 * ($y - $mouth_y) / 4}] $net \
      $sram_gate_repeater]
  } else {
    set net [add_clock_buffer sram_clock_repeater_$index $x [expr {($mouth_y + $y) / 2}] $net]
  }
  set member_index 0
  foreach iterm $members {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    if {[dict exists $sram_gates $iterm]} {
      # Put the gate against the macro's halo beside its clock pin
      # The gate drives the 25 fF pin at about 44 ps against the 45 ps limit, so every um of wire counts.
      set gate [dict get $sram_gates $iterm]
      set width [[$gate getMaster] getWidth]
      set halo [expr {round($macro_halo_x * $dbu)}]
      $gate setLocation [expr {$x > $pin_x ? $pin_x + $halo : $pin_x - $halo - $width}] \
        [expr {max([$core yMin], min($pin_y - [[$gate getMaster] getHeight] / 2, [$core yMax] - [[$gate getMaster] getHeight]))}]
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect $net
      lappend sram_drivers $gate [[$gate findITerm GCLK] getNet]
    } else {
      set driver_net [add_clock_buffer sram_clock_driver_${index}_$member_index [expr {($pin_x + $x) / 2}] $pin_y \
        $net $sram_clock_driver]
      $iterm connect $driver_net
    }
    incr member_index
  }
  puts [format "cts: SRAM clock chain %d at x = %.1f um for %d macros, fed from %s" $index \
    [expr {double($x) / $dbu}] [llength $members] [$feed_net getName]]
}

# Put each root buffer at its clock pin
# The pin's own driver then sees only a short stub, and the root drives the long trunk.
foreach port {clk pclk} {
  set pin_box [[$block findBTerm $port] getBBox]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set root [$iterm getInst]
    set master [$root getMaster]
    lassign [centre $pin_box] pin_x pin_y
    $root setLocation [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}] \
      [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
    puts "cts: root buffer [$root getName] of $port moved to its pin"
  }
}

detailed_placement
foreach object $sram_drivers {
  $object setDoNotTouch 1
}

# Give the trunk double spacing on M6
# M7 keeps the default rule, since no M7 shape may be wider than a minimum wire.
create_ndr -name clock_trunk -spacing [list $trunk_ndr_layer *2]
foreach port {clk pclk} {
  lassign [buffer_tree_nets $port] trunk_nets leaf_nets
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "cts: $port has [llength $trunk_nets] trunk nets and [llength $leaf_nets] leaf nets"
}

# Time the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup at SS, then hold at both corners
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $repair_setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree and timing
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $report_dir/cts_hold.rpt
report_worst_slack -max -digits 1 > $report_dir/cts.rpt
report_tns -digits 1 >> $report_dir/cts.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts.rpt
report_design_area >> $report_dir/cts.rpt

connect_supplies
save_stage cts
