# Scan stitching by location

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  # Return the port name or the output pin that drives a net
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

proc pass_pin {inst} {
  # Return the input that a buffer, inverter or clock gate passes on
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
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return {}
}

proc trace_back {iterm} {
  # Follow a pin back through buffers, inverters and clock gates to a port or a flop
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {[$inst findITerm SE] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
      return [list flop $inst]
    }
    set iterm [pass_pin $inst]
    if {$iterm eq ""} {
      return [list cell $inst]
    }
  }
  return {}
}

proc clock_of {inst} {
  set root [trace_back [$inst findITerm CLK]]
  if {[lindex $root 0] ne "port"} {
    error "flop [$inst getName] has no clock port at the root of its clock"
  }
  return [lindex $root 1]
}

# Sort the scan flops by clock
set flops [dict create]
set clock_name [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_of $inst]
  if {![dict exists $scan_clock_chains $clock]} {
    error "flop [$inst getName] is on clock $clock, which has no chains"
  }
  dict lappend flops $clock $inst
  dict set clock_name $inst $clock
}

# Mark the first stages of synchronisers
# A chain must not end on one, since its output would then reach a port without a timed path.
set first_stage [dict create]
dict for {clock insts} $flops {
  foreach inst $insts {
    set source [trace_back [$inst findITerm D]]
    set kind [lindex $source 0]
    if {($kind eq "port" && [lindex $source 1] in $scan_async_ports) ||
        ($kind eq "flop" && [dict get $clock_name [lindex $source 1]] ne $clock)} {
      dict set first_stage $inst 1
    }
  }
}
puts "scan_stitch: [dict size $first_stage] synchroniser first stages"

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_neighbour_order {insts start} {
  # Order flops from the one nearest the start point, always to the nearest one left
  set bucket_size [expr {10 * $::dbu}]
  set buckets [dict create]
  foreach inst $insts {
    lassign [location $inst] x y
    dict lappend buckets [list [expr {$x / $bucket_size}] [expr {$y / $bucket_size}]] [list $inst $x $y]
  }
  set order {}
  lassign $start x y
  set left [llength $insts]
  while {$left > 0} {
    set best {}
    set bucket_x [expr {$x / $bucket_size}]
    set bucket_y [expr {$y / $bucket_size}]
    for {set ring 0} {$best eq "" || $ring <= $found_ring + 1} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} {
            continue
          }
          set key [list [expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]]
          if {![dict exists $buckets $key]} {
            continue
          }
          foreach item [dict get $buckets $key] {
            lassign $item inst item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best [list $key $item]
              set best_distance $distance
              set found_ring $ring
            }
          }
        }
      }
    }
    lassign $best key item
    set remaining [lsearch -all -inline -not -exact [dict get $buckets $key] $item]
    if {$remaining eq ""} {
      dict unset buckets $key
    } else {
      dict set buckets $key $remaining
    }
    lassign $item inst x y
    lappend order $inst
    incr left -1
  }
  return $order
}

# Split each clock's flops into regions west to east, one a chain
set chains {}
set chain 0
dict for {clock count} $scan_clock_chains {
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set sorted {}
  foreach inst [dict get $flops $clock] {
    lappend sorted [list $inst {*}[location $inst]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set first_index [expr {$part * $total / $count}]
    set last_index [expr {($part + 1) * $total / $count - 1}]
    set insts {}
    foreach item [lrange $sorted $first_index $last_index] {
      lappend insts [lindex $item 0]
    }

    # End the chain on the flop nearest scan_out that is no synchroniser first stage
    lassign [pin_location "scan_out\[$chain\]"] pin_x pin_y
    set last ""
    foreach inst $insts {
      if {[dict exists $first_stage $inst]} {
        continue
      }
      lassign [location $inst] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$last eq "" || $distance < $last_distance} {
        set last $inst
        set last_distance $distance
      }
    }
    if {$last eq ""} {
      error "chain $chain holds only synchroniser first stages"
    }
    set others [lsearch -all -inline -not -exact $insts $last]

    # Start the chain on the flop nearest scan_in
    # Both port paths are timed at the core period in the functional mode, so each must stay short.
    lassign [pin_location "scan_in\[$chain\]"] pin_x pin_y
    set first ""
    foreach inst $others {
      lassign [location $inst] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$first eq "" || $distance < $first_distance} {
        set first $inst
        set first_distance $distance
      }
    }
    if {$first eq ""} {
      set order [list $last]
    } else {
      set middle [lsearch -all -inline -not -exact $others $first]
      set order [list $first {*}[nearest_neighbour_order $middle [location $first]] $last]
    }
    lappend chains [list $chain $clock $order]
    incr chain
  }
}

