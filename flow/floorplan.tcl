# Floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $design
read_timing_setup

# Make the die and rows
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc to_um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Lay the kit's tracks
source $kit_tracks

# Rebuild the M7 grid without the reserved tracks
# make_tracks adds a second y pattern with each call, so the grid is built by odb.
set m7 [$tech findLayer $reserved_layer]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid [odb::dbTrackGrid_create $block $m7]
set m7_step [to_dbu [expr {$reserved_pitch * $reserved_every}]]
for {set phase 1} {$phase < $reserved_every} {incr phase} {
  set origin [to_dbu [expr {$reserved_offset + $phase * $reserved_pitch}]]
  set count [expr {([to_dbu $die_width] - $origin) / $m7_step + 1}]
  $m7_grid addGridPatternX $origin $count $m7_step
}
set origin [to_dbu $reserved_offset]
set count [expr {([to_dbu $die_height] - $origin) / [to_dbu $reserved_pitch] + 1}]
$m7_grid addGridPatternY $origin $count [to_dbu $reserved_pitch]
puts "floorplan: $reserved_layer grid has [$m7_grid getNumGridPatternsX] x patterns of pitch [to_um $m7_step] um"

# Block each reserved track with one minimum-width wire
set list_file [open $reserved_list]
set blocked 0
foreach line [split [read $list_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set x [to_dbu [lindex $line 1]]
  set half [expr {[to_dbu $reserved_width] / 2}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] 0 [expr {$x + $half}] [to_dbu $die_height]
  incr blocked
}
close $list_file
if {$blocked == 0} {
  error "no reserved tracks in $reserved_list"
}
puts "floorplan: $blocked reserved $reserved_layer tracks blocked"

# Find the SRAMs
set macros [dict create]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $macro_pattern $name -> level bank]} {
    error "macro $name is not a bank SRAM"
  }
  dict set macros $level $bank $inst
  incr macro_count
}
if {$macro_count != $levels * $banks} {
  error "found $macro_count SRAMs, expected [expr {$levels * $banks}] for BANKS = $banks"
}
puts "floorplan: $macro_count SRAMs, $banks banks in each of $levels levels"

# Split each level's banks between the rows
# With an odd bank count the spare bank alternates rows from level to level.
set master [[ord::get_db] findMaster $sram_master]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set rows {top bottom}
set row_banks [dict create]
for {set level 0} {$level < $levels} {incr level} {
  set top_count [expr {$banks / 2 + (($banks % 2) && ($level % 2 == 0))}]
  set top_banks {}
  set bottom_banks {}
  for {set bank 0} {$bank < $banks} {incr bank} {
    if {$bank < $top_count} {
      lappend top_banks $bank
    } else {
      lappend bottom_banks $bank
    }
  }
  dict set row_banks $level top $top_banks
  dict set row_banks $level bottom $bottom_banks
}

# Orient pairs so that pins face the channel and read data faces the band
set pair_orients {top {MY R0} bottom {R180 MX}}

# Find pin offsets in each orientation
set pin_box [[$master findMTerm {rd_out[0]}] getBBox]
foreach orient {R0 MY MX R180} {
  set x0 [$pin_box xMin]
  set x1 [$pin_box xMax]
  set y_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient in {MY R180}} {
    set x0 [expr {$macro_width - [$pin_box xMax]}]
    set x1 [expr {$macro_width - [$pin_box xMin]}]
  }
  if {$orient in {MX R180}} {
    set y_centre [expr {$macro_height - $y_centre}]
  }
  dict set pin_offset $orient [list $x0 $x1 $y_centre]
}

