# Power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the M7 pair on the first two free tracks after the core edge
# Offsets count from the core edge, and the reserved tracks lie at 0.016 + 0.192 k from the die edge.
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set reserved_step [expr {$reserved_pitch * $reserved_every}]
set first_reserved [expr {$reserved_offset + ceil(($core_x0 - $reserved_offset) / $reserved_step) * $reserved_step}]
set m7_offset [expr {$first_reserved + $reserved_pitch - $core_x0}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $reserved_step}]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $reserved_width -spacing [expr {$reserved_pitch - $reserved_width}] \
  -pitch $m7_strap_pitch -offset [format %.3f $m7_offset]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset [expr {$m9_strap_pitch / 4}]

# Core vias
# V6 and V8 arrays are spread to the sign-off deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM grid: the core M5 straps land on the M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# Lift the reserved-track blockages while the grid is built
# pdngen drops M7 straps that stand at legal spacing beside these blockages, so they are laid again after it.
# The strap offsets above keep the grid off the reserved tracks, and the track check confirms it.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach box $lifted {
  odb::dbObstruction_create $block $m7 {*}$box
}
puts "pdn: [llength $lifted] reserved-track blockages laid again"

# Carry each strap past its outermost cuts
# pdngen ends a strap at the last strap that crosses it on the layer below, while the via array to the layer above
# may reach further, as the top M8 strap does. For every strap on the layer, whatever grid laid it, the cuts of
# every via that touches it are gathered, and the strap is drawn on to the enclosure past the outermost cut, on
# both ends. The same pass counts the cuts left short, which must be none.
proc strap_cut_ends {block layer enclosure fix} {
  set cut_layers [list [$layer getLowerLayer] [$layer getUpperLayer]]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set drawn 0
  set short 0
  set cuts 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      # Straps as lists: low and high across, low and high along
      set straps {}
      set via_cuts {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set outline [$via getBBox]
          set dx [expr {[$box xMin] - [$outline xMin]}]
          set dy [expr {[$box yMin] - [$outline yMin]}]
          set on_layer 0
          set span {}
          foreach shape [$via getBoxes] {
            set shape_layer [$shape getTechLayer]
            if {$shape_layer eq $layer} {
              set on_layer 1
            } elseif {$shape_layer in $cut_layers} {
              set x0 [expr {[$shape xMin] + $dx}]
              set y0 [expr {[$shape yMin] + $dy}]
              set x1 [expr {[$shape xMax] + $dx}]
              set y1 [expr {[$shape yMax] + $dy}]
              set rect [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}]
              if {$span eq ""} {
                set span $rect
              } else {
                set span [list [expr {min([lindex $span 0], [lindex $rect 0])}] [expr {max([lindex $span 1], [lindex $rect 1])}] \
                  [expr {min([lindex $span 2], [lindex $rect 2])}] [expr {max([lindex $span 3], [lindex $rect 3])}]]
              }
              incr cuts
            }
          }
          if {$on_layer && $span ne ""} {
            lappend via_cuts $span
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend straps [expr {$vertical ? [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] \
            : [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}]
        }
      }
      foreach span $via_cuts {
        lassign $span across_low across_high low high
        set need_low [expr {$low - $enclosure}]
        set need_high [expr {$high + $enclosure}]
        # Join the straps that hold the cuts across their width and meet along
        set reach_low ""
        set reach_high ""
        foreach strap [lsort -integer -index 2 $straps] {
          lassign $strap strap_across_low strap_across_high strap_low strap_high
          if {$strap_across_low > $across_low || $strap_across_high < $across_high} {
            continue
          }
          if {$reach_low eq ""} {
            if {$strap_low <= $low && $strap_high >= $low} {
              set reach_low $strap_low
              set reach_high $strap_high
            }
          } elseif {$strap_low <= $reach_high} {
            set reach_high [expr {max($reach_high, $strap_high)}]
          }
        }
        if {$reach_low eq "" || $reach_high < $high} {
          # No strap runs through the cuts: the via stands alone, and its own enclosure must hold
          continue
        }
        foreach {edge need} [list low $need_low high $need_high] {
          set have [expr {$edge eq "low" ? $reach_low : $reach_high}]
          set missing [expr {$edge eq "low" ? $have - $need : $need - $have}]
          if {$missing <= 0} {
            continue
          }
          if {!$fix} {
            incr short
            continue
          }
          set from [expr {$edge eq "low" ? $need : $have}]
          set to [expr {$edge eq "low" ? $have : $need}]
          if {$vertical} {
            odb::dbSBox_create $swire $layer $across_low $from $across_high $to STRIPE
          } else {
            odb::dbSBox_create $swire $layer $from $across_low $to $across_high STRIPE
          }
          lappend straps [list $across_low $across_high $from $to]
          incr drawn
        }
      }
    }
  }
  return [list $cuts $drawn $short]
}

set end_layer [[ord::get_db_tech] findLayer $strap_cut_end_layer]
set end_enclosure [expr {round($strap_cut_end_enclosure * $dbu)}]
lassign [strap_cut_ends $block $end_layer $end_enclosure 0] cut_count - short_before
lassign [strap_cut_ends $block $end_layer $end_enclosure 1] - drawn_count
lassign [strap_cut_ends $block $end_layer $end_enclosure 0] cut_count_after - short_count
puts "pdn: $cut_count cuts on $strap_cut_end_layer straps, $short_before short of $strap_cut_end_enclosure um as laid,\
  straps drawn on at $drawn_count ends, $short_count short after"
if {$short_count > 0} {
  error "$short_count cuts with less than $strap_cut_end_enclosure um of $strap_cut_end_layer past them along the strap"
}

# Check the grid
set report [open $report_dir/pdn.rpt w]
puts $report "$strap_cut_end_layer strap cuts $cut_count_after, short of enclosure as laid $short_before, ends drawn on $drawn_count, short after $short_count"
foreach net {VDD VSS} {
  set shapes 0
  foreach swire [[$block findNet $net] getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  puts $report "$net special shapes $shapes"
  puts "pdn: $net has $shapes special shapes"
}
close $report
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
