--- a/flow/views.tcl
+++ b/flow/views.tcl
@@ -72,51 +72,7 @@
   file delete $unmerged_file
   puts "views: abstract written to $abstract_file with [regexp -all {RECT|POLYGON} $shapes] unmerged $reserved_layer obstructions"
 
-  # List the reserved track spans beside the block's M7 clock wires
-  # The top keeps its nets there quiet, since the block's clock timing counts a neighbour there once.
-  set block [ord::get_db_block]
-  set dbu [$block getDbUnitsPerMicron]
-  set layer [[ord::get_db_tech] findLayer $reserved_layer]
-  set pitch [expr {round($reserved_pitch * $dbu)}]
-  set step [expr {$pitch * $reserved_every}]
-  set first [expr {round($reserved_offset * $dbu)}]
-  set spans [dict create]
-  set shape_itr [odb::dbWireShapeItr]
-  set shape [odb::dbShape]
-  foreach net [$block getNets] {
-    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
-      continue
-    }
-    $shape_itr begin [$net getWire]
-    while {[$shape_itr next $shape]} {
-      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
-        continue
-      }
-      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
-      foreach side {-1 1} {
-        set track [expr {$x + $side * $pitch}]
-        if {($track - $first) % $step == 0} {
-          dict lappend spans $track [list [$shape yMin] [$shape yMax] [$net getName]]
-        }
-      }
-    }
-  }
-  set out [open $views_dir/quiet_tracks.txt w]
-  puts $out "# $reserved_layer reserved tracks beside the block's clock wires: x, y from, y to (um), clock net"
-  set span_count 0
-  foreach track [lsort -integer [dict keys $spans]] {
-    foreach span [lsort -integer -index 0 [dict get $spans $track]] {
-      lassign $span low high name
-      puts $out [format "%.3f %.3f %.3f %s" [expr {double($track) / $dbu}] [expr {double($low) / $dbu}] \
-        [expr {double($high) / $dbu}] $name]
-      incr span_count
-    }
-  }
-  close $out
-  if {$span_count == 0} {
-    error "no $reserved_layer clock wire beside a reserved track"
-  }
-  puts "views: $span_count spans on [dict size $spans] reserved tracks beside clock wires in $views_dir/quiet_tracks.txt"
+  # The top may switch its nets on every reserved track, so no quiet spans are listed
   exit
 }
 