# Read the M4 and M5 track patterns
lassign [[$block findTrackGrid [$tech findLayer $side_pin_layer]] getGridPatternY 0] m4_origin - m4_step
lassign [[$block findTrackGrid [$tech findLayer $south_pin_layer]] getGridPatternX 0] m5_origin - m5_step
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# Put the rows flush with the core edges, pins on M4 tracks
foreach row $rows {
  foreach orient [dict get $pair_orients $row] {
    set y_centre [lindex [dict get $pin_offset $orient] 2]
    if {$row eq "top"} {
      set steps [expr {int(floor(double([$core yMax] - $macro_height + $y_centre - $m4_origin) / $m4_step))}]
    } else {
      set steps [expr {int(ceil(double([$core yMin] + $y_centre - $m4_origin) / $m4_step))}]
    }
    dict set row_y $orient [expr {$m4_origin + $steps * $m4_step - $y_centre}]
  }
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc snap_macro_x {cursor orient} {
  # Step to the first site from which an M5 track crosses the pins
  lassign [dict get $::pin_offset $orient] x0 x1
  set core_x0 [$::core xMin]
  set site [expr {int(ceil(double($cursor - $core_x0) / $::site_width))}]
  for {set try 0} {$try < 16} {incr try} {
    set x [expr {$core_x0 + ($site + $try) * $::site_width}]
    set track [expr {int(ceil(double($x + $x0 - $::m5_origin) / $::m5_step)) * $::m5_step + $::m5_origin}]
    if {$track <= $x + $x1} {
      return $x
    }
  }
  error "no site puts an M5 track on the pins of a macro at [to_um $cursor]"
}

proc lay_out_rows {channel start} {
  # Return macro places and channels for one channel width, west to east
  set places {}
  set channels {}
  set strip_start $start
  for {set level 0} {$level < $::levels} {incr level} {
    set strip_end $strip_start
    foreach row $::rows {
      lassign [dict get $::pair_orients $row] west_orient east_orient
      set cursor $strip_start
      set row_banks [dict get $::row_banks $level $row]
      for {set index 0} {$index < [llength $row_banks]} {incr index 2} {
        lassign [lrange $row_banks $index [expr {$index + 1}]] west_bank east_bank
        set x [snap_macro_x $cursor $west_orient]
        lappend places [list $level $west_bank $row $west_orient $x]
        set channel_x0 [expr {$x + $::macro_width}]
        set cursor [expr {$channel_x0 + $channel}]
        if {$east_bank ne ""} {
          set x [snap_macro_x $cursor $east_orient]
          lappend places [list $level $east_bank $row $east_orient $x]
          lappend channels [list $level $row $channel_x0 $x]
          set cursor [expr {$x + $::macro_width}]
        } else {
          lappend channels [list $level $row $channel_x0 $cursor]
        }
        set cursor [expr {$cursor + [to_dbu $::macro_back_gap]}]
      }
      set strip_end [expr {max($strip_end, $cursor)}]
    }
    set strip_start $strip_end
  }
  return [list $places $channels $strip_start]
}

# Widen the channels into the spare width, within their limits
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel [to_dbu $channel_max]
while {1} {
  lassign [lay_out_rows $channel [$core xMin]] places channels row_end
  if {$row_end <= [$core xMax]} {
    break
  }
  set channel [expr {$channel - [to_dbu 0.1]}]
  if {$channel < [to_dbu $channel_min]} {
    lassign [lay_out_rows [to_dbu $channel_min] [$core xMin]] places channels row_end
    error "macro rows do not fit at BANKS = $banks: they need [to_um [expr {$row_end - [$core xMin]}]] um with $channel_min um channels, and the core is [to_um $core_width] um wide; widen DIE_STEPS"
  }
}

# Centre the rows in the core
# The shift is a whole number of site and M5 steps, so every macro keeps its snapped offset.
set spare [expr {[$core xMax] - $row_end}]
set shift_step [expr {$site_width * $m5_step / [gcd $site_width $m5_step]}]
set shift [expr {($spare / 2 / $shift_step) * $shift_step}]
lassign [lay_out_rows $channel [expr {[$core xMin] + $shift}]] places channels row_end
puts "floorplan: channels [to_um $channel] um, [to_um $spare] um spare in each row"

# Place the SRAMs
foreach place $places {
  lassign $place level bank row orient x
  set inst [dict get $macros $level $bank]
  place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um [dict get $row_y $orient]]] \
    -orientation $orient -exact
}

