# Wires of the top level on the reserved tracks
# Sourced with the design open: draws a wire on every reserved M7 track wherever the block's own shapes leave room,
# each piece a net of its own named ${top_net_name}_TRACK_PIECE, and sets reserved_wire_nets to their names and
# layer_nets to the block's signal and clock nets with wires on the layer. remove_reserved_wires takes them out again.

if {![info exists top_net_name]} {
  set top_net_name top_reserved_m7
}
set reserved_wire_nets {}

# Read the reserved track list
set track_file [open $reserved_list]
set track_xs {}
foreach line [split [read $track_file] \n] {
  if {[regexp {^\s*([0-9]+)\s+([0-9.]+)\s*$} $line -> index x]} {
    lappend track_xs $x
  } elseif {![regexp {^\s*(#.*)?$} $line]} {
    error "unparsed line in $reserved_list: $line"
  }
}
close $track_file
if {[llength $track_xs] == 0} {
  error "no tracks in $reserved_list"
}
puts "reserved_wires: [llength $track_xs] reserved $reserved_layer tracks"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set wire_width [$layer getWidth]
set wire_spacing [$layer getSpacing]
if {$wire_width != round($reserved_width * $dbu)} {
  error "$reserved_layer default width [expr {double($wire_width) / $dbu}] um differs from the reserved width $reserved_width um"
}
set die [$block getDieArea]
set track_step [expr {round($reserved_pitch * $reserved_every * $dbu)}]
set track_first [expr {round($reserved_offset * $dbu)}]

# Record a shape that reaches a reserved track within spacing
# Blocked spans are kept by track index as y ranges in database units.
proc block_span {xmin ymin xmax ymax} {
  set reach [expr {$::wire_width / 2 + $::wire_spacing}]
  set first [expr {int(ceil(double($xmin - $reach - $::track_first) / $::track_step))}]
  set last [expr {int(floor(double($xmax + $reach - $::track_first) / $::track_step))}]
  for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
    set x [expr {$::track_first + $index * $::track_step}]
    if {$xmax > $x - $reach && $xmin < $x + $reach} {
      dict lappend ::blocked $index [list [expr {$ymin - $::wire_spacing}] [expr {$ymax + $::wire_spacing}]]
    }
  }
}

# Record the layer's part of a placed via
# The via's whole outline also holds the lower layer's enclosure, which reaches across the neighbouring tracks.
proc block_via {via xmin ymin} {
  set outline [$via getBBox]
  set dx [expr {$xmin - [$outline xMin]}]
  set dy [expr {$ymin - [$outline yMin]}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::layer} {
      block_span [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }
  }
}

# Collect supply shapes on the layer
set blocked [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        block_via $via [$box xMin] [$box yMin]
      } elseif {[$box getTechLayer] eq $layer} {
        block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "reserved_wires: [dict size $blocked] tracks meet supply shapes"

# Collect macros with geometry on the layer
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set on_layer 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set on_layer 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set on_layer 1
        }
      }
    }
  }
  if {$on_layer} {
    set box [$inst getBBox]
    block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr macro_count
  }
}
puts "reserved_wires: $macro_count macros with $reserved_layer geometry"

# Collect signal wires on the layer, and the nets that use it
set layer_nets {}
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set on_layer 0
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      block_via $via [$shape xMin] [$shape yMin]
    } elseif {[$shape getTechLayer] eq $layer} {
      set on_layer 1
      block_span [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  if {$on_layer} {
    lappend layer_nets [$net getName]
  }
}
puts "reserved_wires: [llength $layer_nets] signal nets on $reserved_layer, [dict size $blocked] tracks with shapes in reach"

# Draw the top-level wires
# Each piece is a net of its own with a port at its south end, because the extraction refuses a net whose metal reaches no pin.
# A blocked span cuts the wire, and pieces shorter than the layer's minimum area are left out.
set min_length [expr {round([$layer getArea] / $wire_width)}]
set half [expr {$wire_width / 2}]
set piece_count 0
set cut_count 0
foreach x_um $track_xs {
  set x [expr {round($x_um * $dbu)}]
  set index [expr {($x - $track_first) / $track_step}]
  if {$x != $track_first + $index * $track_step} {
    error "track at $x_um um is off the reserved pitch"
  }
  set spans {}
  if {[dict exists $blocked $index]} {
    set spans [lsort -integer -index 0 [dict get $blocked $index]]
    incr cut_count
  }
  set bottom [$die yMin]
  set piece 0
  foreach span [concat $spans [list [list [$die yMax] [$die yMax]]]] {
    lassign $span low high
    if {$low - $bottom >= max($min_length, $wire_width)} {
      set name ${top_net_name}_[expr {$index * $reserved_every}]_$piece
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType INPUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$x - $half}] $bottom [expr {$x + $half}] [expr {$bottom + $wire_width}]
      $bpin setPlacementStatus PLACED
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x [expr {$bottom + $half}]
      $encoder addPoint $x [expr {$low - $half}]
      $encoder end
      lappend reserved_wire_nets $name
      incr piece
      incr piece_count
    }
    set bottom [expr {max($bottom, $high)}]
  }
}
puts "reserved_wires: $piece_count wires as ${top_net_name}_*, $cut_count tracks cut"


# Take the drawn wires, their nets and ports out of the design
proc remove_reserved_wires {} {
  set block [ord::get_db_block]
  set count 0
  foreach name $::reserved_wire_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
    incr count
  }
  set ::reserved_wire_nets {}
  puts "reserved_wires: $count wires taken out"
}
