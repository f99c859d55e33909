# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [setting_from_env CHECK_DEF $flow_dir/placed.def]
set chain_file [setting_from_env CHECK_CHAINS $scan_chain_file]
set failures 0

proc report_item {name ok detail} {
  puts "check: [expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Read the layout
puts "check: reading $def_file"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Sort instances
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] eq $tap_master} {
    lappend taps $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
puts "check: [llength $macros] macros, [llength $cells] cells, [llength $taps] taps"

# Utilization
set area 0
foreach inst [concat $macros $cells $taps] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
report_item utilization [expr {$utilization <= $max_utilization && [llength $cells] > 0}] \
  "[format %.1f $utilization]% of the core in cells, taps and macros (limit $max_utilization%)"

# Macro count and rows
set macro_rows [dict create top {} bottom {}]
set bad_orient {}
set not_flush {}
set level_span [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set row [expr {[lindex [centre $box] 1] > $die_centre_y ? "top" : "bottom"}]
  dict lappend macro_rows $row $inst
  set orient [$inst getOrient]
  set allowed [expr {$row eq "top" ? {R0 MY} : {MX R180}}]
  if {$orient ni $allowed} {
    lappend bad_orient "[$inst getName] $orient in the $row row"
  }
  if {($row eq "top" && [$core yMax] - [$box yMax] > $dbu) || ($row eq "bottom" && [$box yMin] - [$core yMin] > $dbu)} {
    lappend not_flush [$inst getName]
  }
  if {[regexp $macro_pattern [string map {\\ {}} [$inst getName]] -> level bank]} {
    dict lappend level_span $level [$box xMin] [$box xMax]
  }
}
report_item macro_count [expr {[llength $macros] == $levels * $banks}] \
  "[llength $macros] SRAMs for $levels levels of $banks banks"
report_item macro_orientation [expr {[llength $bad_orient] == 0}] \
  "top row R0 or MY, bottom row MX or R180; [llength $bad_orient] wrong [lrange $bad_orient 0 2]"
report_item macro_rows_flush [expr {[llength $not_flush] == 0}] \
  "[llength $not_flush] SRAMs more than 1 um from the core edge [lrange $not_flush 0 2]"

# Level strips west to east
set strips_ok [expr {[dict size $level_span] == $levels}]
set previous_end ""
foreach level [lsort -integer [dict keys $level_span]] {
  set xs [dict get $level_span $level]
  set start [tcl::mathfunc::min {*}$xs]
  if {$previous_end ne "" && $start < $previous_end} {
    set strips_ok 0
  }
  set previous_end [tcl::mathfunc::max {*}$xs]
}
report_item level_strips $strips_ok "each level's SRAMs in its own column strip, level 0 west"

# Pins face channels
set channels [dict create top {} bottom {}]
set facing_wall {}
dict for {row insts} $macro_rows {
  set sorted {}
  foreach inst $insts {
    lappend sorted [list $inst [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  for {set index 0} {$index < [llength $sorted]} {incr index} {
    lassign [lindex $sorted $index] inst x0 x1
    set west_edge [expr {$index > 0 ? [lindex $sorted [expr {$index - 1}] 2] : [$core xMin]}]
    set east_edge [expr {$index < [llength $sorted] - 1 ? [lindex $sorted [expr {$index + 1}] 1] : [$core xMax]}]
    # Take at most the widest channel from the pin edge, as a single macro may face open rows
    set widest [expr {round($channel_max * $dbu)}]
    if {[$inst getOrient] in {MY R180}} {
      set gap [expr {$east_edge - $x1}]
      set channel [list $x1 [expr {min($east_edge, $x1 + $widest)}]]
    } else {
      set gap [expr {$x0 - $west_edge}]
      set channel [list [expr {max($west_edge, $x0 - $widest)}] $x0]
    }
    if {$gap < [expr {round($channel_min * $dbu)}]} {
      lappend facing_wall "[$inst getName] ([um $gap] um)"
    }
    if {$channel ni [dict get $channels $row]} {
      dict lappend channels $row $channel
    }
  }
}
report_item pin_channels [expr {[llength $facing_wall] == 0}] \
  "SRAM pins face channels of at least [format %.2f $channel_min] um; [llength $facing_wall] do not [lrange $facing_wall 0 2]"
set widths {}
foreach channel [dict get $channels bottom] {
  lappend widths [um [expr {[lindex $channel 1] - [lindex $channel 0]}]]
}
puts "check: bottom channel widths [lsort -unique $widths] um"

# Band between the rows
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [dict get $macro_rows bottom] {
  set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
}
foreach inst [dict get $macro_rows top] {
  set band_high [expr {min($band_high, [[$inst getBBox] yMin])}]
}
puts "check: band [um $band_low] to [um $band_high] um"

# Keep-outs: halos and hard blockages
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    lappend soft $rect
  } else {
    lappend keep_outs $rect
  }
}
set intruders {}
set in_soft 0
foreach inst [concat $cells $taps] {
  set box [$inst getBBox]
  foreach rect $keep_outs {
    if {[overlaps $box {*}$rect]} {
      lappend intruders [$inst getName]
      break
    }
  }
  foreach rect $soft {
    if {[overlaps $box {*}$rect]} {
      incr in_soft
      break
    }
  }
}
report_item keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo or hard blockage [lrange $intruders 0 2]; $in_soft cells and taps in soft channel blockages"

# Taps within reach along each row
set row_taps [dict create]
foreach inst $taps {
  lassign [centre [$inst getBBox]] x y
  dict lappend row_taps $y $x
}
dict for {y xs} $row_taps {
  dict set row_taps $y [lsort -integer $xs]
}
set reach [expr {round($tap_reach * $dbu)}]
set far {}
foreach inst $cells {
  lassign [centre [$inst getBBox]] x y
  if {![dict exists $row_taps $y]} {
    lappend far [$inst getName]
    continue
  }
  set xs [dict get $row_taps $y]
  set index [lsearch -sorted -integer -bisect $xs $x]
  set best ""
  foreach candidate [lrange $xs [expr {max(0, $index)}] [expr {$index + 1}]] {
    set distance [expr {abs($candidate - $x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  if {$best eq "" || $best > $reach} {
    lappend far [$inst getName]
  }
}
report_item tap_reach [expr {[llength $far] == 0 && [llength $taps] > 0}] \
  "[llength $far] cells farther than $tap_reach um from a tap in their row [lrange $far 0 2]"

# Pin sides and layers
set bottom_macros [dict get $macro_rows bottom]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      lassign [centre $box] x y
      if {[string match req* $name] || [string match res* $name]} {
        set edge [expr {[string match req* $name] ? [$die xMin] : [$die xMax]}]
        set on_edge [expr {[$box xMin] == $edge || [$box xMax] == $edge}]
        set ok [expr {$on_edge && $layer eq $side_pin_layer && $y > $band_low && $y < $band_high}]
      } else {
        set ok [expr {[$box yMin] == [$die yMin] && $layer eq $south_pin_layer && $x > [$core xMin] && $x < [$core xMax]}]
        foreach inst $bottom_macros {
          set macro_box [$inst getBBox]
          if {$x > [$macro_box xMin] - $halo_x && $x < [$macro_box xMax] + $halo_x} {
            set ok 0
          }
        }
      }
      if {!$ok} {
        lappend misplaced "$name $layer ([um $x] [um $y])"
      }
    }
  }
}
report_item pin_sides [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
  "$pin_count pins: req* west and res* east on $side_pin_layer in the band, others south on $south_pin_layer in bottom channels; [llength $misplaced] wrong [lrange $misplaced 0 2]"

# Clock pin in one of the two bottom channels nearest the middle of the die
set clock_term [$block findBTerm clk]
set clock_ok 0
if {$clock_term ne "NULL"} {
  set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set ranked {}
  foreach channel [dict get $channels bottom] {
    lappend ranked [list [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $die_centre_x)}] {*}$channel]
  }
  lassign [centre [$clock_term getBBox]] x y
  foreach item [lrange [lsort -integer -index 0 $ranked] 0 1] {
    if {$x > [lindex $item 1] && $x < [lindex $item 2]} {
      set clock_ok 1
    }
  }
}
report_item clock_pin $clock_ok "clk in one of the two bottom channels nearest the middle of the die"

# Port buffers next to their pins
set far_buffers {}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || $name in {clk pclk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set farthest 0
  foreach iterm $iterms {
    lassign [centre [[$iterm getInst] getBBox]] x y
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {[llength $iterms] == 1 && $farthest <= round($port_buffer_distance * $dbu)} {
    incr buffered
  } else {
    lappend far_buffers "$name ([llength $iterms] cells, [um $farthest] um)"
  }
}
report_item port_buffers [expr {[llength $far_buffers] == 0 && $buffered > 0}] \
  "$buffered ports drive or are driven by one cell within $port_buffer_distance um; [llength $far_buffers] not [lrange $far_buffers 0 2]"

# Scan chains: trace each from scan_in to scan_out
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc single_input {inst} {
  # Return the input of a buffer, inverter or clock gate, or nothing
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc trace_back {net} {
  # Follow a net back through buffers, inverters and clock gates to a port or a scan flop
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return [list cell $inst]
    }
    set net [$input getNet]
  }
  return {}
}

proc next_scan_input {net} {
  # Follow a net forward through buffers and inverters to the one SI pin that it reaches
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        set inst [$iterm getInst]
        if {[single_input $inst] eq $iterm && [$inst findITerm CLK] eq "NULL"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

proc clock_of {inst} {
  set root [trace_back [[$inst findITerm CLK] getNet]]
  return [expr {[lindex $root 0] eq "port" ? [lindex $root 1] : "none"}]
}

set scan_flops_all {}
set se_off 0
proc inversions_to_port {net port} {
  # Count inverters from a net back to a port through buffers and inverters, or return -1
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
      return [expr {[lindex $driver 1] eq $port ? $inverted : -1}]
    }
    if {[lindex $driver 0] ne "pin"} {
      return -1
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    set is_inverter [regexp $::inverter_pattern $master]
    if {!$is_inverter && ![regexp $::buffer_pattern $master]} {
      return -1
    }
    set inverted [expr {$inverted ^ $is_inverter}]
    set net [[single_input $inst] getNet]
  }
  return -1
}

foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend scan_flops_all $inst
    if {[inversions_to_port [[$inst findITerm SE] getNet] scan_en] != 0} {
      incr se_off
    }
  }
}
report_item scan_enable [expr {$se_off == 0 && [llength $scan_flops_all] > 0}] \
  "[llength $scan_flops_all] scan flops, $se_off with SE not driven by scan_en through buffers"

set expected_chains 0
dict for {clock count} $scan_clock_chains {
  incr expected_chains $count
}
set traced [dict create]
set chain_clocks [dict create]
set chain_problems {}
set stitched 0
for {set chain 0} {$chain < $expected_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    lappend chain_problems "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set order {}
  set clocks {}
  while {1} {
    set next [next_scan_input $net]
    if {$next eq "" || [llength $order] > [llength $scan_flops_all]} {
      break
    }
    lappend order $next
    lappend clocks [clock_of $next]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  dict set traced $chain $order
  set clocks [lsort -unique $clocks]
  dict set chain_clocks $chain $clocks
  incr stitched [llength $order]

  # End at scan_out through a buffer
  set out_driver [driver_of [$scan_out getNet]]
  set ends_ok 0
  if {[lindex $out_driver 0] eq "pin" && [llength $order] > 0} {
    set buffer [[lindex $out_driver 1] getInst]
    set ends_ok [expr {[single_input $buffer] ne "" && [trace_back [$scan_out getNet]] eq [list flop [lindex $order end]]}]
  }
  if {!$ends_ok} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\] through a buffer"
  }
  if {[llength $clocks] != 1} {
    lappend chain_problems "chain $chain mixes clocks $clocks"
  }

  # Check the last flop is no synchroniser first stage
  if {[llength $order] > 0} {
    set last [lindex $order end]
    set source [trace_back [[$last findITerm D] getNet]]
    if {([lindex $source 0] eq "port" && [lindex $source 1] in $scan_async_ports) ||
        ([lindex $source 0] eq "flop" && [clock_of [lindex $source 1]] ne [lindex $clocks 0])} {
      lappend chain_problems "chain $chain ends on synchroniser first stage [$last getName]"
    }
  }
}