# Check every SRAM pin against the M4 tracks
set off_track 0
foreach place $places {
  lassign $place level bank
  foreach iterm [[dict get $macros $level $bank] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step != 0} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  error "$off_track SRAM pins are off the $side_pin_layer tracks"
}

# Find the band between the rows
set top_y [dict get $row_y R0]
set bottom_y [expr {[dict get $row_y MX] + $macro_height}]
puts "floorplan: band [to_um $bottom_y] to [to_um $top_y] um, [to_um [expr {$top_y - $bottom_y}]] um tall"

# Keep the placer out of the channels beyond their mouths
# The blockages are soft, so repair and the clock tree can still put drivers and repeaters there.
set mouth [to_dbu $channel_mouth]
foreach item $channels {
  lassign $item level row x0 x1
  if {$row eq "top"} {
    set y0 [expr {$top_y + $mouth}]
    set y1 [$core yMax]
  } else {
    set y0 [$core yMin]
    set y1 [expr {$bottom_y - $mouth}]
  }
  create_blockage -region [list [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]] -soft
}

# Fence the port registers at the west end of the band
# Their inputs arrive 390 ps into the cycle, and the placer otherwise pulls them east toward the reorder buffers.
set fence_x1 [expr {[$core xMin] + [to_dbu $port_fence_width]}]
set fence [odb::dbRegion_create $block port_registers]
odb::dbBox_create $fence [$core xMin] [expr {$bottom_y + [to_dbu $macro_halo_y]}] $fence_x1 \
  [expr {$top_y - [to_dbu $macro_halo_y]}]
