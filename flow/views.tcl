# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

set view [setting_from_env VIEW lef]
set views_dir [setting_from_env VIEWS_DIR build/views]
file mkdir $views_dir

# Write the abstract
# The obstructions follow the block's own shapes rather than whole layers, so the reserved M7 tracks stay open to the top.
if {$view eq "lef"} {
  read_libraries
  read_db $flow_dir/final.odb
  write_abstract_lef $views_dir/$design.lef
  puts "views: abstract written to $views_dir/$design.lef"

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
read_sdc $sdc_file
read_spef $flow_dir/final.spef

# Write the timing model
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
puts "views: timing model written to $views_dir/${design}_$view.lib"
