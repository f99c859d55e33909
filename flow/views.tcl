# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

set view [setting_from_env VIEW lef]
set views_dir [setting_from_env VIEWS_DIR build/views]
file mkdir $views_dir

# Write the abstract
if {$view eq "lef"} {
  read_libraries
  read_db $flow_dir/final.odb

  # Drop the reserved-track blockages from this session's copy of the block
  # The abstract writer turns every routing blockage into an obstruction, which would close the tracks to the top.
  set reserved_layer_object [[ord::get_db_tech] findLayer $reserved_layer]
  set dropped 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer_object} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  puts "views: $dropped $reserved_layer blockages left out of the abstract"

  # Write the merged abstract and an unmerged one
  # The writer grows and merges shapes before it writes them, which closes gaps as wide as a reserved track.
  # Only the unmerged shapes keep the tracks open, and they take about 40 times the space on the lower layers, so the
  # reserved layer's obstructions alone are taken from the unmerged abstract.
  set abstract_file $views_dir/$design.lef
  set unmerged_file $views_dir/${design}_unmerged.lef
  write_abstract_lef $abstract_file
  write_abstract_lef -bloat_factor 0 $unmerged_file

  # Replace the reserved layer's obstructions
  proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
  }
  proc obstruction_range {text layer} {
    set obstructions [string first "\n  OBS\n" $text]
    if {$obstructions < 0} {
      return {}
    }
    set obstructions_end [string first "\n  END\n" $text $obstructions]
    set start [string first "\n    LAYER $layer ;\n" $text $obstructions]
    if {$start < 0 || $start > $obstructions_end} {
      return [list [expr {$obstructions_end + 1}] $obstructions_end]
    }
    set next [string first "\n    LAYER " $text [expr {$start + 1}]]
    if {$next < 0 || $next > $obstructions_end} {
      set next $obstructions_end
    }
    return [list [expr {$start + 1}] $next]
  }
  set merged [read_text $abstract_file]
  set unmerged [read_text $unmerged_file]
  set merged_range [obstruction_range $merged $reserved_layer]
  set unmerged_range [obstruction_range $unmerged $reserved_layer]
  if {$merged_range eq {} || $unmerged_range eq {}} {
    error "no OBS section in $abstract_file or $unmerged_file"
  }
  set shapes [string range $unmerged {*}$unmerged_range]
  lassign $merged_range first last
  set merged [string cat [string range $merged 0 $first-1] $shapes [string range $merged $last+1 end]]
  set channel [open $abstract_file w]
  puts -nonewline $channel $merged
  close $channel
  file delete $unmerged_file
  puts "views: abstract written to $abstract_file with [regexp -all {RECT|POLYGON} $shapes] unmerged $reserved_layer obstructions"

  # List the reserved track spans beside the block's M7 clock wires
  # The top keeps its nets there quiet, since the block's clock timing counts a neighbour there once.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set pitch [expr {round($reserved_pitch * $dbu)}]
  set step [expr {$pitch * $reserved_every}]
  set first [expr {round($reserved_offset * $dbu)}]
  set spans [dict create]
  set shape_itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    $shape_itr begin [$net getWire]
    while {[$shape_itr next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      foreach side {-1 1} {
        set track [expr {$x + $side * $pitch}]
        if {($track - $first) % $step == 0} {
          dict lappend spans $track [list [$shape yMin] [$shape yMax] [$net getName]]
        }
      }
    }
  }
  set out [open $views_dir/quiet_tracks.txt w]
  puts $out "# $reserved_layer reserved tracks beside the block's clock wires: x, y from, y to (um), clock net"
  set span_count 0
  foreach track [lsort -integer [dict keys $spans]] {
    foreach span [lsort -integer -index 0 [dict get $spans $track]] {
      lassign $span low high name
      puts $out [format "%.3f %.3f %.3f %s" [expr {double($track) / $dbu}] [expr {double($low) / $dbu}] \
        [expr {double($high) / $dbu}] $name]
      incr span_count
    }
  }
  close $out
  if {$span_count == 0} {
    error "no $reserved_layer clock wire beside a reserved track"
  }
  puts "views: $span_count spans on [dict size $spans] reserved tracks beside clock wires in $views_dir/quiet_tracks.txt"
  exit
}

# Load one corner alone
# With both corners loaded, the fast model would take the slow corner's clock-to-output and hide hold at the top.
switch $view {
  ss { set files $liberty_files }
  ff { set files $liberty_files_fast }
  default { error "unknown view $view, expected lef, ss or ff" }
}
foreach file $files {
  read_liberty $file
}
read_db $flow_dir/final.odb
set ::clock_tree_built 1
set ::timing_model_view 1

# Take the slower extraction at SS and the faster at FF
# At SS the top's wires lie on every reserved track, their couplings counted once as ground. At FF the tracks are empty.
if {$view eq "ss"} {
  set top_net_name top_reserved_m7
  source [file join [file dirname [info script]] reserved_wires.tcl]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set raw_spef $views_dir/${design}_filled_raw.spef
  write_spef $raw_spef
  remove_reserved_wires
  set spef $views_dir/${design}_filled.spef
  puts [exec python3 [file join [file dirname [info script]] fold_couplings.py] $raw_spef $spef \
    --prefix ${top_net_name}_ --scale 1]
  file delete $raw_spef
} else {
  set spef $flow_dir/final.spef
}
read_spef $spef
read_sdc $sdc_file
puts "views: $view model timed on $spef"

# Write the timing model
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
puts "views: timing model written to $views_dir/${design}_$view.lib"