# Stitch the chains
foreach item $chains {
  lassign $item chain clock order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }

  # Feed the first flop from scan_in
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  # Free scan_out from its tie cell
  set out_net [$scan_out getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $scan_out disconnect
    if {[llength [$out_net getITerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }

  # Join the last flop to scan_out
  # The port buffer comes with the other port buffers in placement.
  $scan_out connect $net
}
proc split_group {items limit span} {
  # Halve a group along its longer side until it holds at most limit items within span
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $width <= $span && $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
    [split_group [lrange $sorted $middle end] $limit $span]]
}

# Take out the buffers and inverters that placement put on the scan enable
set scan_en_net [[$block findBTerm scan_en] getNet]
set leaves {}
set removed_cells {}
set tree_nets {}
set queue [list [list $scan_en_net 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    set is_buffer [regexp $buffer_pattern $master]
    set is_inverter [regexp $inverter_pattern $master]
    if {($is_buffer || $is_inverter) && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend removed_cells $inst
      lappend tree_nets [$output getNet]
      lappend queue [list [$output getNet] [expr {$inverted ^ $is_inverter}]]
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName] inverted"
    } else {
      lappend leaves $iterm
    }
  }
}
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $scan_en_net
}
foreach inst $removed_cells {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
puts "scan_stitch: [llength $removed_cells] placement buffers taken off the scan enable, [llength $leaves] enable pins"

# Build the scan enable tree from the leaves up
# Leaf buffers and nets are kept from later repair, which otherwise rebuilds the tree as long buffer chains.
set buffer_master [$db findMaster $scan_en_buffer]
set core [$block getCoreArea]
set loads {}
foreach iterm $leaves {
  lappend loads [list $iterm {*}[location [$iterm getInst]]]
}
set leaf_cells {}
set limit $scan_en_leaf_loads
set span [expr {round($scan_en_leaf_span * $dbu)}]
set level 0
while {[llength $loads] > 1 || $level == 0} {
  set next_loads {}
  set index 0
  foreach group [split_group $loads $limit $span] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}] \
      [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setPlacementStatus PLACED
    if {$level == 0} {
      lappend leaf_cells $buffer $net
    }
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_stitch: scan enable tree level $level has $index buffers"
  set loads $next_loads
  set limit $scan_en_branch_loads
  set span [expr {$span * 4}]
  incr level
}

# Drive the root from the pin, since the constant enable gets no port buffer
set root [[lindex $loads 0 0] getInst]
lassign [pin_location scan_en] x y
$root setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}] \
  [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]
[lindex $loads 0 0] connect $scan_en_net
foreach object $leaf_cells {
  $object setDoNotTouch 1
}
global_connect

# Write the chain order
# Each scan flop drives SI from QN, so a bit shifted through a chain of odd length comes out inverted.
set out [open $scan_chain_file w]
puts $out "# chain clock length scan_in scan_out polarity"
puts $out "# then: chain position instance, from scan_in to scan_out"
foreach item $chains {
  lassign $item chain clock order
  set length [llength $order]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $out "chain $chain $clock $length scan_in\[$chain\] scan_out\[$chain\] $polarity"
  puts "scan_stitch: chain $chain on $clock, $length flops, $polarity"
}
foreach item $chains {
  lassign $item chain clock order
  set position 0
  foreach inst $order {
    puts $out "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $out
puts "scan_stitch: [llength $chains] chains written to $scan_chain_file"

save_stage scan_stitch