# Count chains by clock and their lengths
set per_clock [dict create]
dict for {chain clocks} $chain_clocks {
  dict lappend per_clock [lindex $clocks 0] [llength [dict get $traced $chain]]
}
dict for {clock count} $scan_clock_chains {
  set lengths {}
  if {[dict exists $per_clock $clock]} {
    set lengths [dict get $per_clock $clock]
  }
  if {[llength $lengths] != $count} {
    lappend chain_problems "$clock has [llength $lengths] chains, expected $count"
  } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_problems "$clock chain lengths differ by more than one: $lengths"
  }
  puts "check: $clock chain lengths $lengths"
}
if {$stitched != [llength $scan_flops_all]} {
  lappend chain_problems "$stitched of [llength $scan_flops_all] scan flops on chains"
}

# Compare with the written chain order
if {![file readable $chain_file]} {
  lappend chain_problems "no chain file $chain_file"
} else {
  set listed [dict create]
  set file [open $chain_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      dict lappend listed $chain $name
    }
  }
  close $file
  dict for {chain order} $traced {
    set names {}
    foreach inst $order {
      lappend names [string map {\\ {}} [$inst getName]]
    }
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} {
      lappend chain_problems "chain $chain differs from $chain_file"
    }
  }
}
report_item scan_chains [expr {[llength $chain_problems] == 0}] \
  "$expected_chains chains expected, $stitched flops stitched; [llength $chain_problems] problems [lrange $chain_problems 0 2]"

# Routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
set top_level [[$tech findLayer $reserved_layer] getRoutingLevel]
report_item routing_layers [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= $top_level &&
  [[$tech findLayer $top_clock] getRoutingLevel] <= $top_level}] \
  "signal layers $signal_layers, clock layers $clock_layers, none above $reserved_layer"

set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_signal [$net getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high_signal [$net getName]
        }
      }
    }
  }
}
report_item power_only_above [expr {[llength $high_signal] == 0}] \
  "[llength $high_signal] signal shapes above $reserved_layer [lrange $high_signal 0 2]"

# Reserved tracks: left out of the grid and blocked
set m7 [$tech findLayer $reserved_layer]
set reserved_step [expr {round($reserved_pitch * $reserved_every * $dbu)}]
set reserved_origin [expr {[$die xMin] + round($reserved_offset * $dbu)}]
set on_reserved 0
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  set on_reserved -1
} else {
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lassign [$grid getGridPatternX $index] origin count step
    if {$step % $reserved_step == 0} {
      if {($origin - $reserved_origin) % $reserved_step == 0} {
        incr on_reserved $count
      }
    } else {
      incr on_reserved
    }
  }
}
report_item reserved_track_grid [expr {$on_reserved == 0}] \
  "$reserved_layer track patterns leave out every track at [format %.3f $reserved_offset] + [format %.3f [expr {$reserved_pitch * $reserved_every}]] k um"

set expected_blocks [expr {([$die xMax] - $reserved_origin) / $reserved_step + 1}]
set blocks 0
set width [expr {round($reserved_width * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box xMax] - [$box xMin] == $width && ($x - $reserved_origin) % $reserved_step == 0 &&
      [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    incr blocks
  }
}
report_item reserved_track_blockages [expr {$blocks == $expected_blocks}] \
  "$blocks of $expected_blocks reserved tracks covered by a [format %.3f $reserved_width] um blockage over the die height"

# Verdict
if {$failures > 0} {
  puts "check: FAIL, $failures items missed"
  exit 1
}
puts "check: PASS"
exit 0