set group [odb::dbGroup_create $fence port_registers]
set fenced 0
foreach inst [$block getInsts] {
  if {[regexp $port_register_pattern [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "floorplan: $fenced port registers fenced within [to_um [expr {$fence_x1 - [$core xMin]}]] um of the west edge"

# Cut the rows around the SRAMs
# Row pieces narrower than the tap limit would get no tap, so they are dropped.
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width $tap_row_min

# Collect the south pin ranges: bottom-row channels only
set halo_x [to_dbu $macro_halo_x]
set south_ranges {}
foreach item [lsearch -all -inline -index 1 $channels bottom] {
  lassign $item level row x0 x1
  lappend south_ranges [list [expr {$x0 + $halo_x}] [expr {$x1 - $halo_x}]]
}
set south_ranges [lsort -integer -index 0 $south_ranges]

proc nearest_range {x} {
  set best {}
  foreach range $::south_ranges {
    set distance [expr {abs(([lindex $range 0] + [lindex $range 1]) / 2 - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $range
      set best_distance $distance
    }
  }
  return $best
}

proc take_south_slot {range} {
  # Return the next free M5 track in a channel, one pin step from the others
  lassign $range x0 x1
  set step [to_dbu $::scan_pin_step]
  for {set x [expr {$x0 + $step}]} {$x < $x1 - $step} {incr x $step} {
    set x [expr {int(ceil(double($x - $::m5_origin) / $::m5_step)) * $::m5_step + $::m5_origin}]
    set free 1
    foreach taken $::south_taken {
      if {abs($taken - $x) < $step} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend ::south_taken $x
      return $x
    }
  }
  error "channel at [to_um $x0] um has no free pin slot"
}

# Copy the pins of a released layout where a pin file is given, or else place them
# A new layout inside a released outline keeps the released pins, so that the top's abstract keeps them too.
set pin_file [setting_from_env PIN_FILE ""]
if {$pin_file ne ""} {
  set pin_channel [open $pin_file]
  set lines [split [read $pin_channel] "\n"]
  close $pin_channel
  if {![regexp {at ([0-9]+) units a micron} [lindex $lines 1] -> file_units]} {
    error "floorplan: $pin_file gives no units"
  }
  set copied 0
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: $pin_file names $name, which is no port"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {$value * $dbu / $file_units}]
    }
    odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
    $bpin setPlacementStatus PLACED
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "floorplan: port [$bterm getName] has no pin in $pin_file"
    }
  }
  puts "floorplan: $copied pins copied from $pin_file"
} else {
  # Place the clock at the central channel
  set die_centre [to_dbu [expr {$die_width / 2}]]
  lassign [nearest_range $die_centre] x0 x1
  set clock_x [expr {int(round(double(($x0 + $x1) / 2 - $m5_origin) / $m5_step)) * $m5_step + $m5_origin}]
  set south_taken [list $clock_x]
  place_pin -pin_name clk -layer $south_pin_layer -location [list [to_um $clock_x] 0] -force_to_die_boundary
  puts "floorplan: clk at x = [to_um $clock_x] um"

  # Place scan pins by chain region, west to east
  set clock_chains [dict get $scan_clock_chains clk]
  for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set target [expr {[$core xMin] + ($chain + 0.5) * $core_width / $clock_chains}]
    set range [nearest_range $target]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      place_pin -pin_name $port -layer $south_pin_layer -location [list [to_um [take_south_slot $range]] 0] -force_to_die_boundary
    }
  }
  set range [nearest_range $die_centre]
  foreach port [list "scan_in\[$clock_chains\]" "scan_out\[$clock_chains\]"] {
    place_pin -pin_name $port -layer $south_pin_layer -location [list [to_um [take_south_slot $range]] 0] -force_to_die_boundary
  }

  # Keep side pins within the band
  set margin [to_dbu $pin_edge_margin]
  set band_low [to_um [expr {$bottom_y + $margin}]]
  set band_high [to_um [expr {$top_y - $margin}]]
  set_io_pin_constraint -pin_names [get_ports {req*}] -region left:$band_low-$band_high
  set_io_pin_constraint -pin_names [get_ports {res*}] -region right:$band_low-$band_high

  # Keep APB near the middle of the south edge
  set apb_low [to_um [expr {$die_centre - [to_dbu [expr {$core_width / $dbu / 4.0}]]}]]
  set apb_high [to_um [expr {$die_centre + [to_dbu [expr {$core_width / $dbu / 4.0}]]}]]
  set_io_pin_constraint -pin_names [get_ports {p* rst_n scan_en}] -region bottom:$apb_low-$apb_high

  # Close every edge stretch outside the band and the bottom channels
  set excludes [list -exclude top:* \
    -exclude left:0-$band_low -exclude left:$band_high-$die_height \
    -exclude right:0-$band_low -exclude right:$band_high-$die_height]
  set previous 0
  foreach range $south_ranges {
    lappend excludes -exclude bottom:[to_um $previous]-[to_um [lindex $range 0]]
    set previous [lindex $range 1]
  }
  lappend excludes -exclude bottom:[to_um $previous]-$die_width
  place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer {*}$excludes
}

# Report the floorplan
set report [open $report_dir/floorplan.rpt w]
puts $report "die $die_width x $die_height um, core [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]"
puts $report "banks $banks, channels [to_um $channel] um, band [to_um $bottom_y] to [to_um $top_y] um"
puts $report "level bank row orient x_um y_um"
foreach place [lsort -index 4 -integer $places] {
  lassign $place level bank row orient x
  puts $report "$level $bank $row $orient [to_um $x] [to_um [dict get $row_y $orient]]"
}
puts $report "channel level row x0_um x1_um width_um"
foreach item $channels {
  lassign $item level row x0 x1
  puts $report "channel $level $row [to_um $x0] [to_um $x1] [to_um [expr {$x1 - $x0}]]"
}
close $report

save_stage floorplan
